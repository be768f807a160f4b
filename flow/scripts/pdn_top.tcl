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
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.2 -pitch 19.2 -offset 18.0
# M8 and M9 carry nothing but power, at three times the density that final-1
# had (10.8 um against 32.4 um). With each partition's current spread over its
# area, the top's drop from the partitions alone fell from 2.81% to 1.47% at the
# same bump points, and M8 and M9 had carried 1.8 of the 2.81 points
# (runs/ir-top.rst).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 8.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 8.0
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
