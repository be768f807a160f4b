# Top power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 straps for the top's own cells, and the M6 to M9 mesh. The M7 straps
# sit in the unreserved part of each 19.2 um M7 period.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps every 2.7 um, twice the usual density, because the lane bus band
# and the tops of the channels draw about 20 uW per um of row
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5

# Add an M6 pair at the foot of the north strip. The regular M6 straps leave its
# first rows above the slices on M5 stubs about 7 um long, under the densest
# cells of the lane bus band.
set block [ord::get_db_block]
set slice_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dts_slice"} {
    set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
  }
}
set strip_offset [expr {($slice_top - [[$block getCoreArea] yMin]) / double([$block getDbUnitsPerMicron]) \
  + $::env(MACRO_ROWS_HALO_Y) + 0.2}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset $strip_offset -number_of_straps 1

add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.2 -pitch 19.2 -offset 18.0
# M8 and M9 carry nothing but power. Straps 1 um wide or more need 1.0 um
# between them, so 1.7 um is the widest that fits two rails in 5.4 um.
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 8.0
add_pdn_stripe -grid core -layer M9 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 8.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's default cut arrays between M6 and M7 and between M8 and M9 break the
# via spacing rules, so their cuts are spread out
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M5 straps are their supply pins, joined from M6
define_pdn_grid -name partitions -macro -cells {dts_slice dts_scoreboard} -halo {0 0 0 0} \
  -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M6}
