# Partition power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5, which are also the block's supply pins.
# No M4 straps run over the rows. An M4 strap parallel to the rails blocks the
# M2-M5 via stacks of the rails under it and beside it. Over rails of the other net
# that left 144 cells of the slice unconnected on each net, and over rails of its own
# net pdngen could not repair the blocked channels (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Macros: their M4 supply bars are the M4 straps and join the M5 straps that
# cross them. The core grid runs up to the macro edge, since the rows stop 2.16 um
# short of it anyway.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} \
  -halo {0 0 0 0} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}
