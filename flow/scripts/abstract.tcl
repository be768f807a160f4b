# Abstract of a partition

source $::env(SCRIPTS_DIR)/load.tcl
# Read the stage without wire parasitics. Before the tree the model would time the
# bare clock net, thousands of sinks on one estimated wire, as microseconds of
# insertion delay. The views leave out the short wires from the port flops instead.
set stage $::env(ABSTRACT_FROM)
load_design $stage.odb $stage.sdc

# Time the views from the clock pin itself. A driving cell on clk would be counted
# into every arc of the model (25 ps here), and the top has its own tree driver.
set_drive 0 [get_ports clk]
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
