# Top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set channel 12.0
set south_strip 10.8

# Find the partitions
set slices {}
set scoreboard ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    dts_slice { lappend slices [list [$inst getName] $inst] }
    dts_scoreboard { set scoreboard $inst }
  }
}
set slices [lmap item [lsort -index 0 $slices] {lindex $item 1}]
if {[llength $slices] != 4 || $scoreboard eq ""} { error "Floorplan: expected four slices and a scoreboard" }
set slice_width [expr {[[[lindex $slices 0] getMaster] getWidth] / double($dbu)}]
set board_width [expr {[[$scoreboard getMaster] getWidth] / double($dbu)}]
set board_height [expr {[[$scoreboard getMaster] getHeight] / double($dbu)}]

# Stand the slices in a row along the south edge, slice 3 against the east edge,
# 12 um apart; the west column takes the rest of the width
# Step by a whole number of sites, so that no channel grows past 12 um by rounding
set step [expr {floor(($slice_width + $channel) / 0.432) * 0.432}]
set east_x [expr {floor(($core_right - $slice_width) / 0.432) * 0.432}]
set slice_x {}
foreach slice $slices index {0 1 2 3} {
  set x [expr {$east_x - (3 - $index) * $step}]
  place_macro -macro_name [$slice getName] -location [list $x $south_strip] -orientation R0
  lappend slice_x $x
  puts "Floorplan: [$slice getName] at [format {%.3f %.3f} $x $south_strip]"
}
puts [format "Floorplan: west column %.1f um wide" [expr {[lindex $slice_x 0] - $core_left}]]

# Put the scoreboard in the north-west corner, with a strip of rows between it and
# the west edge for the completion ports' buffers. Flush with the edge, the
# buffers of its 262 completion nets went under it, and the nets' detours
# overflowed global routing at its south-west corner.
set port_strip 4.32
set board_y [expr {floor(($core_top - $board_height) / 2.16) * 2.16}]
set board_x [expr {ceil(($core_left + $port_strip) / 0.432) * 0.432}]
place_macro -macro_name [$scoreboard getName] -location [list $board_x $board_y] -orientation R0
set board_right [expr {$board_x + $board_width}]
puts [format "Floorplan: [$scoreboard getName] at %.3f %.3f" $board_x $board_y]

# The lane pins of slice 0 must lie east of the scoreboard
set lane_start [expr {[lindex $slice_x 0] + $slice_width * (1.0 - $::env(LANE_PIN_SHARE))}]
if {$lane_start < $board_right} {
  error [format "Floorplan: slice 0 lane pins start at %.1f um, under the scoreboard (to %.1f um)" $lane_start $board_right]
}

# Pins: lanes north over the front-ends, each AXI master south under its slice,
# completion beside the scoreboard and the rest of the west ports in the column
set_io_pin_constraint -region top:[format %.3f [expr {$board_right + $channel}]]-[format %.3f $die_width] \
  -pin_names {lane*}
foreach x $slice_x index {0 1 2 3} {
  set_io_pin_constraint -region bottom:[format %.3f $x]-[format %.3f [expr {$x + $slice_width}]] \
    -pin_names "m${index}_axi_*"
}
set_io_pin_constraint -region left:[format %.3f $board_y]-[format %.3f $die_height] -pin_names {cpl_*}
set_io_pin_constraint -region left:0-[format %.3f $board_y] \
  -pin_names {apb_* tlb_* pclk presetn clk rst_n scan_*}

# Reserve a third of the M7 tracks for chip routes that cross the block, as
# obstructions that both routers honour: 6.4 um of every 19.2 um
set m7 [[ord::get_db_tech] findLayer M7]
set reserved 0
for {set x 9.6} {$x + 6.4 <= $die_width} {set x [expr {$x + 19.2}]} {
  odb::dbObstruction_create $block $m7 [expr {round($x * $dbu)}] 0 \
    [expr {round(($x + 6.4) * $dbu)}] [expr {round($die_height * $dbu)}]
  incr reserved
}
puts "Floorplan: $reserved M7 reservations of 6.4 um"
