# osmanthus_dts scan shift constraints (ps, fF)

source /opt/signoff/sdc.tcl

# Core shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB shift clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Every flop and clock gate shifts
set_case_analysis 1 [get_ports scan_en]

# Constant partition outputs
# The slices tie AWLEN to 1, AWSIZE to 5, AWBURST to 1 and the line offset of AWADDR
# to 0, and the scoreboard ties the reserved bits 27-31 and 49-63 of each record to
# 0. A partition's timing view has no arc for a tied pin, so the top would list
# these ports as unconstrained. Hold the pins at their tied values instead.
set_case_analysis 1 [get_pins {
  u_slice*/m_axi_awlen[0] u_slice*/m_axi_awsize[0] u_slice*/m_axi_awsize[2]
  u_slice*/m_axi_awburst[0]
}]
set_case_analysis 0 [get_pins {
  u_slice*/m_axi_awaddr[0] u_slice*/m_axi_awaddr[1] u_slice*/m_axi_awaddr[2]
  u_slice*/m_axi_awaddr[3] u_slice*/m_axi_awaddr[4] u_slice*/m_axi_awaddr[5]
  u_slice*/m_axi_awlen[1] u_slice*/m_axi_awlen[2] u_slice*/m_axi_awlen[3]
  u_slice*/m_axi_awlen[4] u_slice*/m_axi_awlen[5] u_slice*/m_axi_awlen[6]
  u_slice*/m_axi_awlen[7] u_slice*/m_axi_awsize[1] u_slice*/m_axi_awburst[1]
}]
set_case_analysis 0 [get_pins {
  u_scoreboard/cpl_record[27] u_scoreboard/cpl_record[28] u_scoreboard/cpl_record[29]
  u_scoreboard/cpl_record[30] u_scoreboard/cpl_record[31] u_scoreboard/cpl_record[49]
  u_scoreboard/cpl_record[50] u_scoreboard/cpl_record[51] u_scoreboard/cpl_record[52]
  u_scoreboard/cpl_record[53] u_scoreboard/cpl_record[54] u_scoreboard/cpl_record[55]
  u_scoreboard/cpl_record[56] u_scoreboard/cpl_record[57] u_scoreboard/cpl_record[58]
  u_scoreboard/cpl_record[59] u_scoreboard/cpl_record[60] u_scoreboard/cpl_record[61]
  u_scoreboard/cpl_record[62] u_scoreboard/cpl_record[63] u_scoreboard/cpl_record[91]
  u_scoreboard/cpl_record[92] u_scoreboard/cpl_record[93] u_scoreboard/cpl_record[94]
  u_scoreboard/cpl_record[95] u_scoreboard/cpl_record[113]
  u_scoreboard/cpl_record[114] u_scoreboard/cpl_record[115]
  u_scoreboard/cpl_record[116] u_scoreboard/cpl_record[117]
  u_scoreboard/cpl_record[118] u_scoreboard/cpl_record[119]
  u_scoreboard/cpl_record[120] u_scoreboard/cpl_record[121]
  u_scoreboard/cpl_record[122] u_scoreboard/cpl_record[123]
  u_scoreboard/cpl_record[124] u_scoreboard/cpl_record[125]
  u_scoreboard/cpl_record[126] u_scoreboard/cpl_record[127]
  u_scoreboard/cpl_record[155] u_scoreboard/cpl_record[156]
  u_scoreboard/cpl_record[157] u_scoreboard/cpl_record[158]
  u_scoreboard/cpl_record[159] u_scoreboard/cpl_record[177]
  u_scoreboard/cpl_record[178] u_scoreboard/cpl_record[179]
  u_scoreboard/cpl_record[180] u_scoreboard/cpl_record[181]
  u_scoreboard/cpl_record[182] u_scoreboard/cpl_record[183]
  u_scoreboard/cpl_record[184] u_scoreboard/cpl_record[185]
  u_scoreboard/cpl_record[186] u_scoreboard/cpl_record[187]
  u_scoreboard/cpl_record[188] u_scoreboard/cpl_record[189]
  u_scoreboard/cpl_record[190] u_scoreboard/cpl_record[191]
  u_scoreboard/cpl_record[219] u_scoreboard/cpl_record[220]
  u_scoreboard/cpl_record[221] u_scoreboard/cpl_record[222]
  u_scoreboard/cpl_record[223] u_scoreboard/cpl_record[241]
  u_scoreboard/cpl_record[242] u_scoreboard/cpl_record[243]
  u_scoreboard/cpl_record[244] u_scoreboard/cpl_record[245]
  u_scoreboard/cpl_record[246] u_scoreboard/cpl_record[247]
  u_scoreboard/cpl_record[248] u_scoreboard/cpl_record[249]
  u_scoreboard/cpl_record[250] u_scoreboard/cpl_record[251]
  u_scoreboard/cpl_record[252] u_scoreboard/cpl_record[253]
  u_scoreboard/cpl_record[254] u_scoreboard/cpl_record[255]
}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan chains at half the shift period, each on its own clock
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23]}]
set_input_delay {*}$core -max 5000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 5000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[24]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[24]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[24]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[24]}]

# Functional ports hold still during shift and get the same half period
set core_in [get_ports {lane*_valid lane*_data* lane*_strb* lane*_seq* lane*_sop lane*_eop m*_axi_awready m*_axi_wready m*_axi_bvalid m*_axi_bresp* tlb_req_ready tlb_rsp_valid tlb_rsp_ppn* tlb_rsp_fault cpl_ready}]
set core_out [get_ports {lane*_credit m*_axi_awvalid m*_axi_awaddr* m*_axi_awlen* m*_axi_awsize* m*_axi_awburst* m*_axi_wvalid m*_axi_wdata* m*_axi_wstrb* m*_axi_wlast m*_axi_bready tlb_req_valid tlb_req_vpn* tlb_rsp_ready cpl_valid* cpl_record*}]
set_input_delay {*}$core -max 5000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0 $core_out
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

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
# side samples them behind a synchronized request. Bound each direction to one
# functional core cycle without clock latency, so the sampled bits settle before two clk edges pass,
# and drop the hold check, which is meaningless between unrelated clocks.
set_max_delay -ignore_clock_latency 888 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 888 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
