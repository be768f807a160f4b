# Scoreboard floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the two macros by their masters
set metadata ""
set descriptors ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { set metadata $inst }
    fakeram7_64x256 { set descriptors $inst }
  }
}
if {$metadata eq "" || $descriptors eq ""} { error "Floorplan: metadata or descriptor macro missing" }

# Hang both macros from the north edge. The metadata macro feeds the completion
# records, so its pins face west towards the cpl pins; the descriptor macro feeds
# the lane front-ends, so it is mirrored to face east.
foreach macro [list $metadata $descriptors] share {0.2 0.6} orientation {R0 MY} {
  set height [expr {[[$macro getMaster] getHeight] / double($dbu)}]
  set x [expr {round(($core_left + $share * $core_width) / 0.432) * 0.432}]
  set y [expr {floor(($core_top - $height) / 2.16) * 2.16}]
  place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation
  puts "Floorplan: [$macro getName] at [format {%.3f %.3f} $x $y] $orientation"
}

# Pins: completion records west, the lane front-ends east, fence done from the
# slices and descriptor writes from the APB bridge south
set_io_pin_constraint -region left:* -pin_names {cpl_*}
set_io_pin_constraint -region right:* -pin_names {rg_* st_* dr_* retire_seq*}
set_io_pin_constraint -region bottom:* -pin_names {fd_* dw_* clk rst_n scan_en scan_in* scan_out*}
