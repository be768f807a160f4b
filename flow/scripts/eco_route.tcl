# ECO round on a routed partition

source $::env(SCRIPTS_DIR)/load.tcl
set started [clock seconds]

# The first pass makes the edits on the database of ECO_FROM and routes the
# changed nets. Each later pass reads the database that the pass before wrote
# and routes again the nets that it listed. Each pass runs in a session of its
# own. A second detailed_route in one session found pins of nets that had been
# held not covered by their guides (DRT-0215, then DRT-0218), even with new
# global routes, and a new session routed the same nets.
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set reroute_list $::env(RESULTS_DIR)/eco_reroute.txt

# ECO_REROUTE=all takes the wires off every signal net after the edits and
# routes the whole block in one detailed_route from the kept guides, so there
# is no later pass
set reroute_all [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "all"}]
if {$reroute_all && $pass > 1} {
  error "eco_route: ECO_REROUTE=all has a single pass"
}
if {$pass == 1} {
  set from ../$::env(ECO_FROM)
  load_design $from/6_final.odb $from/6_final.sdc
} else {
  load_design 6_1_fill.odb 6_1_fill.sdc
}

# Set the routing layers again, since both routers take their top layer from
# set_routing_layers (MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Describe each signal net by its pins, their cells' footprints and places. The
# threshold variants of a cell share one layout, so the suffix is left out.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] $footprint [$inst getLocation] [$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return $nets
}

# Take the fillers out again and the wires off the listed nets, which keep
# their guides
if {$pass > 1} {
  remove_fillers
  set file [open $reroute_list]
  set routed {}
  foreach name [split [string trim [read $file]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set routed $name 1
  }
  close $file
  puts "eco_route: pass $pass reads [dict size $routed] nets from the pass before"

  # Move each cell that ECO_MOVES names, with a point in microns, to the legal
  # place nearest that point, with every other cell held. Each net of a moved
  # cell must be one that this pass routes.
  set move_list [regexp -all -inline {\S+} [expr {[info exists ::env(ECO_MOVES)] ? $::env(ECO_MOVES) : ""}]]
  if {[llength $move_list] % 3 != 0} {
    error "eco_route: ECO_MOVES holds [llength $move_list] words, not groups of three"
  }
  if {[llength $move_list]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set moved {}
    foreach {name x y} $move_list {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco_route: ECO_MOVES names no cell $name"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {![dict exists $routed [$net getName]]} {
          error "eco_route: $name moves, but its net [$net getName] is not routed again"
        }
      }
      set from [$inst getLocation]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      lappend moved [list $inst $from]
    }
    detailed_placement
    foreach inst $locked {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
    }
    check_placement -verbose
    foreach item $moved {
      lassign $item inst from
      lassign $from fx fy
      lassign [$inst getLocation] tx ty
      puts [format "eco_route: %s moved from (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] \
        [expr {double($fx) / $dbu}] [expr {double($fy) / $dbu}] [expr {double($tx) / $dbu}] [expr {double($ty) / $dbu}]]
    }
  }

  # Give each net that ECO_WIDE_GUIDES names, with a margin in microns, one
  # guide on every routing layer up to ECO_WIDE_GUIDE_LAYER over its pins and
  # the margin, snapped out to the global route's tiles, in place of its own
  # guides. The router then looks for a path beyond the global route's
  # corridor.
  set wide_list [regexp -all -inline {\S+} [expr {[info exists ::env(ECO_WIDE_GUIDES)] ? $::env(ECO_WIDE_GUIDES) : ""}]]
  if {[llength $wide_list] % 2 != 0} {
    error "eco_route: ECO_WIDE_GUIDES holds [llength $wide_list] words, not pairs"
  }
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  proc snap_down {lines value} {
    set found [lindex $lines 0]
    foreach line $lines {
      if {$line <= $value} { set found $line }
    }
    return $found
  }
  proc snap_up {lines value} {
    foreach line $lines {
      if {$line >= $value} { return $line }
    }
    return [lindex $lines end]
  }
  foreach {name margin} $wide_list {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![dict exists $routed $name]} {
      error "eco_route: ECO_WIDE_GUIDES names $name, which this pass does not route"
    }
    set boxes {}
    foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
    foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
    set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y2 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set pad [expr {round($margin * $dbu)}]
    set x1 [snap_down $grid_x [expr {$x1 - $pad}]]
    set y1 [snap_down $grid_y [expr {$y1 - $pad}]]
    set x2 [snap_up $grid_x [expr {$x2 + $pad}]]
    set y2 [snap_up $grid_y [expr {$y2 + $pad}]]
    $net clearGuides
    set top [[[$db getTech] findLayer $::env(ECO_WIDE_GUIDE_LAYER)] getRoutingLevel]
    # A wire guide on each layer and a via guide each way between neighbours,
    # as the global router writes them, those between M1 and M2 marked as
    # reaching the pins
    set below NULL
    foreach layer [[$db getTech] getLayers] {
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top} continue
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
      if {$below ne "NULL"} {
        set up [odb::dbGuide_create $net $below $layer [odb::new_Rect $x1 $y1 $x2 $y2] 0]
        set down [odb::dbGuide_create $net $layer $below [odb::new_Rect $x1 $y1 $x2 $y2] 0]
        if {[$below getRoutingLevel] == 1} {
          $up setIsConnectedToTerm 1
          $down setIsConnectedToTerm 1
        }
      }
      set below $layer
    }
    puts [format "eco_route: %s guided over (%.3f, %.3f) to (%.3f, %.3f) up to %s" $name \
      [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] \
      $::env(ECO_WIDE_GUIDE_LAYER)]
  }
}

# Make the edits in the first pass
if {$pass == 1} {
  # Read the extracted parasitics at both corners
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$from/6_final.spef
  }

  # Print slack and electrical misses as the round goes
  proc eco_status {label} {
    puts [format "eco_route: %s: setup %.1f ps, hold %.1f ps, %d setup and %d hold endpoints failing, %d slew, %d capacitance misses" \
      $label [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] \
      [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  }
  eco_status start

  # Take the fillers out, then record every net and cell before the edits
  remove_fillers
  set before_nets {}
  foreach net [signal_nets $block] {
    dict set before_nets [$net getName] [net_signature $net]
  }
  set before_cells {}
  foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  puts "eco_route: [dict size $before_nets] signal nets, [dict size $before_cells] cells recorded"

  # Open the incremental route
  global_route -start_incremental

  # Put a buffer between every switching output port and the logic behind it. The
  # buffer is placed at the port and drives the port alone, so the other loads of
  # the net keep their wires.
  set port_buffer [$db findMaster $::env(ECO_PORT_BUFFER)]
  set core [$block getCoreArea]
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(BUF|TIEHI|TIELO)} $driver_master]} continue

    # Put the buffer just inside the core next to the pin
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
    set name [string map {[ _ ] ""} [$bterm getName]]
    set inst [odb::dbInst_create $block $port_buffer ${name}_port_buffer]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block ${name}_port]
    $bterm disconnect
    $bterm connect $port_net
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $port_net
    puts "eco_route: [$bterm getName] was driven by $driver_master [[$driver getInst] getName], now by $::env(ECO_PORT_BUFFER) [$inst getName]"
    incr added
  }
  puts "eco_route: $added port buffers added"
  eco_status "after the port buffers"

  # Follow a clock net up through plain buffers to the net that feeds them
  proc clock_root {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} break
      set net [[$inst findITerm A] getNet]
    }
    return $net
  }

  # Move registers to another leaf of their clock tree. ECO_CLOCK_MOVES holds
  # pairs of a register (an STA pattern) and a leaf net. A register at the far
  # end of a long leaf branch can arrive later than sign-off's skew limit at port
  # registers allows, and a leaf nearby that arrives earlier mends that. The new
  # leaf must come from the same clock through buffers only, so that the
  # register sees the same edge, gated the same way.
  set moves [regexp -all -inline {\S+} [expr {[info exists ::env(ECO_CLOCK_MOVES)] ? $::env(ECO_CLOCK_MOVES) : ""}]]
  foreach {pattern leaf_name} $moves {
    set cells [get_cells $pattern]
    if {[llength $cells] != 1} {
      error "eco_route: $pattern matches [llength $cells] cells"
    }
    set inst [sta::sta_to_db_inst $cells]
    set clock_pin [$inst findITerm CLK]
    set old_leaf [$clock_pin getNet]
    set new_leaf [$block findNet $leaf_name]
    if {$new_leaf eq "NULL" || [clock_root $old_leaf] ne [clock_root $new_leaf]} {
      error "eco_route: $leaf_name is not a buffered leaf of the clock of [$inst getName]"
    }
    set pin_name [get_full_name [get_pins -of_objects $cells -filter "name == CLK"]]
    set before [get_property [get_pins $pin_name] arrival_max_rise]
    $clock_pin disconnect
    $clock_pin connect $new_leaf
    puts [format "eco_route: %s moved from %s to %s, clock arrival %.1f ps, %.1f ps before" [$inst getName] \
      [$old_leaf getName] $leaf_name [get_property [get_pins $pin_name] arrival_max_rise] $before]
  }
  eco_status "after the clock moves"

  # Repair slew and capacitance with a margin. The limits come from Liberty, and
  # the slow corner binds. The resizer warns EST-0027 because no parasitics are
  # estimated here: it times old nets from the SPEF and new ones by wire load.
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
  eco_status "after repair_design"

  # Repair setup, then hold, each with a small margin. The port budgets here are
  # those written at the clock tree stage, and sign-off, which counts them from
  # the routed tree's mean arrival, gave the slice's ports 5 to 11 ps less, so
  # the setup margin covers that and hold buffers keep it too. One hold buffer
  # at m_axi_awready had taken a clock gate's enable to -4.6 ps at sign-off.
  # Pin swaps and gate clones are left out, so that only buffers, sizes and
  # thresholds change.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -verbose
  eco_status "after setup repair"
  repair_timing -hold -hold_margin $::env(ECO_HOLD_REPAIR_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
    -skip_pin_swap -skip_gate_cloning -verbose
  eco_status "after hold repair"

  # Lock every cell that the edits left alone, so that only new and resized
  # cells move in legalization
  set locked {}
  set resized 0
  set created 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} {
      incr created
      continue
    }
    if {[lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set removed [expr {[dict size $before_cells] + $created - [llength [$block getInsts]]}]
  puts "eco_route: $created cells added, $resized resized or swapped, $removed removed, [llength $locked] locked"

  # Legalize the new and resized cells
  if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
      -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Count the cells that legalization moved
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 1] ne [$inst getLocation]} {
      incr moved
    }
  }
  puts "eco_route: $moved cells moved from their routed places"

  # Take the wires off every net whose pins changed or moved. Global routing then
  # gives them new guides and the detailed router routes them again.
  set changed {}
  set fresh 0
  foreach net [signal_nets $block] {
    set name [$net getName]
    if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_signature $net]} continue
    dict set changed $name 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    } else {
      incr fresh
    }
  }
  puts "eco_route: [dict size $changed] changed nets, $fresh of them new"

  # Collect the places that the edits touched: every added, resized or moved
  # cell and every port of a changed net, with 0.2 um around each
  proc bloat {box margin} {
    return [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  proc overlaps {first second} {
    lassign $first ax1 ay1 ax2 ay2
    lassign $second bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
  }
  # Span a net's guides, which hold its wires
  proc guide_extent {net} {
    set extent ""
    foreach guide [$net getGuides] {
      set box [bloat [$guide getBox] 0]
      if {$extent eq ""} {
        set extent $box
        continue
      }
      lassign $extent x1 y1 x2 y2
      lassign $box bx1 by1 bx2 by2
      set extent [list [expr {min($x1, $bx1)}] [expr {min($y1, $by1)}] [expr {max($x2, $bx2)}] [expr {max($y2, $by2)}]]
    }
    return $extent
  }
  set margin [expr {$dbu / 5}]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    lappend touched [bloat [$inst getBBox] $margin]
  }
  foreach name [dict keys $changed] {
    foreach bterm [[$block findNet $name] getBTerms] {
      lappend touched [bloat [$bterm getBBox] $margin]
    }
  }

  # Route again every unchanged net with a wire on M1 to M3 over those places.
  # Its fixed wire could keep the router from a new pin (a short on M2 over a
  # hold buffer) or crowd a port (spacing at scan_out[0] on M3), and no later
  # iteration mends either while the wire is held. Taking every layer and half a
  # micron around each place freed 767 nets in the slice, whose first routing
  # iteration then took 18 minutes.
  set neighbours 0
  foreach net [signal_nets $block] {
    if {$reroute_all} break
    if {[dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set extent [guide_extent $net]
    set near {}
    foreach place $touched {
      if {$extent eq "" || [overlaps $extent $place]} { lappend near $place }
    }
    if {![llength $near]} continue
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    $paths begin $wire
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
      while {!$hit && [$paths getNextShape $step]} {
        set shape [$step cget -shape]
        if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] > 3} continue
        foreach place $near {
          if {[overlaps [bloat [$shape getBox] 0] $place]} { set hit 1 }
        }
      }
    }
    $paths -delete
    $path -delete
    $step -delete
    if {!$hit} continue
    odb::dbWire_destroy $wire
    dict set changed [$net getName] 1
    incr neighbours
  }
  puts "eco_route: [llength $touched] places touched, $neighbours neighbouring nets routed again"

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  set routed $changed
}

# List a wire as rectangles and vias. The path iterator gives the segments and
# vias, but not the router's patches, so those are read from the wire's own
# encoding (opcode 14, four offsets from the last point of their path).
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend shapes [list via $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  $paths -delete
  $path -delete
  $step -delete

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set patches {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lappend patches [list [$decoder getLayer] $x $y]
    }
  }
  $decoder -delete
  set count 0
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) != 14} continue
    lassign [lindex $patches $count] layer x y
    lappend shapes [list patch $layer [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
      [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}]]
    incr count
  }
  if {$count != [llength $patches]} {
    error "eco_route: [[$wire getNet] getName] has [llength $patches] patches but $count were read"
  }
  return $shapes
}

# Give the boxes of a wire on M1 to M3, the via ends included
proc lower_boxes {wire} {
  set boxes {}
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 3} continue
        lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } else {
      lassign $shape kind layer x1 y1 x2 y2
      if {[$layer getRoutingLevel] > 3} continue
      lappend boxes [list [$layer getName] $x1 $y1 $x2 $y2]
    }
  }
  return $boxes
}

# Hold every net with a wire that is not to be routed as a special net whose
# wires are special wires. The detailed router then keeps them as obstacles
# and routes only the others, where it would otherwise route the whole block
# again. It stops on guides of special nets and crashed on special nets that
# kept their ordinary wires, so guides and wires are set aside until routing
# ends. With the held pins special as well, pin access covers only the routed
# nets' pins (3 s against 170 s on the scoreboard).
proc hold_nets {block routed} {
  set held {}
  foreach net [signal_nets $block] {
    if {[dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $shape kind layer x1 y1 x2 y2
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    foreach iterm [$net getITerms] {
      $iterm setSpecial
    }
    lappend held [list $net $wire $guides]
  }
  return $held
}

# Give the held nets back their own wires and guides
proc release_nets {held} {
  foreach item $held {
    lassign $item net wire guides
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm [$net getITerms] {
      $iterm clearSpecial
    }
    $wire attach $net
    # Create them in reverse, since each new guide goes to the head of the list
    foreach guide [lreverse $guides] {
      lassign $guide layer via_layer x1 y1 x2 y2 congested jumper to_term
      set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $to_term
    }
  }
}

# Collect the signal nets named in the router's remaining markers
proc marker_nets {block report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set file [open $report]
  set markers 0
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
      puts "eco_route: marker [string trim $line]"
    }
    if {![string match "*srcs:*" $line]} continue
    puts "eco_route: marker $line"
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set nets $name 1
    }
  }
  close $file
  puts "eco_route: $markers router markers name [dict size $nets] signal nets"
  return $nets
}

# Tell whether a box corner at x y, facing sx sy, is a convex corner of the
# union of the boxes on its layer
proc convex_corner {boxes layer x y sx sy} {
  foreach point [list [list [expr {$x + $sx}] [expr {$y + $sy}]] [list [expr {$x + $sx}] [expr {$y - $sy}]] \
    [list [expr {$x - $sx}] [expr {$y + $sy}]]] {
    lassign $point px py
    foreach box $boxes {
      lassign $box box_layer x1 y1 x2 y2
      if {$box_layer eq $layer && $x1 < $px && $px < $x2 && $y1 < $py && $py < $y2} {
        return 0
      }
    }
  }
  return 1
}

# Find held wires whose convex corners come closer to those of a routed wire
# than the corner spacing (M1.S.6 to M3.S.6 at sign-off). The router keeps the
# other spacing rules against special wires, but not this one. The routed
# boxes are indexed by tiles of one micron.
proc corner_conflicts {block routed limit tile} {
  set index [dict create]
  foreach name [dict keys $routed] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    foreach box [lower_boxes $wire] {
      lassign $box layer x1 y1 x2 y2
      for {set tx [expr {($x1 - $limit) / $tile}]} {$tx <= ($x2 + $limit) / $tile} {incr tx} {
        for {set ty [expr {($y1 - $limit) / $tile}]} {$ty <= ($y2 + $limit) / $tile} {incr ty} {
          dict lappend index $layer,$tx,$ty [list $name $layer $x1 $y1 $x2 $y2]
        }
      }
    }
  }
  set conflicts {}
  foreach net [signal_nets $block] {
    set name [$net getName]
    if {[dict exists $routed $name]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set boxes [lower_boxes $wire]
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      set near {}
      for {set tx [expr {$x1 / $tile}]} {$tx <= $x2 / $tile} {incr tx} {
        for {set ty [expr {$y1 / $tile}]} {$ty <= $y2 / $tile} {incr ty} {
          if {[dict exists $index $layer,$tx,$ty]} {
            lappend near {*}[dict get $index $layer,$tx,$ty]
          }
        }
      }
      foreach other [lsort -unique $near] {
        lassign $other other_name other_layer ox1 oy1 ox2 oy2
        set dx [expr {max($x1 - $ox2, $ox1 - $x2)}]
        set dy [expr {max($y1 - $oy2, $oy1 - $y2)}]
        if {$dx < 0 || $dy < 0 || $dx * $dx + $dy * $dy >= $limit * $limit} continue

        # Keep only pairs of convex corners, since a box whose net goes on
        # past the corner is held to the ordinary spacing instead
        set sx [expr {$ox1 >= $x2 ? 1 : -1}]
        set sy [expr {$oy1 >= $y2 ? 1 : -1}]
        set hx [expr {$sx > 0 ? $x2 : $x1}]
        set hy [expr {$sy > 0 ? $y2 : $y1}]
        set rx [expr {$sx > 0 ? $ox1 : $ox2}]
        set ry [expr {$sy > 0 ? $oy1 : $oy2}]
        if {![convex_corner $boxes $layer $hx $hy $sx $sy]} continue
        set own {}
        foreach item [dict get $index $layer,[expr {$rx / $tile}],[expr {$ry / $tile}]] {
          if {[lindex $item 0] eq $other_name} {
            lappend own [lrange $item 1 end]
          }
        }
        if {![convex_corner $own $layer $rx $ry [expr {-$sx}] [expr {-$sy}]]} continue
        lappend conflicts [list $name $other_name $layer $hx $hy $rx $ry]
      }
    }
  }
  return $conflicts
}

# Take the wires off every signal net, clock nets too, and keep every guide.
# The incremental global route has already given the changed nets new ones.
if {$reroute_all} {
  set cleared 0
  foreach net [signal_nets $block] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr cleared
  }
  puts "eco_route: wires taken off $cleared more nets, [dict size $routed] changed nets have new guides"
} else {
  # Route the nets of this pass with every other net held, then list for the
  # next pass every net named in the router's remaining markers and both nets of
  # each routed and held pair whose corners come too close. The router keeps the
  # corner spacing between ordinary nets.
  set held [hold_nets $block $routed]
  puts "eco_route: pass $pass routes [dict size $routed] nets and holds [llength $held]"
}

# Drop the access points of the last route. The router writes its own back
# at the end and crashed in dbITerm::setAccessPoint on a pin that still
# pointed at an old one.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
set access_points 0
foreach access_point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
  incr access_points
}
puts "eco_route: $access_points access points dropped"

set report $::env(REPORTS_DIR)/eco_route_drc_$pass.rpt
file delete -force $report

# Route the whole block as the route stage does
if {$reroute_all} {
  set end_iteration [expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] ? $::env(DETAILED_ROUTE_END_ITERATION) : 64}]
  detailed_route -output_drc $report \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -droute_end_iter $end_iteration \
    -drc_report_iter_step 5 -verbose 1
  set markers [marker_nets $block $report]
  close [open $reroute_list w]
  puts [format "eco_route: whole block routed at %.1f minutes, markers name %d nets" \
    [expr {([clock seconds] - $started) / 60.0}] [dict size $markers]]
} else {
  # Keep the routed nets out of the boxes that ECO_KEEP_OUTS lists, as groups of
  # a routing layer and four coordinates in microns, while they are routed. A
  # held wire in a box stays where it is.
  set keep_outs {}
  set keep_out_list [expr {[info exists ::env(ECO_KEEP_OUTS)] ? $::env(ECO_KEEP_OUTS) : ""}]
  if {[llength $keep_out_list] % 5 != 0} {
    error "eco_route: ECO_KEEP_OUTS holds [llength $keep_out_list] words, not groups of five"
  }
  foreach {layer_name x1 y1 x2 y2} $keep_out_list {
    set layer [[$db getTech] findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "eco_route: ECO_KEEP_OUTS names no layer $layer_name"
    }
    lappend keep_outs [odb::dbObstruction_create $block $layer \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    puts "eco_route: keep-out on $layer_name at ($x1, $y1) to ($x2, $y2)"
  }
  detailed_route -output_drc $report \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) \
    -drc_report_iter_step 5 -verbose 1
  foreach keep_out $keep_outs {
    odb::dbObstruction_destroy $keep_out
  }
  release_nets $held

  # Write the list of nets for the next pass, empty when none is left
  set again [marker_nets $block $report]
  set corner_spacing [expr {round(0.020 * $dbu)}]
  set conflicts [corner_conflicts $block $routed $corner_spacing $dbu]
  foreach conflict $conflicts {
    lassign $conflict held_name routed_name layer hx hy rx ry
    puts "eco_route: corner of $routed_name at ($rx, $ry) is [format %.1f [expr {hypot($rx - $hx, $ry - $hy)}]] from one of $held_name on $layer"
    dict set again $routed_name 1
    dict set again $held_name 1
  }
  set file [open $reroute_list w]
  foreach name [dict keys $again] {
    puts $file $name
  }
  close $file
  puts [format "eco_route: pass %d done at %.1f minutes, %d corner conflicts, %d nets to route again" \
    $pass [expr {([clock seconds] - $started) / 60.0}] [llength $conflicts] [dict size $again]]
}

if {![design_is_routed]} {
  error "eco_route: some nets are not routed"
}

# Fill the rows again and connect the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the database where the final report reads it
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
puts [format "eco_route: done in %.1f minutes" [expr {([clock seconds] - $started) / 60.0}]]
