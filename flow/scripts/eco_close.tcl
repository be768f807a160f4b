# Timing closure on the routed database

# The final report sources this ahead of its own extraction, on the routed and
# filled database, and writes the result as 6_final.

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
# and without which the report's drop analysis stops (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract and read the parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_0_routed.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
proc report_slack {label} {
  puts [format "eco_close: %s setup %.1f ps, hold %.1f ps" $label \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
}
report_slack start

# Count the cells of each threshold voltage
proc vt_counts {} {
  set counts {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} { dict incr counts $vt }
  }
  return $counts
}

# Swap SLVT cells back to LVT, those with the most slack first, until the share
# is at the target. The variants share footprint and pins, so the routing stays
# as it is. A swap is kept only if the cell's pins keep the margin.
set vt_margin [expr {$::env(ECO_VT_MARGIN)}]
set vt_target [expr {$::env(ECO_SLVT_TARGET)}]
set counts [vt_counts]
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set excess [expr {[dict get $counts SL] - int(floor($vt_target / 100.0 * $cells))}]
puts [format "eco_close: SLVT %d of %d cells, %d over %.1f%%" [dict get $counts SL] $cells $excess $vt_target]
set candidates {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_SL$} $name -> base]} continue
  set pin_slack 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $pin_slack} { set pin_slack $slack }
  }
  if {$pin_slack > 2 * $vt_margin} { lappend candidates [list [$inst getName] $base $pin_slack] }
}
set db [ord::get_db]
set swapped 0
foreach candidate [lsort -real -decreasing -index 2 $candidates] {
  if {$swapped >= $excess} break
  lassign $candidate inst_name base
  set inst [$block findInst $inst_name]
  set old [$inst getMaster]
  set new [$db findMaster ${base}_ASAP7_75t_L]
  if {$new eq "NULL"} continue
  $inst swapMaster $new
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $inst_name]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  if {$worst < $vt_margin} {
    $inst swapMaster $old
  } else {
    incr swapped
  }
}
set counts [vt_counts]
puts [format "eco_close: %d SLVT cells swapped to LVT, now LVT %d, RVT %d, SLVT %d" $swapped \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
report_slack "after the threshold swap"

# Open the routing for new and moved cells
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set masters_before {}
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }
set nets_before {}
foreach net [$block getNets] { dict set nets_before [$net getName] 1 }

# Repair the hold misses that the extracted parasitics show, with delay cells
# allowed, then any setup miss by sizing alone
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -verbose
report_slack "after repair"

# Move only the new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  }
}
puts "eco_close: [dict size $changed] cells added or resized"
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Reroute the nets whose pins changed
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set fresh [expr {![dict exists $nets_before [$net getName]]}]
  set moved 0
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} { set moved 1 }
  }
  if {($fresh || $moved) && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco_close: $rerouted nets rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Fill and connect supplies again
filler_placement $::env(FILL_CELLS)
global_connect
