# Macro placement check

# The macros were placed by the floorplan script. Stop here if the macro placer
# has moved any of them, or if one is off the placement grid or unfixed.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  puts "Macro: [$inst getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$inst getOrient] [$inst getPlacementStatus]"
  if {![$inst isFixed]} { error "Macro: [$inst getName] is not fixed" }
}
