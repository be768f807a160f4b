# Clock leaf threshold swap

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Read the round's own extraction at both corners
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed.spef
}

# Give the latest and earliest clock arrival at a leaf's registers, in ps
proc leaf_arrivals {net} {
  set latest ""
  set earliest ""
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
  }
  return [list $earliest $latest]
}
proc worst_slacks {} {
  return [list [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
}

# Swap each listed leaf buffer to the master given with it. The threshold
# variants share one layout, so the wires stay as they are and only the
# extraction and the GDS are made again. A swap is kept only while setup and
# hold stay met.
set swaps [regexp -all -inline {\S+} $::env(ECO_CLOCK_SWAPS)]
foreach {name master_name} $swaps {
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_clock_swap: no cell $name or master $master_name"
  }
  set old [$inst getMaster]
  set leaf [[$inst findITerm Y] getNet]
  lassign [worst_slacks] setup_before hold_before
  lassign [leaf_arrivals $leaf] early_before late_before
  $inst swapMaster $master
  lassign [worst_slacks] setup_after hold_after
  lassign [leaf_arrivals $leaf] early_after late_after
  puts [format "eco_clock_swap: %s %s to %s, %s at %.1f to %.1f ps, %.1f to %.1f ps before; setup %.1f ps, hold %.1f ps, %.1f and %.1f before" \
    $name [$old getName] $master_name [$leaf getName] $early_after $late_after $early_before $late_before \
    $setup_after $hold_after $setup_before $hold_before]
  if {$setup_after < 0 || $hold_after < 0} {
    $inst swapMaster $old
    puts "eco_clock_swap: $name kept as [$old getName]"
  }
}

# Write the database where the final report reads it
write_db $::env(RESULTS_DIR)/6_1_fill.odb
