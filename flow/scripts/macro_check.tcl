# Macro placement check

# The macros were placed by the floorplan script. Stop here if one has been moved
# off the placement grid, out of the core, into another macro's keep-out, or into
# an orientation that the kit does not allow, or if one is not fixed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
set faults {}

# Check each macro alone
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  puts [format "Macro: %s at %.3f %.3f %s %s" $name [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [$inst getOrient] [$inst getPlacementStatus]]
  if {![$inst isFixed]} { lappend faults "$name is not fixed" }
  if {[$inst getOrient] ni {R0 MX MY R180}} { lappend faults "$name is rotated to [$inst getOrient]" }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend faults "$name is off the site and row grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
}

# Check every pair for overlap of one macro with the other's keep-out
foreach first $macros {
  set a [$first getBBox]
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] + $halo && [$b xMin] < [$a xMax] + $halo &&
        [$a yMin] < [$b yMax] + $halo && [$b yMin] < [$a yMax] + $halo} {
      lappend faults "[$first getName] and [$second getName] are closer than the keep-out"
    }
  }
}

foreach fault $faults { puts "Macro: ILLEGAL $fault" }
if {[llength $faults]} { error "Macro: [llength $faults] illegal macro placements" }
puts "Macro: [llength $macros] macros legal"
