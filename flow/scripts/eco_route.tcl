# ECO round on a routed partition

# The round reads the routed, filled database of the variant ECO_FROM and writes
# its own 6_1_fill into this variant's results, where the final report and the
# GDS step take over. Only buffers, sizing and threshold swaps are made, so the
# logic function stays as it is.

source $::env(SCRIPTS_DIR)/load.tcl
set started [clock seconds]
set from ../$::env(ECO_FROM)
load_design $from/6_final.odb $from/6_final.sdc

# Set the routing layers again, since both routers take their top layer from
# set_routing_layers (MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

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

# Copy a net's wire into special wires. The path iterator gives the segments and
# vias, but not the router's patches, so those are read from the wire's own
# encoding (opcode 14, four offsets from the last point of their path).
proc copy_to_special_wires {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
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
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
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
  set count 0
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) != 14} continue
    lassign [lindex $patches $count] layer x y
    odb::dbSBox_create $swire $layer [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
      [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}] NONE
    incr count
  }
  $paths -delete
  $path -delete
  $step -delete
  $decoder -delete
  if {$count != [llength $patches]} {
    error "eco_route: [$net getName] has [llength $patches] patches but $count were read"
  }
  return $count
}

# Hold every unchanged net as a special net whose wires are special wires. The
# detailed router then keeps them as obstacles and routes only the changed
# nets, where it would otherwise route the whole block again. It stops on
# guides of special nets and crashed on special nets that kept their ordinary
# wires, so guides and wires are set aside until routing ends. With the held
# pins special as well, pin access covers only the changed nets' pins (3 s
# against 170 s on the scoreboard).
set held {}
set patches 0
foreach net [signal_nets $block] {
  if {[dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr patches [copy_to_special_wires $net]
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
puts "eco_route: [llength $held] nets held with $patches patches"

# Drop the access points of the first route. The router writes its own back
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

# Route the changed nets in detail
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -drc_report_iter_step 5 -verbose 1

# Give the held nets back their own wires and guides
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
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested jumper to_term
    set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $to_term
  }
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
