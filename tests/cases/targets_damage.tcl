# Damaged copies for the target script

# Usage: DAMAGE=channel|aspect DATABASE=in.odb OUTPUT=out.odb openroad -exit tests/cases/targets_damage.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $::env(DAMAGE) {
  channel {
    # Move slice 0 west by 8 um, which widens its channel to slice 1 to about 20 um
    set slice [$block findInst u_slice0]
    lassign [$slice getLocation] x y
    $slice setPlacementStatus PLACED
    $slice setLocation [expr {$x - 8 * $dbu}] $y
    $slice setPlacementStatus FIRM
  }
  aspect {
    # Widen the die by 30%, which leaves the core and cells where they are
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + round(1.3 * [$die dx])}] [$die yMax]]
  }
}
write_db $::env(OUTPUT)
puts "Wrote $::env(OUTPUT) with damage $::env(DAMAGE)"
