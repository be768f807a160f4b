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

# Take the tree's double-spacing rule off every clock net but the partitions'
# trunk. The clock-gate copies made 1,730 rule nets in cts-7, whose doubled
# tracks the router gave back one net at a time (GRT-0273) in the dense north
# strip, more than two hours into grt-7's first route. Spacing buys these short
# local nets nothing in the timing that sign-off reads; the trunk's long nets
# (clk_blocks_*) keep it.
set rule_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [string match clk_blocks_* [$net getName]]} continue
  $net setNonDefaultRule NULL
  incr rule_nets
}
puts "grt_top: spacing rule taken off $rule_nets clock nets"

# Congestion iterations of the routes here and of the flow's incremental routes
set ::grt_top_iterations [expr {[info exists ::env(GRT_ITERATIONS)] ? $::env(GRT_ITERATIONS) : 30}]

# The flow's incremental routes (after its power recovery) call global_route
# -end_incremental without -allow_congestion, which resets the router to stop
# on any overflow with 50 iterations: trial c6 stopped there with GRT-0116 on
# the gcells that its full route had allowed. Give those calls the same
# allowance as the full route.
if {[info commands grt_top_global_route] eq ""} {
  rename global_route grt_top_global_route
  proc global_route {args} {
    if {"-end_incremental" in $args} {
      if {"-allow_congestion" ni $args} { lappend args -allow_congestion }
      if {"-congestion_iterations" ni $args} { lappend args -congestion_iterations $::grt_top_iterations }
    }
    grt_top_global_route {*}$args
  }
}

# One route before the balance
set balance [expr {[info exists ::env(CLOCK_BALANCE_PASSES)] && $::env(CLOCK_BALANCE_PASSES) > 0}]
if {$balance} {
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
  pin_access
  global_route -congestion_iterations $::grt_top_iterations -allow_congestion
  estimate_parasitics -global_routing
  report_worst_slack -max
}

# Clock branches balanced on global-route parasitics before the stage's own
# global route. The balance is routed again in full, since repair_design on
# parasitics from an incremental route of the balance stopped with EST-0104.
if {$balance} {
  source $::env(FLOW_SCRIPTS)/clock_balance.tcl
  for {set pass 1} {$pass <= $::env(CLOCK_BALANCE_PASSES)} {incr pass} {
    puts "clock_balance: pass $pass"
    clock_balance clk 25.0 15.0
    detailed_placement
    global_route -congestion_iterations $::grt_top_iterations -allow_congestion
    estimate_parasitics -global_routing
  }
}
