# Scan chain trace and netlist export

set out_dir $::env(OUT_DIR)
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Walk one chain back from its scan_out port, returning the flops in shift order.
# Every SDFH flop drives QN only, so each one inverts, as does every inverter.
proc trace_chain {block bit} {
  set port [$block findBTerm "scan_out\[$bit\]"]
  if {$port eq "NULL"} { return [list error "no port scan_out\[$bit\]"] }
  set net [$port getNet]
  set flops {}
  set parity 0
  set steps [llength [$block getInsts]]
  while {1} {
    if {$net eq "NULL"} { return [list error "unconnected pin after [llength $flops] flops"] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} continue
      if {[$bterm getName] ne "scan_in\[$bit\]"} {
        return [list error "reaches [$bterm getName] after [llength $flops] flops"]
      }
      return [list ok [lreverse $flops] $parity]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list error "net [$net getName] has no driver after [llength $flops] flops"] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops [$inst getName]
      set parity [expr {!$parity}]
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set parity [expr {!$parity}]
      set net [[$inst findITerm A] getNet]
    } else {
      return [list error "passes through [$inst getName] ($master)"]
    }
    if {[incr steps -1] < 0} { return [list error "loop"] }
  }
}

# Follow a clock pin back through clock gates and buffers to its port
proc clock_port {net} {
  global clock_of_net
  set start [$net getName]
  if {[info exists clock_of_net($start)]} { return $clock_of_net($start) }
  set port ""
  while {$net ne "NULL"} {
    set found ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set found [$bterm getName] }
    }
    if {$found ne ""} { set port $found; break }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  set clock_of_net($start) $port
  return $port
}

# Follow a scan input through buffers to the partition pin that it feeds
proc partition_input {net} {
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return "" }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} { return [list [$inst getName] [[$load getMTerm] getName]] }
    if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm Y] getNet]
  }
  return ""
}

# List the chain ports of this level
set bits {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} { lappend bits $bit }
}
set bits [lsort -integer $bits]

# Chains through a hardened partition are simulated in its own netlist. Here only
# their ports are checked, scan_in[k] and scan_out[k] on the same partition chain.
set failures 0
set own_bits {}
foreach bit $bits {
  set driver [[[$block findBTerm "scan_out\[$bit\]"] getNet] getFirstOutput]
  set through_block 0
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} { set through_block 1; break }
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} break
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
  }
  if {!$through_block} {
    lappend own_bits $bit
    continue
  }
  set partition [[$driver getInst] getName]
  set output_pin [[$driver getMTerm] getName]
  lassign [partition_input [[$block findBTerm "scan_in\[$bit\]"] getNet]] input_partition input_pin
  regexp {\[(\d+)\]} $output_pin -> output_index
  if {$input_partition eq $partition && $input_pin eq "scan_in\[$output_index\]" && $output_pin eq "scan_out\[$output_index\]"} {
    puts "Scan trace: chain $bit runs through $partition $input_pin to $output_pin, simulated at that level"
  } else {
    puts "Scan trace: chain $bit FAIL, scan_in\[$bit\] reaches '$input_partition $input_pin' but scan_out\[$bit\] comes from '$partition $output_pin'"
    incr failures
  }
}

# Trace the chains and write them for the testbench
set chain_flops {}
set chained {}
set table [open $out_dir/chains.txt w]
foreach bit $own_bits {
  set result [trace_chain $block $bit]
  if {[lindex $result 0] ne "ok"} {
    puts "Scan trace: chain $bit FAIL, [lindex $result 1]"
    incr failures
    continue
  }
  lassign $result status flops parity
  set clocks {}
  foreach name $flops {
    dict set clocks [clock_port [[[$block findInst $name] findITerm CLK] getNet]] 1
  }
  if {[dict size $clocks] != 1} {
    puts "Scan trace: chain $bit FAIL, its flops are clocked from [join [dict keys $clocks] {, }]"
    incr failures
  }
  puts $table "$bit [llength $flops] $parity"
  puts "Scan trace: chain $bit has [llength $flops] flops on [join [dict keys $clocks] {, }], parity $parity, from [lindex $flops 0] to [lindex $flops end]"
  foreach name $flops { dict set chained $name $bit }
  dict set chain_flops $bit $flops
}
close $table

# Count scan flops that no chain reaches
set scan_flops 0
set off_chain 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {![dict exists $chained [$inst getName]]} {
    if {$off_chain < 5} { puts "Scan trace: [$inst getName] is on no chain" }
    incr off_chain
  }
}
puts "Scan trace: $scan_flops scan flops, [dict size $chained] on the traced chains, $off_chain on none"
if {$off_chain > 0} { incr failures }

# Break one chain in the exported netlist only, leaving the database on disk as it is.
# A cut leaves the SI of the middle flop open, a skip feeds it from the SI of the
# flop before, which drops that flop from the chain.
if {[info exists ::env(FAULT_CHAIN)] && $::env(FAULT_CHAIN) ne ""} {
  set flops [dict get $chain_flops $::env(FAULT_CHAIN)]
  set index [expr {[llength $flops] / 2}]
  set victim [$block findInst [lindex $flops $index]]
  set old_net [[[$victim findITerm SI] getNet] getName]
  [$victim findITerm SI] disconnect
  if {[info exists ::env(FAULT_KIND)] && $::env(FAULT_KIND) eq "skip"} {
    set previous [$block findInst [lindex $flops [expr {$index - 1}]]]
    set bypass [[$previous findITerm SI] getNet]
    [$victim findITerm SI] connect $bypass
    puts "Scan trace: fault injected, SI of [$victim getName] moved from $old_net to [$bypass getName], skipping [$previous getName]"
  } else {
    puts "Scan trace: fault injected, SI of [$victim getName] disconnected from $old_net"
  }
}

# Drop physical-only cells, which have no model
set removed 0
foreach inst [$block getInsts] {
  set signal_pins 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
  }
  if {$signal_pins == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Scan trace: $removed physical-only cells left out of the netlist"

write_verilog $out_dir/netlist.v
puts "Scan trace: netlist written to $out_dir/netlist.v"
if {$failures > 0} { exit 1 }
