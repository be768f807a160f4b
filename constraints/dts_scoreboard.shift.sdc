# dts_scoreboard scan shift constraints (ps, fF)

source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Every flop and clock gate shifts
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macro views are typical only, so their delays get 10% instead of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# Scan ports at half the shift period
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 5000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports hold still during shift and get the same half period
set functional_in [get_ports {rst_n cpl_ready rg_valid* rg_seq* rg_resource* rg_length* st_valid* st_seq* st_flags* dr_valid* dr_index* fd_valid* fd_seq* fd_error* dw_valid dw_index* dw_data*}]
set functional_out [get_ports {cpl_valid* cpl_record* rg_done* dr_rsp_valid* dr_rsp_data* retire_seq* dw_done}]
set_input_delay {*}$outside -max 5000 $functional_in
set_input_delay {*}$outside -min 0 $functional_in
set_output_delay {*}$outside -max 5000 $functional_out
set_output_delay {*}$outside -min 0 $functional_out
