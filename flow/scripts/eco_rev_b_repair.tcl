# Revision B timing repair on the routed slice

source $::env(SCRIPTS_DIR)/load.tcl
set started [clock seconds]
set log_prefix eco_rev_b_repair
proc progress {message} {
  puts [format "%s: %s (%.1f min)" $::log_prefix $message [expr {([clock seconds] - $::started) / 60.0}]]
}
source [file join [file dirname [info script]] eco_rev_b_route.tcl]

# Load the patched and routed slice
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extract it in a session of its own, since extraction drops the router's
# patches from the database, and read the result at both corners
set spef $::env(RESULTS_DIR)/eco_rev_b_repair.spef
set extract $::env(OBJECTS_DIR)/eco_rev_b_repair_extract.tcl
set channel [open $extract w]
puts $channel "read_db $::env(RESULTS_DIR)/6_1_fill.odb"
puts $channel "define_process_corner -ext_model_index 0 X"
puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $channel "write_spef $spef"
close $channel
exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) $extract >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
proc timing_status {label} {
  progress [format "%s: setup %.1f ps, hold %.1f ps, %d setup and %d hold endpoints failing, %d slew, %d capacitance misses" \
    $label [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
timing_status "routed and extracted"

# Report the worst paths as routed
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew input_pins} \
  -digits 1 > $::env(REPORTS_DIR)/eco_rev_b_repair_paths.rpt
report_checks -path_delay max -fields {fanout cap slew} -digits 1

# Take the fillers out, record every net and cell, and open the incremental
# route ahead of the repair
remove_fillers
set before_nets {}
foreach net [signal_nets $block] {
  dict set before_nets [$net getName] [net_pins $net]
}
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
progress "[dict size $before_nets] signal nets and [dict size $before_cells] cells recorded"
global_route -start_incremental

# Repair setup, then hold, on the extracted wires. Nets that the repair adds
# are timed without wires (EST-0027), and they are short, since each new
# buffer stands beside its driver or its loads.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
timing_status "after repair_design"
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning
timing_status "after setup repair"
repair_timing -hold -hold_margin $::env(ECO_HOLD_REPAIR_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
  -skip_pin_swap -skip_gate_cloning
timing_status "after hold repair"

# Legalize the repair, then route the nets that it changed, together with
# those that the round left in router markers or corner conflicts
legalize $before_cells
set listed {}
set file [open $::env(RESULTS_DIR)/eco_rev_b_reroute.txt]
foreach name [split [string trim [read $file]] "\n"] {
  if {$name ne "" && [$block findNet $name] ne "NULL"} { dict set listed $name 1 }
}
close $file
progress "[dict size $listed] nets listed by the round"

# List as well both nets of each corner pair between a net that the ECO routed
# and one that it held, found on this database. The check at the end of a
# routing session did not report 13 pairs that sign-off's routing check then
# found, and the same check on the database as read back finds all 13.
set from_db [odb::dbDatabase_create]
odb::read_db $from_db $::env(RESULTS_DIR)/../$::env(ECO_FROM)/6_1_fill.odb
set from_block [[$from_db getChip] getBlock]
set rerouted {}
foreach net [signal_nets $block] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set old [$from_block findNet [$net getName]]
  if {$old eq "NULL" || [$old getWire] eq "NULL" || [lower_boxes $wire] ne [lower_boxes [$old getWire]]} {
    dict set rerouted [$net getName] 1
  }
}
set conflicts [corner_conflicts $block $rerouted [expr {round(0.020 * $dbu)}] $dbu]
foreach conflict $conflicts {
  lassign $conflict held_name routed_name layer hx hy rx ry
  puts "$log_prefix: corner of $routed_name at ($rx, $ry) is [format %.1f [expr {hypot($rx - $hx, $ry - $hy)}]] from one of $held_name on $layer"
  dict set listed $held_name 1
  dict set listed $routed_name 1
}
progress "[dict size $rerouted] nets routed by the ECO, [llength $conflicts] corner pairs with the others, [dict size $listed] nets listed"
route_changes $before_nets $before_cells $listed
progress "done"
