# Scan chain stitching

# The chains are stitched once, by location, after global placement. On a database
# that has chains already, only scan flops with a free SI are added, each behind its
# nearest stitched neighbour of the same clock, so that a later change keeps the
# existing chains and their wires.

set block [ord::get_db_block]

# Follow a clock pin back through gates and buffers to its port
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Tell whether a load is the next link of a chain, directly or through buffers
proc chain_link {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
  set inst [$iterm getInst]
  if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {HB*} [[$inst getMaster] getName]]} { return 0 }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return 1 }
  }
  foreach load [$net getITerms] {
    if {$load ne [$inst findITerm Y] && [chain_link $load]} { return 1 }
  }
  return 0
}

# Collect the scan flops of each clock
set flops {}
set free {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  dict lappend flops $clock $inst
  if {[[$inst findITerm SI] getNet] eq "NULL"} { dict lappend free $clock $inst }
}

set chains {}
foreach {bit clock} [string map {: " "} $::env(SCAN_CHAINS)] {
  dict lappend chains $clock $bit
}
dict for {clock members} $flops {
  if {![dict exists $chains $clock]} { error "Scan: $clock has scan flops but no chain" }
}

set stitched 0
dict for {clock bits} $chains {
  if {![dict exists $flops $clock]} { error "Scan: no scan flops on $clock" }
  set members [dict get $flops $clock]
  set unchained [expr {[dict exists $free $clock] ? [dict get $free $clock] : {}}]
  puts "Scan: [llength $members] flops on $clock, [llength $unchained] without a chain"

  # Add new flops to existing chains
  if {[llength $unchained] < [llength $members]} {
    foreach inst $unchained {
      lassign [$inst getLocation] x y
      set best ""
      set best_distance 1e18
      foreach other $members {
        if {$other in $unchained} continue
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      set link [[$best findITerm QN] getNet]
      set own [[$inst findITerm QN] getNet]
      foreach load [$link getITerms] {
        if {[$load isOutputSignal] || ![chain_link $load]} continue
        $load disconnect
        $load connect $own
      }
      foreach bterm [$link getBTerms] {
        if {![string match scan_out* [$bterm getName]]} continue
        $bterm disconnect
        $bterm connect $own
      }
      [$inst findITerm SI] connect $link
      set unchained [lsearch -all -inline -not -exact $unchained $inst]
      incr stitched
    }
    continue
  }

  # Cut the flops into one stripe a chain by x
  set keyed {}
  foreach inst $members {
    lappend keyed [list [lindex [$inst getLocation] 0] $inst]
  }
  set by_x {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend by_x [lindex $item 1]
  }
  set size [expr {int(ceil([llength $by_x] / double([llength $bits])))}]

  # Walk each stripe in bands of 20 rows, turning at every band
  set band [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set index 0
  foreach bit $bits {
    set keyed {}
    foreach inst [lrange $by_x [expr {$index * $size}] [expr {($index + 1) * $size - 1}]] {
      lassign [$inst getLocation] x y
      set row [expr {$y / $band}]
      lappend keyed [list [expr {$row * 100000000 + ($row % 2 ? -$x : $x)}] $inst]
    }
    incr index

    # Start behind the scan_in port buffer, if there is one
    set port [$block findBTerm "scan_in\[$bit\]"]
    set link [$port getNet]
    while {[llength [$link getITerms]] == 1} {
      set buffer [[lindex [$link getITerms] 0] getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} break
      set link [[$buffer findITerm Y] getNet]
    }

    # Buffer a scan input that has no load yet, where SCAN_BUFFER_INPUTS is
    # set. A port that the RTL leaves unread gets no buffer from the flow's port
    # buffering, and a chain joined straight to it fails sign-off's port buffer
    # check (scan_in[24] at final-2). The partitions' chains get repeaters from
    # their slew repair and their layouts of record are built without it.
    set buffer_inputs [expr {[info exists ::env(SCAN_BUFFER_INPUTS)] && $::env(SCAN_BUFFER_INPUTS) eq "1"}]
    if {$buffer_inputs && [llength [$link getITerms]] == 0} {
      set box [$port getBBox]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_in_${bit}_port_buffer"]
      $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $link
      set link [odb::dbNet_create $block "scan_in_${bit}_buffered"]
      [$buffer findITerm Y] connect $link
      puts "Scan: scan_in\[$bit\] buffered by [$buffer getName]"
    }

    # Stitch the flops in order
    set length 0
    foreach item [lsort -integer -index 0 $keyed] {
      set inst [lindex $item 1]
      [$inst findITerm SI] connect $link
      set link [[$inst findITerm QN] getNet]
      if {$link eq "NULL"} {
        set link [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $link
      }
      incr length
    }

    # End at the scan_out port buffer, if there is one
    set port [$block findBTerm "scan_out\[$bit\]"]
    set sink $port
    set old_net [$sink getNet]
    while {[$old_net getFirstOutput] ne "NULL"} {
      set buffer [[$old_net getFirstOutput] getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} break
      set sink [$buffer findITerm A]
      set old_net [$sink getNet]
    }

    # The flow's port buffering passes over an output that a tie cell drives, as
    # the RTL's scan outputs are until the chains exist. With SCAN_OUT_BUFFER set,
    # the chain's last flop drives the port through a buffer of that master, put
    # at the port and left to the detailed placer.
    if {$sink eq $port && [info exists ::env(SCAN_OUT_BUFFER)] && $::env(SCAN_OUT_BUFFER) ne ""} {
      set tie [$old_net getFirstOutput]
      if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$tie getInst]
      }
      set master [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
      if {$master eq "NULL"} { error "Scan: no master $::env(SCAN_OUT_BUFFER)" }
      set buffer [odb::dbInst_create $block $master "scan_out_buffer_$bit"]
      [$buffer findITerm Y] connect $old_net
      [$buffer findITerm A] connect $link
      set pin_box [[lindex [$port getBPins] 0] getBBox]
      set core [$block getCoreArea]
      set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts "Scan: chain $bit ends at the port buffer [$buffer getName]"
    } else {
      $sink disconnect
      $sink connect $link
      set tie [$old_net getFirstOutput]
      if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]] && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $old_net
      }
    }
    puts "Scan: chain $bit on $clock has $length flops"
    incr stitched $length
  }
}
puts "Scan: $stitched flops stitched"
