# Top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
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

# Put the clock port on the north edge, midway between the scoreboard's clock pin
# and slice 3's. From the west edge the trunk to slice 3 was about 430 um long,
# and the slices' clock pins arrived at 572 to 615 ps at SS (grt-6); from here
# every partition pin and the north strip's registers lie within about 260 um.
proc clock_pin_x {inst dbu} {
  set box [[$inst findITerm clk] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set clock_x [expr {([clock_pin_x $scoreboard $dbu] + [clock_pin_x [lindex $slices 3] $dbu]) / 2.0}]
set clock_x [expr {round(($clock_x - 0.012) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer M5 -location [list $clock_x $die_height] -pin_size {0.024 0.096} \
  -force_to_die_boundary
puts [format "Floorplan: clk port on the north edge at x = %.3f um" $clock_x]

# Hold the lane bus registers in a band above the middle two slices, where each
# bit's four branches to the slices balance. Placed with their lanes, lane 1's
# bus reached slice 3's pins over about 300 um through three placement buffers
# (grt-6's worst path).
# Align the band to whole rows and sites above the slices' halo, since the
# detailed placer's region check fails a cell that straddles the band's edge.
set row [lindex [$block getRows] 0]
set site_width [expr {[[$row getSite] getWidth] / double($dbu)}]
set row_height [expr {[[$row getSite] getHeight] / double($dbu)}]
set slice_top [expr {$south_strip + [[[lindex $slices 0] getMaster] getHeight] / double($dbu) + $::env(MACRO_ROWS_HALO_Y)}]
set slice_top [expr {$core_bottom + ceil(($slice_top - $core_bottom) / $row_height) * $row_height}]
set bus_top [expr {$slice_top + round($::env(LANE_BUS_BAND) / $row_height) * $row_height}]
set bus_left [expr {$core_left + round(([lindex $slice_x 1] + $slice_width / 2.0 - $core_left) / $site_width) * $site_width}]
set bus_right [expr {$core_left + round(([lindex $slice_x 2] + $slice_width / 2.0 - $core_left) / $site_width) * $site_width}]
set bus_region [odb::dbRegion_create $block lane_bus_registers]
$bus_region setRegionType INCLUSIVE
odb::dbBox_create $bus_region [expr {round($bus_left * $dbu)}] [expr {round($slice_top * $dbu)}] \
  [expr {round($bus_right * $dbu)}] [expr {round($bus_top * $dbu)}]
set bus_group [odb::dbGroup_create $bus_region lane_bus_registers]
set bus_registers 0
foreach inst [$block getInsts] {
  if {![regexp {^g_lane\\?\[[0-3]\\?\]\.u_lane_bus/lb_(addr|gran|strb|data|fence|valid)} [$inst getName]]} continue
  $bus_group addInst $inst
  incr bus_registers
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} continue
  foreach iterm [$clock getITerms] {
    set gate [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match ICG* [[$gate getMaster] getName]] && [$gate getGroup] eq "NULL"} {
      $bus_group addInst $gate
    }
  }
}
puts [format "Floorplan: %d lane bus registers held in x = %.1f to %.1f um, y = %.1f to %.1f um" $bus_registers \
  $bus_left $bus_right $slice_top $bus_top]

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
  -pin_names {apb_* tlb_* pclk presetn rst_n scan_*}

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
