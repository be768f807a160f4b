# SLVT share of the placed cells

# Usage: DATABASE=build/.../3_place.odb openroad -exit scripts/slvt_share.tcl

set limit 35.0
read_db $::env(DATABASE)

# Count standard cells by threshold voltage, leaving out taps and fill
set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "LVT %d, RVT %d, SLVT %d of %d cells" [dict get $counts L] [dict get $counts R] [dict get $counts SL] $cells]
if {$share > $limit} {
  puts [format "SLVT SHARE FAIL: %.1f%% is over %.0f%%" $share $limit]
  exit 1
}
puts [format "SLVT SHARE PASS: %.1f%% (at most %.0f%%)" $share $limit]
