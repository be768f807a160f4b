# dts_slice functional constraints (ps, fF)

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
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Port budgets from the top's
#
# Every partition pin is registered on both sides, so each budget is the share of
# the 888 ps cycle that the top spends between its own flop and this pin.
#   lane bus in (lb_*), credit out: an L3 flop in the north strip drives up to
#     about 400 um of repeated wire into the north edge. That is about 57% of the
#     cycle (505 ps), which leaves 358 ps for the queue write behind the pin.
#   AXI master (m_axi_*): passes straight through the top to its south pins with
#     no flop between, so the pin gets the top's 445 ps plus about 30 ps for the
#     top-level wire from the slice's south edge to the die edge, 475 ps.
#   fence done (fd_*, fl_done): a top flop beside this slice captures them, but it
#     feeds the scoreboard across the die, so the top keeps 40% (355 ps).
#   reset (rst_n): a top flop beside the slice, 30% (265 ps).
#   scan (scan_in, scan_out): carry nothing in this mode, and get half the cycle.
set outside [at_mean_arrival clk]

set lane_in [get_ports {lb_valid* lb_fence* lb_addr* lb_gran* lb_strb* lb_data*}]
set_input_delay {*}$outside -max 505 $lane_in
set_input_delay {*}$outside -min 0 $lane_in
set_output_delay {*}$outside -max 505 [get_ports lb_credit*]
set_output_delay {*}$outside -min 0 [get_ports lb_credit*]

set axi_in [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp*}]
set axi_out [get_ports {m_axi_awvalid m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst* m_axi_wvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_bready}]
set_input_delay {*}$outside -max 475 $axi_in
set_input_delay {*}$outside -min 0 $axi_in
set_output_delay {*}$outside -max 475 $axi_out
set_output_delay {*}$outside -min 0 $axi_out

set fence_out [get_ports {fd_valid fd_seq* fd_error fl_done*}]
set_output_delay {*}$outside -max 355 $fence_out
set_output_delay {*}$outside -min 0 $fence_out

set_input_delay {*}$outside -max 265 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

set_input_delay {*}$outside -max 444 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 444 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
