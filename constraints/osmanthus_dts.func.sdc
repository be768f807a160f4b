# osmanthus_dts functional constraints (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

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

# Decoder lanes
set core [at_mean_arrival clk]
set lane_in [get_ports {lane*_valid lane*_data* lane*_strb* lane*_seq* lane*_sop lane*_eop}]
set_input_delay {*}$core -max 355 $lane_in
set_input_delay {*}$core -min 0 $lane_in
set_output_delay {*}$core -max 355 [get_ports lane*_credit]
set_output_delay {*}$core -min 0 [get_ports lane*_credit]

# AXI4 write masters
set axi_in [get_ports {m*_axi_awready m*_axi_wready m*_axi_bvalid m*_axi_bresp*}]
set axi_out [get_ports {m*_axi_awvalid m*_axi_awaddr* m*_axi_awlen* m*_axi_awsize* m*_axi_awburst* m*_axi_wvalid m*_axi_wdata* m*_axi_wstrb* m*_axi_wlast m*_axi_bready}]
set_input_delay {*}$core -max 445 $axi_in
set_input_delay {*}$core -min 0 $axi_in
set_output_delay {*}$core -max 445 $axi_out
set_output_delay {*}$core -min 0 $axi_out

# IOMMU refill
set tlb_in [get_ports {tlb_req_ready tlb_rsp_valid tlb_rsp_ppn* tlb_rsp_fault}]
set tlb_out [get_ports {tlb_req_valid tlb_req_vpn* tlb_rsp_ready}]
set_input_delay {*}$core -max 400 $tlb_in
set_input_delay {*}$core -min 0 $tlb_in
set_output_delay {*}$core -max 400 $tlb_out
set_output_delay {*}$core -min 0 $tlb_out

# Completion records
set_input_delay {*}$core -max 400 [get_ports cpl_ready]
set_input_delay {*}$core -min 0 [get_ports cpl_ready]
set_output_delay {*}$core -max 400 [get_ports {cpl_valid* cpl_record*}]
set_output_delay {*}$core -min 0 [get_ports {cpl_valid* cpl_record*}]

# Scan chains on clk carry nothing in this mode, and get half the cycle
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23]}]
set_input_delay {*}$core -max 444 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 444 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# APB
set apb [at_mean_arrival pclk]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# The scan chain on pclk, half the cycle
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[24]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[24]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[24]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[24]}]

# Resets
# rst_n and presetn assert asynchronously and reach only the clear pins of the
# reset synchronizers. Bound them to one core cycle, and drop the hold check,
# which has no clock to refer to.
set_max_delay -ignore_clock_latency 888 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB crossing
# Every path between pclk and clk goes through the bridge's four-phase handshake.
# The request, acknowledge and reset-echo bits land on dts_sync first stages, and
# the command and staging bits are held for the whole handshake before the other
# side samples them behind a synchronized request. Bound each direction to one core
# cycle without clock latency, so the sampled bits settle before two clk edges pass,
# and drop the hold check, which is meaningless between unrelated clocks.
set_max_delay -ignore_clock_latency 888 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 888 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
