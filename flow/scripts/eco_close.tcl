# Timing closure on the routed database

# The final report sources this ahead of its own extraction, on the routed and
# filled database, and writes the result as 6_final.

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
# and without which the report's drop analysis stops (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed block in a session of its own and read the parasitics at
# both corners. Extraction drops the router's patches from the database, and
# this session's database becomes 6_final.
set spef $::env(RESULTS_DIR)/6_0_routed.spef
set extract $::env(OBJECTS_DIR)/6_0_extract.tcl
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

# Find the worst setup slack on a cell's pins, empty if one is untimed
proc worst_pin_slack {name} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} { return "" }
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Tell whether a cell touches a clock net, whose delay it must keep
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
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
  if {[on_clock_net $inst]} continue
  set pin_slack [worst_pin_slack [$inst getName]]
  if {$pin_slack ne "" && $pin_slack > 2 * $vt_margin} {
    lappend candidates [list [$inst getName] $base $pin_slack]
  }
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
  set worst [worst_pin_slack $inst_name]
  if {$worst eq "" || $worst < $vt_margin} {
    $inst swapMaster $old
  } else {
    incr swapped
  }
}
set counts [vt_counts]
puts [format "eco_close: %d SLVT cells swapped to LVT, now LVT %d, RVT %d, SLVT %d" $swapped \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
report_slack "after the threshold swap"

# Slow down the cells of each hold-critical path that has setup margin to spare,
# by swapping them to a higher threshold of the same footprint
set hold_margin [expr {$::env(ECO_HOLD_MARGIN)}]
set hold_swaps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt] || [on_clock_net $inst]} continue
  set name [$inst getName]
  set hold ""
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && ($hold eq "" || $slack < $hold)} { set hold $slack }
  }
  if {$hold eq "" || $hold >= $hold_margin} continue
  set setup [worst_pin_slack $name]
  if {$setup eq "" || $setup < 2 * $vt_margin} continue
  $inst swapMaster [$db findMaster ${base}_ASAP7_75t_[dict get {SL L L R} $vt]]
  set after [worst_pin_slack $name]
  if {$after eq "" || $after < $vt_margin} {
    $inst swapMaster [$db findMaster $master]
  } else {
    incr hold_swaps
  }
}
puts "eco_close: $hold_swaps cells swapped to a higher threshold on hold paths"
report_slack "after the hold swaps"

# Give the worst hold slack on a cell's output pins, empty if untimed
proc worst_hold_slack {name} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} { set worst $slack }
  }
  return $worst
}

# Swap a cell to SLVT and keep it only if hold keeps its margin and the
# worst setup slack of the block gets no worse
proc swap_to_slvt {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base vt] || [on_clock_net $inst]} { return 0 }
  set new [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$new eq "NULL"} { return 0 }
  set old [$inst getMaster]
  set setup_before [sta::worst_slack_cmd max]
  $inst swapMaster $new
  set hold [worst_hold_slack [$inst getName]]
  set setup_after [sta::worst_slack_cmd max]
  if {($hold ne "" && $hold < $::env(ECO_HOLD_MARGIN)) || $setup_after < $setup_before - 1e-13} {
    $inst swapMaster $old
    return 0
  }
  lappend ::slvt_swaps [list $inst $old]
  return 1
}

# Undo the swaps made since a mark when a step left setup worse than before.
# At the top, the slew swaps passed each test one at a time and still took
# setup from -416 ps to -1,757 ps once the timing was updated as a whole.
set slvt_swaps {}
proc undo_if_worse {label mark setup_before} {
  set setup_after [sta::worst_slack_cmd max]
  if {$setup_after >= $setup_before - 1e-13} { return }
  foreach swap [lrange $::slvt_swaps $mark end] {
    lassign $swap inst old
    $inst swapMaster $old
  }
  set ::slvt_swaps [lrange $::slvt_swaps 0 [expr {$mark - 1}]]
  puts [format "eco_close: %s swaps undone, setup %.1f ps against %.1f ps before them" $label \
    [expr {1e12 * $setup_after}] [expr {1e12 * $setup_before}]]
}

# Speed up the cells of each path that misses setup by swapping them to SLVT,
# in rounds from the worst paths. The swaps keep footprints, so the routing stays.
set setup_swaps 0
set mark [llength $slvt_swaps]
set setup_start [sta::worst_slack_cmd max]
for {set round 1} {$round <= 4 && [sta::worst_slack_cmd max] < 0} {incr round} {
  # Collect the cells first, since a swap frees the timer's paths
  set path_cells {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      dict set path_cells [get_full_name [$pin instance]] 1
    }
  }
  set swapped_round 0
  foreach name [dict keys $path_cells] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [swap_to_slvt $inst]} { incr swapped_round }
  }
  incr setup_swaps $swapped_round
  puts "eco_close: round $round swapped $swapped_round cells on setup paths"
  if {$swapped_round == 0} break
}
undo_if_worse setup $mark $setup_start
report_slack "after the setup swaps"

# Strengthen the driver of each pin over its slew limit by the same swap
set slew_report $::env(REPORTS_DIR)/eco_close_slew.rpt
report_check_types -max_slew -violators > $slew_report
set channel [open $slew_report]
set slew_lines [split [read $channel] "\n"]
close $channel
set slew_pins 0
set slew_swaps 0
set mark [llength $slvt_swaps]
set setup_start [sta::worst_slack_cmd max]
set slew_drivers {}
foreach line $slew_lines {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
  incr slew_pins
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    puts "eco_close: slew pin $pin_name not found"
    continue
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set slew_drivers [get_full_name [$driver instance]] 1
  }
}
foreach name [dict keys $slew_drivers] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [swap_to_slvt $inst]} { incr slew_swaps }
}
puts "eco_close: $slew_pins pins over their slew limit, $slew_swaps drivers swapped to SLVT"
undo_if_worse slew $mark $setup_start
report_check_types -max_slew -violators > $slew_report
report_slack "after the slew swaps"

set counts [vt_counts]
puts [format "eco_close: final LVT %d, RVT %d, SLVT %d" [dict get $counts L] [dict get $counts R] [dict get $counts SL]]

# Every change here keeps footprints and pins, so placement and routing stand as
# they are. Buffers for hold would need an incremental route of their nets.
