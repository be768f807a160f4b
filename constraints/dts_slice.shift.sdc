# dts_slice scan shift constraints (ps, fF)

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
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Scan ports at half the shift period
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 5000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports hold still during shift and get the same half period
set functional_in [get_ports {rst_n lb_valid* lb_fence* lb_addr* lb_gran* lb_strb* lb_data* m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp*}]
set functional_out [get_ports {lb_credit* fd_* fl_done* m_axi_awvalid m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst* m_axi_wvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_bready}]
set_input_delay {*}$outside -max 5000 $functional_in
set_input_delay {*}$outside -min 0 $functional_in
set_output_delay {*}$outside -max 5000 $functional_out
set_output_delay {*}$outside -min 0 $functional_out
