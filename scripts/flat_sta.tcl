# Flat timing across the hierarchy

set root [file normalize [file join [file dirname [info script]] ..]]
set partitions {u_slice0 u_slice1 u_slice2 u_slice3 u_scoreboard}

proc read_corner_liberty {corner_name} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_name}_nldm_2*.lib*]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_name}_nldm_220123.lib
  }
  foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
  }
}

# Write a placed level's netlist and estimated parasitics, in openroad
if {[info exists ::env(EXPORT_DATABASE)]} {
  read_corner_liberty SS
  read_db $::env(EXPORT_DATABASE)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $::env(EXPORT_NETLIST)
  estimate_parasitics -placement -spef_file $::env(EXPORT_SPEF)
  puts "flat_sta: wrote $::env(EXPORT_NETLIST) and $::env(EXPORT_SPEF)"
  exit 0
}

set corner $::env(CORNER)
set check [dict get {slow max fast min} $corner]
set corner_name [dict get {slow SS fast FF} $corner]
set report_dir $::env(REPORT_DIR)
set started [clock seconds]

proc progress {text} {
  global corner_name started
  puts "flat_sta: $corner_name $text ([expr {[clock seconds] - $started}] s)"
}

# Read the corner's Liberty, standard cells and macros
read_corner_liberty $corner_name

# Link the top with the partitions defined by their own netlists
progress "linking $::env(TOP_NETLIST)"
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(SCOREBOARD_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design osmanthus_dts
progress "linked [sta::network_leaf_instance_count] leaf cells"

# Read each level's parasitics, a partition's once for every instance of it
progress "reading parasitics"
read_spef $::env(TOP_SPEF)
foreach instance $partitions {
  set spef [expr {$instance eq "u_scoreboard" ? $::env(SCOREBOARD_SPEF) : $::env(SLICE_SPEF)}]
  read_spef -path $instance $spef
}

# Read the top's functional constraints as after the clock tree, so that port
# budgets count from the mean arrival at every register of the hierarchy
progress "reading constraints"
set ::clock_tree_built 1
read_sdc $root/constraints/osmanthus_dts.func.sdc
set_propagated_clock [all_clocks]

# The top's constraints derate only its own cells. Give the macros inside the
# partitions the 10% of their typical-only views, as the partition constraints do.
set macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# Check that every driver with a net carries parasitics. Unused macro outputs and
# the tree's dummy loads drive no load and are left out.
progress "timing"
proc drives_nothing {pin} {
  if {$pin in {"" NULL}} { return 0 }
  set net [$pin net]
  if {$net in {"" NULL}} { return 1 }
  foreach other [get_pins -quiet -of_objects $net] {
    if {$other ne $pin && [get_property $other direction] in {input inout}} { return 0 }
  }
  return [expr {[llength [get_ports -quiet -of_objects $net]] == 0}]
}
set annotation $report_dir/annotation-$corner.rpt
report_parasitic_annotation -report_unannotated > $annotation
set unannotated 0
set floating 0
set file [open $annotation]
while {[gets $file line] >= 0} {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {[drives_nothing [sta::find_pin $name]]} {
    incr floating
  } else {
    incr unannotated
  }
}
close $file
progress "$unannotated drivers without parasitics, $floating driving no load"

# Write the worst paths of every group, worst first
set kind [dict get {max setup min hold} $check]
set report $report_dir/$kind-$corner.rpt
report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance input_pins} -digits 1 > $report

progress "counting violators"

# Count the endpoints that fail, and the total of their slacks
set wns [sta::worst_slack_cmd $check]
set tns [sta::total_negative_slack_cmd $check]
set violators [sta::endpoint_violation_count $check]

# Find the levels that each of the ten worst paths touches, from the report,
# whose data path begins at the launching pin
proc level_of {name} {
  global partitions
  set first [lindex [split $name /] 0]
  return [expr {$first in $partitions ? $first : "top"}]
}
set file [open $report]
set text [read $file]
close $file
set rank 0
foreach block [lrange [split [regsub -all {\nStartpoint: } "\n$text" "\x01"] "\x01"] 1 10] {
  incr rank
  set levels {}
  set pins {}
  foreach line [split [lindex [split [regsub {data arrival time} $block "\x02"] "\x02"] 0] "\n"] {
    if {![regexp {^[-0-9. ]+ [v^] (\S+) \(} $line -> name]} continue
    lappend pins $name
    set level [level_of $name]
    if {[lindex $levels end] ne $level} { lappend levels $level }
  }
  regexp {(-?[0-9.]+)\s+slack} $block -> slack
  set crossing [expr {[llength [lsort -unique $levels]] > 1 ? "crosses [join $levels { -> }]" : "inside [lindex $levels 0]"}]
  puts [format "flat_sta: %s %s path %d slack %s ps, %s, %s to %s" \
    $corner_name $kind $rank $slack $crossing [lindex $pins 0] [lindex $pins end]]
}

puts [format "FLAT %s %s WNS %.1f ps TNS %.1f ps violators %d unannotated %d (report %s)" \
  $corner_name $kind [expr {min(0.0, $wns) * 1e12}] [expr {$tns * 1e12}] $violators $unannotated $report]
puts [format "FLAT %s %s worst slack %.1f ps" $corner_name $kind [expr {$wns * 1e12}]]
