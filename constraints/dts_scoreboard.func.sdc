# dts_scoreboard functional constraints (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift paths are timed in the shift mode
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets from the top's
#
# Every partition pin but the completion port is registered on both sides, so each
# budget is the share of the 888 ps cycle that the top spends between its own flop
# and this pin.
#   completion (cpl_*): passes straight through the top to its west pins with no
#     flop between, so the pin gets the top's 400 ps plus about 30 ps for the
#     top-level wire from the scoreboard's west edge to the die edge, 430 ps.
#   lane front-ends (rg_*, st_*, dr_*, retire_seq): the front-end flops spread over
#     the north strip east of here, the farthest about 300 um away, so 50% (445 ps).
#   fence done in (fd_*): the top registers each slice's report beside that slice
#     and sends it on across the die, the same 40% (355 ps) as at the slice.
#   descriptor writes (dw_*) and reset (rst_n): flops of the APB bridge and of the
#     reset tree in the west column just below, 30% (265 ps).
#   scan (scan_in, scan_out): carry nothing in this mode, and get half the cycle.
set outside [at_mean_arrival clk]

set cpl_in [get_ports cpl_ready]
set cpl_out [get_ports {cpl_valid* cpl_record*}]
set_input_delay {*}$outside -max 430 $cpl_in
set_input_delay {*}$outside -min 0 $cpl_in
set_output_delay {*}$outside -max 430 $cpl_out
set_output_delay {*}$outside -min 0 $cpl_out

set lane_in [get_ports {rg_valid* rg_seq* rg_resource* rg_length* st_valid* st_seq* st_flags* dr_valid* dr_index*}]
set lane_out [get_ports {rg_done* dr_rsp_valid* dr_rsp_data* retire_seq*}]
set_input_delay {*}$outside -max 445 $lane_in
set_input_delay {*}$outside -min 0 $lane_in
set_output_delay {*}$outside -max 445 $lane_out
set_output_delay {*}$outside -min 0 $lane_out

set fence_in [get_ports {fd_valid* fd_seq* fd_error*}]
set_input_delay {*}$outside -max 355 $fence_in
set_input_delay {*}$outside -min 0 $fence_in

set bridge_in [get_ports {dw_valid dw_index* dw_data* rst_n}]
set_input_delay {*}$outside -max 265 $bridge_in
set_input_delay {*}$outside -min 0 $bridge_in
set_output_delay {*}$outside -max 265 [get_ports dw_done]
set_output_delay {*}$outside -min 0 [get_ports dw_done]

set_input_delay {*}$outside -max 444 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 444 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
