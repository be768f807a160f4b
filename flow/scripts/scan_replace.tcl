# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# Read the module tree of the synthesized netlist
set children {}
set module ""
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^module\s+\\?(\S+)\s*\(} $line -> module]} {
    dict set children $module {}
  } elseif {[regexp {^\s+\\?(\S+)\s+\\?(\S+)\s+\($} $line -> type name]} {
    dict lappend children $module [list $type $name]
  }
}
close $netlist

# Find the synchronizer instances by walking down from the top
set sync_paths {}
set reset_sync_paths {}
set pending [list [list $::env(DESIGN_NAME) ""]]
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item module path
  foreach child [dict get $children $module] {
    lassign $child type name
    if {![dict exists $children $type]} continue
    set child_path [string trimleft "$path/$name" /]
    if {[regexp {^dts_sync(\$|$)} $type]} {
      lappend sync_paths $child_path
    } elseif {[regexp {^dts_reset_sync(\$|$)} $type]} {
      lappend reset_sync_paths $child_path
    }
    lappend pending [list $type $child_path]
  }
}
puts "Scan: [llength $sync_paths] synchronizers, [llength $reset_sync_paths] reset synchronizers"

# Swap every other flop for its scan twin. The first stage of a synchronizer stays
# a plain flop, so that no shift path lands on the one flop that may go metastable.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set plain_name [string map {\\ ""} $name]
  set parent [file dirname $plain_name]

  if {[string match DFFASRHQN* $master]} {
    if {$parent ni $reset_sync_paths} {
      error "Scan: $name has an asynchronous clear outside a reset synchronizer"
    }
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      error "Scan: $name is a $master, which has no scan twin"
    }
    continue
  }
  if {$parent in $sync_paths && [string match stage1* [file tail $plain_name]]} {
    incr kept
    continue
  }

  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm D] connect $data_net
  if {$output_net ne "NULL"} {
    [$scan_flop findITerm QN] connect $output_net
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}
puts "Scan: $swapped flops swapped, $kept kept as plain flops"

# Move every clock gate's test enable from its tie cell to scan_en
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set tie_net [$test_enable getNet]
  $test_enable disconnect
  $test_enable connect $scan_en
  incr gates
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
}
puts "Scan: $gates clock gates on scan_en"
