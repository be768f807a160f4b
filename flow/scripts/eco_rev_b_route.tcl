# Routing of revision B changes with the other nets held

# Describe each signal net by its pins, their cells' footprints and places.
# The threshold variants of a cell share one layout, so the suffix is left out.
proc net_pins {net} {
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

# Grow a box by a margin on every side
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
    error "[[$wire getNet] getName] has [llength $patches] patches but $count were read"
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
#
# The router's checker passes over the corner spacing (M2.S.6, M3.S.6)
# between an ordinary wire and a special one, but keeps it against a routing
# obstruction. The held shapes on M1 to M3 within 0.1 um of a routed net's
# guides are therefore also copied into obstructions until routing ends. The
# first revision B round, held by special wires alone, left 253 such corner
# pairs. The router does not merge obstructions, so a box corner that lies on
# or inside another box of the net is a corner that the net does not have.
# Boxes are merged first, and a box with such a corner is held by its special
# wire alone.
proc merged_boxes {boxes} {
  set merged 1
  while {$merged} {
    set merged 0
    set count [llength $boxes]
    for {set i 0} {$i < $count && !$merged} {incr i} {
      lassign [lindex $boxes $i] ax1 ay1 ax2 ay2
      for {set j [expr {$i + 1}]} {$j < $count && !$merged} {incr j} {
        lassign [lindex $boxes $j] bx1 by1 bx2 by2
        set rows [expr {$ay1 == $by1 && $ay2 == $by2 && $ax1 <= $bx2 && $bx1 <= $ax2}]
        set columns [expr {$ax1 == $bx1 && $ax2 == $bx2 && $ay1 <= $by2 && $by1 <= $ay2}]
        set inside [expr {$bx1 <= $ax1 && $ax2 <= $bx2 && $by1 <= $ay1 && $ay2 <= $by2}]
        set around [expr {$ax1 <= $bx1 && $bx2 <= $ax2 && $ay1 <= $by1 && $by2 <= $ay2}]
        if {$rows || $columns || $inside || $around} {
          set union [list [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}] [expr {max($ax2, $bx2)}] [expr {max($ay2, $by2)}]]
          set boxes [lreplace [lreplace $boxes $j $j] $i $i $union]
          set merged 1
        }
      }
    }
  }
  return $boxes
}
proc hold_nets {block routed} {
  set tile $::dbu
  set region {}
  foreach name [dict keys $routed] {
    foreach guide [[$block findNet $name] getGuides] {
      set box [bloat [$guide getBox] [expr {$::dbu / 10}]]
      lassign $box x1 y1 x2 y2
      for {set tx [expr {$x1 / $tile}]} {$tx <= $x2 / $tile} {incr tx} {
        for {set ty [expr {$y1 / $tile}]} {$ty <= $y2 / $tile} {incr ty} {
          dict lappend region $tx,$ty $box
        }
      }
    }
  }
  set held {}
  set obstructions {}
  foreach net [signal_nets $block] {
    if {[dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set boxes {}
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        odb::dbSBox_create $swire $via $x $y NONE
        foreach box [$via getBoxes] {
          lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lassign $shape kind layer x1 y1 x2 y2
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
        lappend boxes [list $layer $x1 $y1 $x2 $y2]
      }
    }
    set layers {}
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 3} continue
      dict lappend layers $layer [list $x1 $y1 $x2 $y2]
    }
    dict for {layer layer_boxes} $layers {
      set layer_boxes [merged_boxes $layer_boxes]
      set named [lmap box $layer_boxes { list [$layer getName] {*}$box }]
      set separate {}
      foreach box $layer_boxes {
        lassign $box x1 y1 x2 y2
        set real 1
        foreach {x sx} [list $x1 -1 $x2 1] {
          foreach {y sy} [list $y1 -1 $y2 1] {
            if {![convex_corner $named [$layer getName] $x $y $sx $sy]} { set real 0 }
          }
        }
        if {$real} { lappend separate $box }
      }
      foreach box $separate {
        lassign $box x1 y1 x2 y2
        set near 0
        for {set tx [expr {$x1 / $tile}]} {!$near && $tx <= $x2 / $tile} {incr tx} {
          for {set ty [expr {$y1 / $tile}]} {!$near && $ty <= $y2 / $tile} {incr ty} {
            if {![dict exists $region $tx,$ty]} continue
            foreach guide [dict get $region $tx,$ty] {
              if {[overlaps $guide $box]} {
                set near 1
                break
              }
            }
          }
        }
        if {$near} { lappend obstructions [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2] }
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
  progress "[llength $held] nets held, [llength $obstructions] of their shapes copied into obstructions"
  return [list $held $obstructions]
}

# Give the held nets back their own wires and guides, and take the
# obstructions away
proc release_nets {hold} {
  lassign $hold held obstructions
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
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
      puts "$::log_prefix: marker [string trim $line]"
    }
    if {![string match "*srcs:*" $line]} continue
    puts "$::log_prefix: marker $line"
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set nets $name 1
    }
  }
  close $file
  puts "$::log_prefix: $markers router markers name [dict size $nets] signal nets"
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
# than the corner spacing (M1.S.6 to M3.S.6 at sign-off). The routed boxes are
# indexed by tiles of one micron.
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


# Lock every cell that the round left alone, so that legalization moves only
# new and resized cells, then legalize them
proc legalize {before_cells} {
  set locked {}
  set resized 0
  set created 0
  foreach inst [$::block getInsts] {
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
  set removed [expr {[dict size $before_cells] + $created - [llength [$::block getInsts]]}]
  progress "$created cells added, $resized resized, $removed removed, [llength $locked] locked"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 1] ne [$inst getLocation]} {
      lappend moved $name
    }
  }
  progress "[llength $moved] cells moved from their routed places: [join $moved {, }]"
}

# Route the nets that the edits changed and the listed nets, in the
# incremental global route that the caller opened, and write the database
proc route_changes {before_nets before_cells {listed {}}} {
  set block $::block

  # Take the wires off every net whose pins changed or moved. Global routing
  # then gives them new guides and the detailed router routes them again.
  set changed {}
  set fresh 0
  foreach net [signal_nets $block] {
    set name [$net getName]
    if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_pins $net] && ![dict exists $listed $name]} continue
    dict set changed $name 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    } else {
      incr fresh
    }
  }
  progress "[dict size $changed] changed nets, $fresh of them new"

  # Collect the places that the edits touched: every added or moved cell, every
  # cell of a new footprint and every port of a changed net, with 0.2 um
  # around each. A threshold swap keeps the layout and touches nothing.
  set margin [expr {$::dbu / 5}]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
    if {[dict exists $before_cells $name]} {
      lassign [dict get $before_cells $name] master location
      regsub {_ASAP7_75t_(L|R|SL)$} $master {} old_footprint
      if {$footprint eq $old_footprint && $location eq [$inst getLocation]} continue
    }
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
  # iteration mends either while the wire is held. Taking every layer and half
  # a micron around each place freed 767 nets in the slice, whose first
  # routing iteration then took 18 minutes.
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
  progress "[llength $touched] places touched, $neighbours neighbouring nets routed again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${::log_prefix}_congestion.rpt

  # Route the changed nets with every other net held
  set hold [hold_nets $block $changed]
  progress "routing [dict size $changed] nets"

  # Drop the access points of the last route. The router writes its own back
  # at the end and crashed in dbITerm::setAccessPoint on a pin that still
  # pointed at an old one.
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
  }

  set report $::env(REPORTS_DIR)/${::log_prefix}_drc.rpt
  file delete -force $report
  detailed_route -output_drc $report \
    -output_maze $::env(RESULTS_DIR)/${::log_prefix}_maze.log \
    -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) \
    -drc_report_iter_step 5 -verbose 1
  release_nets $hold

  # Report the router's remaining markers and every routed and held pair
  # whose corners still come too close
  set markers [marker_nets $block $report]
  set corner_spacing [expr {round(0.020 * $::dbu)}]
  set conflicts [corner_conflicts $block $changed $corner_spacing $::dbu]
  foreach conflict $conflicts {
    lassign $conflict held_name routed_name layer hx hy rx ry
    puts "$::log_prefix: corner of $routed_name at ($rx, $ry) is [format %.1f [expr {hypot($rx - $hx, $ry - $hy)}]] from one of $held_name on $layer"
  }
  progress "[llength $conflicts] corner conflicts with held wires, [dict size $markers] nets in router markers"

  # List the nets of both for the next session
  set again $markers
  foreach conflict $conflicts {
    dict set again [lindex $conflict 0] 1
    dict set again [lindex $conflict 1] 1
  }
  set file [open $::env(RESULTS_DIR)/eco_rev_b_reroute.txt w]
  foreach name [dict keys $again] {
    puts $file $name
  }
  close $file
  if {![design_is_routed]} {
    error "$::log_prefix: some nets are not routed"
  }

  # Fill the rows again and connect the new cells to the supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # Write the database where the final report reads it
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
}
