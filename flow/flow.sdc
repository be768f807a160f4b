# Flow constraints

source $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME).func.sdc

# Release scan_en so that placement and hold repair also see the shift paths. Its
# input delay is zero because the shift clock leaves the enable tree ten times longer.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0 [get_ports scan_en]

# Give the enable ten core cycles to settle, as the 10 ns shift clock does, and
# keep its hold check at the launch edge. Held to one core cycle, its tree to
# every SE pin missed by 300 ps at the top's first clock tree and drew setup
# repair to a net that the functional mode holds still. The shift mode SDC
# times it as it is.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]

# The enable's clk-referenced delay would fall under the top's one-cycle bound
# from clk to pclk at the bridge's pclk flops. In the functional mode the enable is
# held low, and the shift mode times it against the 10 ns shift clock, so that
# setup check exists in no mode.
if {[llength [get_clocks -quiet pclk]]} {
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks pclk]
}
