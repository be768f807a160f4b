# Repair on global-route parasitics

# The tree's database is routed once in a session of its own (GRT_REPAIR_STEP
# route), and repaired in a second session on the routes read back (repair).
# Repaired in the session that routed, every edit was routed again
# incrementally, and repair_design had reached 40% of the nets after 40
# minutes (grt-8); in a session of its own it took 15 (r8).
source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(GRT_REPAIR_STEP)
if {$step eq "route"} {
  load_design 4_1_cts.odb 4_cts.sdc
} else {
  load_design 4_2_grt_quick.odb 4_cts.sdc
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_SCRIPTS)/grt_top.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc report_setup {label} {
  puts "grt_repair: $label: setup [format %.1f [expr {[sta::worst_slack -max] * 1e12}]] ps,\
    TNS [format %.2f [expr {[sta::total_negative_slack -max] * 1e9}]] ns"
}

# Route the tree
if {$step eq "route"} {
  pin_access
  global_route -congestion_iterations $::grt_top_iterations -allow_congestion -verbose
  estimate_parasitics -global_routing
  report_setup "routed"
  write_db $::env(RESULTS_DIR)/4_2_grt_quick.odb
  exit
}

# Read the routes back
estimate_parasitics -global_routing
report_setup "routes read back"
report_check_types -max_slew -max_capacitance -violators

# Repair slew and capacitance with the stage's margins. Long wires are left to
# the tree stage: at r8 the long-wire repair here put 2,635 buffers on 2,156
# nets, most of them lane bus nets at the band, and the route that followed
# ended with 2,958 track units over.
repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
report_setup "after repair_design"

# Repair setup
repair_timing -setup -verbose -setup_margin 0 -repair_tns 20
report_setup "after repair_timing"

# Legalize the edits
detailed_placement
check_placement -verbose
report_setup "legalized (routes of the edited nets estimated)"

write_db $::env(RESULTS_DIR)/4_cts.odb
