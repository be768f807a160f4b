# Abstract of a partition

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ABSTRACT_FROM)
load_design $stage.odb $stage.sdc
set built [expr {[string index $stage 0] >= 4}]

# Read the extracted parasitics of a routed block
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
if {$built} { set_propagated_clock [all_clocks] }

# Time the views from the clock pin itself. A driving cell on clk would be counted
# into every arc of the model (25 ps here), and the parent has its own tree driver.
set_drive 0 [get_ports -quiet {clk pclk}]
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $view

# Drop the clock insertion arcs of a block without its tree. They would time its
# bare clock net, thousands of sinks behind the port driver, as microseconds.
# The pin arcs are relative to an ideal internal clock and stay as written. A
# block with its tree keeps them, so that the top's tree can allow for them.
if {!$built} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  set kept ""
  set start 0
  while {[regexp -indices -start $start {timing\s*\(\)\s*\{} $text group]} {
    set depth 0
    for {set end [lindex $group 1]} {$end < [string length $text]} {incr end} {
      switch -- [string index $text $end] {
        "\{" { incr depth }
        "\}" { if {[incr depth -1] == 0} break }
      }
    }
    append kept [string range $text $start [expr {[lindex $group 0] - 1}]]
    set body [string range $text [lindex $group 0] $end]
    if {![regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $body]} { append kept $body }
    set start [expr {$end + 1}]
  }
  append kept [string range $text $start end]
  set channel [open $view w]
  puts -nonewline $channel $kept
  close $channel
}

# Obstruct whole layers in a partition. The top keeps its shapes, so that the
# reserved M7 bands stay open to chip routes.
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  write_abstract_lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
} else {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
