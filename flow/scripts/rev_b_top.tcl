# Revision B top database

read_db $::env(TOP_DATABASE)
set block [ord::get_db_block]
puts "rev_b_top: read $::env(TOP_DATABASE)"

# Read revision B's slice abstract. OpenROAD names a LEF library after its file
# and refuses a second library of the name dts_slice, so a copy is read under
# the name dts_slice_rev_b.
set lef [file join [file dirname $::env(OUTPUT)] dts_slice_rev_b.lef]
file copy -force $::env(SLICE_LEF) $lef
read_lef -library $lef
set library [[ord::get_db] findLib dts_slice_rev_b]
if {$library eq "NULL"} { error "rev_b_top: $lef gave no library" }
set master [$library findMaster dts_slice]
if {$master eq "NULL"} { error "rev_b_top: no dts_slice in $::env(SLICE_LEF)" }

# Put every slice instance on it
set count 0
foreach inst [$block getInsts] {
  set old [$inst getMaster]
  if {[$old getName] ne "dts_slice" || $old eq $master} continue
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "rev_b_top: revision B's slice is [$master getWidth] x [$master getHeight], revision A's [$old getWidth] x [$old getHeight]"
  }
  if {![$inst swapMaster $master]} {
    error "rev_b_top: [$inst getName] does not take revision B's abstract"
  }
  incr count
}
puts "rev_b_top: $count slice instances on revision B's abstract"
if {$count != 4} { error "rev_b_top: 4 slice instances expected, found $count" }

write_db $::env(OUTPUT)
puts "rev_b_top: wrote $::env(OUTPUT)"
