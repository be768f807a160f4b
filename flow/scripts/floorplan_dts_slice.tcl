# Staging slice floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set halo $::env(MACRO_ROWS_HALO_Y)

# Find the macros by their masters, in name order
set banks {}
set regfiles {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend banks [list [$inst getName] $inst] }
    fakeregfile_128x64 { lappend regfiles [list [$inst getName] $inst] }
  }
}
set banks [lmap item [lsort -index 0 $banks] {lindex $item 1}]
set regfiles [lmap item [lsort -index 0 $regfiles] {lindex $item 1}]
if {[llength $banks] != 4 || [llength $regfiles] != 2} {
  error "Floorplan: expected 4 banks and 2 regfiles, found [llength $banks] and [llength $regfiles]"
}

# Split the height left by the macro columns between the lane queues (north)
# and the drain buffer with the AXI master (south)
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set regfile_height [expr {[[[lindex $regfiles 0] getMaster] getHeight] / double($dbu)}]
set column_height [expr {$regfile_height + 2 * $bank_height + 2 * $halo}]
set free_height [expr {$core_top - $core_bottom - $column_height}]
if {$free_height < 20} { error "Floorplan: core is $free_height um too short for the macro columns" }
set north_strip [expr {0.6 * $free_height}]
puts "Floorplan: north strip [format %.1f $north_strip] um, south strip [format %.1f [expr {$free_height - $north_strip}]] um"

# Place each column flush with its side edge: regfile on top, then its bank pair.
# Pins are on the macros' left edge, so the west column is mirrored to face the centre.
# Rows snap to 2.16 um (row and M4 pitch) and columns to 0.432 um (site and M5 pitch).
foreach side {west east} regfile $regfiles pair [list [lrange $banks 0 1] [lrange $banks 2 3]] {
  set y [expr {$core_top - $north_strip}]
  foreach macro [list $regfile {*}$pair] {
    set width [expr {[[$macro getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$macro getMaster] getHeight] / double($dbu)}]
    set y [expr {floor(($y - $height) / 2.16) * 2.16}]
    if {$side eq "west"} {
      set x [expr {ceil($core_left / 0.432) * 0.432}]
      set orientation MY
    } else {
      set x [expr {floor(($core_right - $width) / 0.432) * 0.432}]
      set orientation R0
    }
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation
    puts "Floorplan: [$macro getName] at [format {%.3f %.3f} $x $y] $orientation"
    set y [expr {$y - $halo}]
  }
}

# Pins. The lane buses come down from the top's north strip and must avoid the
# scoreboard, which covers the west part of slice 0's north edge at the top.
set width [expr {[[$block getDieArea] dx] / double($dbu)}]
set lane_start [expr {$width * (1.0 - $::env(LANE_PIN_SHARE))}]
set_io_pin_constraint -region top:[format %.3f $lane_start]-[format %.3f $width] \
  -pin_names {lb_valid* lb_fence* lb_addr* lb_gran* lb_strb* lb_data* lb_credit*}
set_io_pin_constraint -region top:0-[format %.3f $lane_start] \
  -pin_names {clk rst_n fd_valid fd_seq* fd_error fl_done* scan_en scan_in* scan_out*}
set_io_pin_constraint -region bottom:* -pin_names {m_axi_*}

# Keep cell density low in a band under the lane pins, so that the pins' nets can
# fan out sideways on M2 and M4 before they meet the queues' logic. Horizontal
# overflow in the first global route gathered in this band.
set band 8.64
set blockage [odb::dbBlockage_create $block [expr {round($lane_start * $dbu)}] \
  [expr {round(($core_top - $band) * $dbu)}] [$core xMax] [$core yMax]]
$blockage setMaxDensity 50
puts [format "Floorplan: density limit of 50%% in the top %.2f um from x %.1f um" $band $lane_start]
