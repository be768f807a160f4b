# Top after global placement

# Free the micro-TLB entries that place_tlb.tcl fixed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set freed 0
set tlb_x 0.0
set tlb_y 0.0
set tlb_cells 0
foreach inst [$block getInsts] {
  if {![string match u_tlb/* [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr freed
  }
  lassign [$inst getLocation] x y
  set tlb_x [expr {$tlb_x + $x / double($dbu)}]
  set tlb_y [expr {$tlb_y + $y / double($dbu)}]
  incr tlb_cells
}
puts [format "place_top: %d TLB entries freed; the TLB's %d cells centred at %.1f, %.1f um" $freed $tlb_cells \
  [expr {$tlb_x / $tlb_cells}] [expr {$tlb_y / $tlb_cells}]]

# Stitch the scan chains by location
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
