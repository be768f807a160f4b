# Repair on global-route parasitics

# Each step is a session of its own (GRT_REPAIR_STEP): route, repair_design on
# the routes read back, route again, repair_timing. Repaired in the session
# that routed, every edit was routed again incrementally, and repair_design
# had reached 40% of the nets after 40 minutes (grt-8). With both repairs in
# one session on routes read back, repair_timing later touched a net that
# repair_design had made, whose routes the router could not restore from the
# guides (GRT-0304), and stopped on GRT-0229 (trial1). Routing between the two
# gives every net that repair_timing finds its own guides.
source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(GRT_REPAIR_STEP)
load_design $::env(GRT_REPAIR_IN) 4_cts.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_SCRIPTS)/grt_top.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc report_setup {label} {
  puts "grt_repair: $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
}

# Route
if {$step eq "route"} {
  pin_access
  global_route -congestion_iterations $::grt_top_iterations -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/[file rootname $::env(GRT_REPAIR_OUT)]_congestion.rpt
  estimate_parasitics -global_routing
  report_setup "routed"
  write_db $::env(RESULTS_DIR)/$::env(GRT_REPAIR_OUT)
  exit
}

# Read the routes back
estimate_parasitics -global_routing
report_setup "routes read back"

# Repair slew and capacitance with the stage's margins. Long wires are left to
# the tree stage: at r8 the long-wire repair here put 2,635 buffers on 2,156
# nets, most of them lane bus nets at the band, and the route that followed
# ended with 2,958 track units over.
if {$step eq "design"} {
  report_check_types -max_slew -max_capacitance
  repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  report_setup "after repair_design"
}

proc report_hold {label} {
  puts "grt_repair: $label"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

# Repair setup, then hold at the fast corner with the stage's hold margin.
# Hold buffers go in only where setup keeps a zero margin at the slow corner.
# At final-2 hold had been repaired only at the tree, on placement estimates,
# and missed by 102.4 ps at FF (503 endpoints, partition outputs into top
# registers) after routing; the top's ECO round then took it to -51.5 ps by
# the same repair on extracted parasitics, where each buffer costs a reroute.
if {$step eq "timing"} {
  repair_timing -setup -verbose -setup_margin 0 -repair_tns 20
  report_setup "after repair_timing"
  if {[info exists ::env(GRT_REPAIR_HOLD_MARGIN)] && $::env(GRT_REPAIR_HOLD_MARGIN) ne ""} {
    report_hold "before hold repair"
    repair_timing -hold -verbose -hold_margin $::env(GRT_REPAIR_HOLD_MARGIN) -setup_margin 0 -repair_tns 100
    report_hold "after hold repair"
    report_setup "after hold repair"
  }
}

# Legalize the edits
detailed_placement
check_placement -verbose
report_setup "legalized, edited nets estimated"
write_db $::env(RESULTS_DIR)/$::env(GRT_REPAIR_OUT)
