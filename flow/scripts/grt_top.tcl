# Global route capacity at the top

# Leave M4 to M7 a lighter adjustment than the platform's 0.25. At 0.25 the
# horizontal traffic between the west column and the north strip, which passes
# the 11 um channel between the scoreboard and slice 0 and crosses slice 0 on
# M6, kept 26 to 38 gcells one track over after 30 extra iterations. The upper
# layers carry little elsewhere, and M2 and M3 keep their reserve for pin access.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

# Clock nets on M4 to M7. At final-1 the tree's nets ran partly on M2 and M3
# (36 to 46 ohm/um against 12 to 20 on M4 to M7), and 228 clock pins were
# over the 60 ps slew limit at TT.
set_routing_layers -clock M4-M7

# Clock branches balanced on global-route parasitics before the stage's own
# global route
if {[info exists ::env(CLOCK_BALANCE_PASSES)] && $::env(CLOCK_BALANCE_PASSES) > 0} {
  source $::env(FLOW_SCRIPTS)/clock_balance.tcl
  set_propagated_clock [all_clocks]
  # Route with the stage's own congestion iterations. With 10, the router
  # began to drop the tree's spacing rule net by net and had not finished
  # after half an hour.
  pin_access
  for {set pass 1} {$pass <= $::env(CLOCK_BALANCE_PASSES)} {incr pass} {
    global_route -congestion_iterations 30 -allow_congestion
    estimate_parasitics -global_routing
    puts "clock_balance: pass $pass"
    clock_balance clk 25.0 15.0
    detailed_placement
  }
}

# Repair slew, capacitance and setup on global-route parasitics before the
# stage's own route. The tree stage repairs on placement estimates, which put
# the lane buses' repeaters too far apart for the routed lengths (grt-6).
if {[info exists ::env(GRT_REPAIR)] && $::env(GRT_REPAIR)} {
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
  pin_access
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
  report_worst_slack -max
  set repair_args {-verbose}
  foreach {name flag} {SLEW_MARGIN -slew_margin CAP_MARGIN -cap_margin CTS_MAX_WIRE_LENGTH -max_wire_length} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { lappend repair_args $flag $::env($name) }
  }
  repair_design {*}$repair_args
  repair_timing -setup -verbose -setup_margin 0 -repair_tns 20
  detailed_placement
  estimate_parasitics -global_routing
  report_worst_slack -max
}
