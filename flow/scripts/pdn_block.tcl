# Partition power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M4 and M5; the M5 straps are the block's pins.
# M4 runs parallel to the rails, so each M4 strap pair lies exactly on a VDD and a
# VSS rail (centres 0.27 um apart) and joins them along its length, because the
# pair blocks the M2-M5 via stacks of the rails beneath it.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M4 -width 0.12 -spacing 0.15 -pitch 10.8 -offset 2.64
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M4}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}

# Macros: their M4 supply bars join the M5 straps that cross them. The core grid
# runs up to the macro edge, since the rows stop 2.16 um short of it anyway.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} \
  -halo {0 0 0 0} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}
