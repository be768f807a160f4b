# Routing capacity under the lane pins

# Give back most of the layer adjustment in a band under the slice's north edge.
# The first global routes overflowed only there (63 edges of M3 to M5 at the
# west end of the lane pins), while the slice as a whole used 29% of its tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band [expr {round(12.96 * $dbu)}]
set region [list [expr {[$core xMin] / double($dbu)}] [expr {([$core yMax] - $band) / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
foreach layer {M2 M3 M4 M5} {
  set_global_routing_region_adjustment $region -layer $layer -adjustment 0.05
}
puts "grt_lane_edge: adjustment 0.05 on M2 to M5 in [format {%.1f %.1f %.1f %.1f} {*}$region]"
