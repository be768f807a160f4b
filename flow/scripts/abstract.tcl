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

# The views go to ABSTRACT_DIR where it is set (the early views from the clock
# tree, which the top starts on), else beside the database. Each file is written
# aside and replaces the old one only where its content differs, so that a view
# written again unchanged leaves the top's stages that read it up to date.
set out_dir $::env(RESULTS_DIR)
if {[info exists ::env(ABSTRACT_DIR)] && $::env(ABSTRACT_DIR) ne ""} {
  set out_dir $::env(ABSTRACT_DIR)
  file mkdir $out_dir
}
proc replace_if_changed {new old} {
  if {[file exists $old]} {
    set channel [open $new]
    set new_text [read $channel]
    close $channel
    set channel [open $old]
    set old_text [read $channel]
    close $channel
    if {$new_text eq $old_text} {
      file delete $new
      puts "abstract: $old unchanged"
      return
    }
  }
  file rename -force $new $old
  puts "abstract: wrote $old"
}

set corner [lindex $::env(CORNERS) 0]
set final_view $out_dir/$::env(DESIGN_NAME)_$corner.lib
set view $final_view.new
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

# Give every data input pin a slew limit. The written view has none, and its
# setup and hold constraints are scalars taken at the slew that the block was
# closed with (its inputs driven by a BUFx2, about 20 to 40 ps), so the top's
# repair and timing saw nothing at a slow edge while the first cell behind the
# pin slowed down: at final-3, 1,133 of 3,567 partition input pins saw more than
# 200 ps at SS (up to 569 ps on slice 0's lb_data[87]), and flat timing missed
# by 198.6 ps on a lane-bus input at 356 ps, whose hold buffer (HB4xp67) takes
# about 100 ps longer there than at 20 ps. VIEW_INPUT_SLEW (ps) is the limit.
# Only the views of routed blocks carry it: the early views serve the top's
# placement, whose wires are estimates, and the top's tree stage, global-route
# repair and ECO round read the final views.
if {$stage eq "6_final" && [info exists ::env(VIEW_INPUT_SLEW)] && $::env(VIEW_INPUT_SLEW) ne ""} {
  set clock_ports [get_ports -quiet {clk pclk}]
  set clock_names [lmap port $clock_ports { get_full_name $port }]
  set channel [open $view]
  set text [read $channel]
  close $channel
  set limited 0
  set out ""
  set start 0
  while {[regexp -indices -start $start {pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*input\s*;} $text match name]} {
    set pin [string range $text [lindex $name 0] [lindex $name 1]]
    append out [string range $text $start [lindex $match 1]]
    if {$pin ni $clock_names} {
      append out "\n      max_transition : $::env(VIEW_INPUT_SLEW);"
      incr limited
    }
    set start [expr {[lindex $match 1] + 1}]
  }
  append out [string range $text $start end]
  if {$limited == 0} { error "abstract: no input pin found in $view" }
  set channel [open $view w]
  puts -nonewline $channel $out
  close $channel
  puts "abstract: $limited input pins limited to $::env(VIEW_INPUT_SLEW) ps of slew"
}

replace_if_changed $view $final_view

# Obstruct whole layers in a partition. The top keeps its shapes, so that the
# reserved M7 bands stay open to chip routes.
set final_lef $out_dir/$::env(DESIGN_NAME).lef
set lef $final_lef.new
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  write_abstract_lef $lef
} else {
  write_abstract_lef -bloat_occupied_layers $lef

  # The partition owns every routing and cut layer up to its top routing layer
  # over its whole outline. The writer's obstructions cover only the bounding
  # box of the shapes that a stage has, and the layers that it uses: the views
  # from the clock tree left strips along the slices' east edges and the
  # scoreboard's north edge open on M1 to M5, where the routed layouts have
  # metal, and the top's router used them (3 shorts in the top's LVS at final-1).
  # With the whole outline on a fixed list of layers, the LEF of every stage from
  # placement on is the same, since the pins are placed with the cells.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rect [format "RECT %.3f %.3f %.3f %.3f ;" \
    [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set obstruction "  OBS\n"
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    append obstruction "    LAYER [$layer getName] ;\n      $rect\n"
    if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} break
  }
  append obstruction "  END\n"
  set channel [open $lef]
  set text [read $channel]
  close $channel
  if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text]} {
    error "abstract: no OBS section in $lef"
  }
  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel
}
replace_if_changed $lef $final_lef
