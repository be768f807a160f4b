# Micro-TLB entries in the north strip
#
# The floorplan puts the micro-TLB in the north strip with the lane front-ends
# and only the refill port's registers in the west column, beside the refill
# pins (doc/plan.rst, Floorplan). Global placement alone put the whole TLB in
# the west column (grt-9: centre x 91, y 203 um), about 170 um from the lanes'
# lookups, and the lookup path (lane lookup_vpn, entry compare, stage_ppn)
# missed setup at SS by 914.8 ps at global route. The placer does not move a
# design whose cells are all placed (GPL-0156) and puts unplaced cells at the
# core's centre, inside a slice, so the entry registers are fixed ahead of
# global placement instead. They stand in a box sized for the whole TLB at the
# placement density, beside the lanes' translation logic as the placement
# without I/O left it, one column an entry and one row a bit (the VPN, the
# valid bit, then the PPN), as in a CAM array. Global placement then places the
# compare and select logic between them and the lanes, and place_top.tcl frees
# them for legalization.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Collect the entries and the lanes' translation cells
set entries {}
set lookups {}
set tlb_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match u_tlb/* $name]} {
    set tlb_area [expr {$tlb_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isSequential] && [regexp {^u_tlb/entry_(vpn|ppn|valid)\\?\[([0-9]+)\\?\]} $name -> field index]} {
      switch $field {
        vpn { set row [expr {$index % 32}]; set column [expr {$index / 32}] }
        valid { set row 32; set column $index }
        ppn { set row [expr {33 + $index % 24}]; set column [expr {$index / 24}] }
      }
      lappend entries [list $inst $column $row]
    }
  } elseif {[regexp {^g_lane\\?\[[0-3]\\?\]\.u_xlate/} $name]} {
    lappend lookups $inst
  }
}
if {[llength $entries] != 912 || [llength $lookups] == 0} {
  error "place_tlb: expected 912 entry registers (16 x (32 + 1 + 24)) and the lanes' translation cells, found [llength $entries] and [llength $lookups]"
}
set lane_x 0.0
set lane_y 0.0
foreach inst $lookups {
  lassign [$inst getLocation] x y
  set lane_x [expr {$lane_x + $x / double($dbu)}]
  set lane_y [expr {$lane_y + $y / double($dbu)}]
}
set lane_x [expr {$lane_x / [llength $lookups]}]
set lane_y [expr {$lane_y / [llength $lookups]}]

# Size the box for the TLB at the placement density, twice as wide as high
set density [place_density_with_lb_addon]
set height [expr {sqrt($tlb_area / $density / 2.0)}]
set width [expr {2.0 * $height}]

# Keep it between the lane bus band (or the slices) and the core's north edge,
# and east of the scoreboard
set floor_y 0.0
set west_x [expr {[$core xMin] / double($dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    dts_slice { set floor_y [expr {max($floor_y, [$box yMax] / double($dbu))}] }
    dts_scoreboard { set west_x [expr {max($west_x, [$box xMax] / double($dbu))}] }
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set floor_y [expr {max($floor_y, [$box yMax] / double($dbu))}]
  }
}
set margin 2.0
set ceiling_y [expr {[$core yMax] / double($dbu) - $margin}]
set east_x [expr {[$core xMax] / double($dbu) - $margin}]
set floor_y [expr {$floor_y + $margin}]
set west_x [expr {$west_x + $margin}]
if {$ceiling_y - $floor_y < $height || $east_x - $west_x < $width} {
  error [format "place_tlb: a box of %.1f x %.1f um does not fit between y = %.1f and %.1f um" $width $height $floor_y $ceiling_y]
}
set x0 [expr {min(max($lane_x - $width / 2.0, $west_x), $east_x - $width)}]
set y0 [expr {min(max($lane_y - $height / 2.0, $floor_y), $ceiling_y - $height)}]

# Fix each entry on the row and site grid of its column and row
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set origin_x [lindex [$row getOrigin] 0]
set origin_y [lindex [$row getOrigin] 1]
set orients {}
foreach grid_row [$block getRows] {
  dict set orients [lindex [$grid_row getOrigin] 1] [$grid_row getOrient]
}
set column_pitch [expr {$width / 16.0}]
set row_pitch [expr {$height / 57.0}]
foreach entry $entries {
  lassign $entry inst column row_index
  set x [expr {round(($x0 + ($column + 0.2) * $column_pitch) * $dbu)}]
  set y [expr {round(($y0 + ($row_index + 0.5) * $row_pitch) * $dbu)}]
  set x [expr {$origin_x + (($x - $origin_x) / $site_width) * $site_width}]
  set y [expr {$origin_y + (($y - $origin_y) / $row_height) * $row_height}]
  if {![dict exists $orients $y]} { error "place_tlb: no row at y = [expr {$y / double($dbu)}] um" }
  $inst setOrient [dict get $orients $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
puts [format "place_tlb: lanes' translation centred at %.1f, %.1f um; %d entry registers fixed in x = %.1f to %.1f um, y = %.1f to %.1f um" \
  $lane_x $lane_y [llength $entries] $x0 [expr {$x0 + $width}] $y0 [expr {$y0 + $height}]]
