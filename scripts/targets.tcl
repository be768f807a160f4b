# Outline and clock targets of one level

set level $::env(LEVEL)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set root [file normalize [file join [file dirname [info script]] ..]]
set failures 0

proc check {ok message} {
  global failures
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

proc finish {} {
  global failures level corner
  set session [expr {$corner eq "" ? "outline" : "clock $corner"}]
  if {$failures} {
    puts "TARGETS FAIL: $level $session, $failures failed"
    exit 1
  }
  puts "TARGETS PASS: $level $session"
  exit 0
}

# Targets of each level
# Utilization passes within 3 points of its target, and an aspect (die height over
# width) within 10% of its target.
set targets {
  dts_slice      {utilization 52 aspect 2.5}
  dts_scoreboard {utilization 54 aspect 0.5}
  osmanthus_dts  {utilization {} aspect 0.625 channel 12.0}
}
set utilization_band 3.0
set aspect_band 0.10
set target [dict get $targets $level]

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
  check 0 "database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : {(DATABASE unset)}}] can be read"
  finish
}

# Read the Liberty of the corner before the database, for the clock figures
if {$corner ne ""} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set corner_tag [dict get {slow SS fast FF typical TT} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2*.lib*]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
  }
  foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
  }
  if {$level eq "osmanthus_dts"} {
    set views [expr {[info exists ::env(PARTITION_RESULTS)] ? $::env(PARTITION_RESULTS) : "$root/build/flow"}]
    foreach partition {dts_slice dts_scoreboard} {
      set variant [exec awk -v level=$partition {$1 == level {print $2}} $root/flow/layout_variants]
      set view $views/$partition/results/asap7/$partition/$variant/${partition}_$corner.lib
      if {![file exists $view]} {
        check 0 "timing view $view can be read"
        finish
      }
      read_liberty $view
    }
  }
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "Checking $level in $::env(DATABASE)"

proc microns {value} {
  global dbu
  return [expr {$value / $dbu}]
}

if {$corner eq ""} {
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # Utilization: standard cells, taps and macros over the core, fill left out
  set used 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set used [expr {$used + $area}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] }
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {100.0 * $used / $core_area}]
  set counted [format "cells, taps and macros %.0f um2 (macros %.0f) over core %.0f um2" $used $macro_area $core_area]
  set goal [dict get $target utilization]
  if {$goal eq ""} {
    puts [format "INFO utilization %.1f%%, %s (no target at this level)" $utilization $counted]
  } else {
    check [expr {abs($utilization - $goal) <= $utilization_band}] \
      [format "utilization %.1f%%, target %s%% +/- %.0f points, %s" $utilization $goal $utilization_band $counted]
  }

  # Outline aspect: die height over width
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set aspect [expr {$height / $width}]
  set goal [dict get $target aspect]
  set low [expr {$goal * (1.0 - $aspect_band)}]
  set high [expr {$goal * (1.0 + $aspect_band)}]
  check [expr {$aspect >= $low && $aspect <= $high}] \
    [format "die height/width %.3f (%.1f x %.1f um), target %s, near taken as +/-10%% (%.3f to %.3f)" \
       $aspect $width $height $goal $low $high]

  if {[dict exists $target channel]} {
    set limit [dict get $target channel]

    # Collect the partitions as boxes in microns
    set partitions {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      dict set partitions [$inst getName] [list [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]] [[$inst getMaster] getName]]
    }
    set slices [dict filter $partitions script {name box} { expr {[lindex $box 4] eq "dts_slice"} }]
    set boards [dict filter $partitions script {name box} { expr {[lindex $box 4] eq "dts_scoreboard"} }]
    if {[dict size $slices] != 4 || [dict size $boards] != 1} {
      check 0 "top holds 4 slices and 1 scoreboard ([dict size $slices] and [dict size $boards] found)"
      finish
    }
    set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
    lassign $core_box core_x0 core_y0 core_x1 core_y1

    # Define the top's own regions, which are not channels: the west column under
    # the scoreboard and west of the slice row, and the north strip above the slice
    # row and east of the scoreboard
    lassign [dict values $boards] board
    set row_west [tcl::mathfunc::min {*}[lmap {name box} $slices { lindex $box 0 }]]
    set row_north [tcl::mathfunc::max {*}[lmap {name box} $slices { lindex $box 3 }]]
    set regions [list \
      [list $core_x0 $core_y0 $row_west [lindex $board 1]] \
      [list [lindex $board 2] $row_north $core_x1 $core_y1]]

    # Measure the free distance from each side of each partition to the next
    # partition or to the core edge, piece by piece along the side
    set channels {}
    dict for {name box} $partitions {
      lassign $box x0 y0 x1 y1
      foreach side {east west north south} {
        set along [expr {$side in {east west} ? {1 3} : {0 2}}]
        set from [lindex $box [lindex $along 0]]
        set to [lindex $box [lindex $along 1]]
        set cuts [list $from $to]
        set facing {}
        dict for {other other_box} $partitions {
          if {$other eq $name} continue
          lassign $other_box u0 v0 u1 v1
          set ahead [dict get {east {$u0 >= $x1} west {$u1 <= $x0} north {$v0 >= $y1} south {$v1 <= $y0}} $side]
          if {![expr $ahead]} continue
          set lo [lindex $other_box [lindex $along 0]]
          set hi [lindex $other_box [lindex $along 1]]
          if {$hi <= $from || $lo >= $to} continue
          lappend facing $other
          lappend cuts [expr {max($lo, $from)}] [expr {min($hi, $to)}]
        }
        set cuts [lsort -real -unique $cuts]
        foreach lo [lrange $cuts 0 end-1] hi [lrange $cuts 1 end] {
          if {$hi - $lo < 0.01} continue
          set middle [expr {($lo + $hi) / 2.0}]
          set gap [dict get {east {$core_x1 - $x1} west {$x0 - $core_x0} north {$core_y1 - $y1} south {$y0 - $core_y0}} $side]
          set gap [expr $gap]
          set neighbour "core edge"
          foreach other $facing {
            set other_box [dict get $partitions $other]
            if {$middle < [lindex $other_box [lindex $along 0]] || $middle > [lindex $other_box [lindex $along 1]]} continue
            lassign $other_box u0 v0 u1 v1
            set distance [expr [dict get {east {$u0 - $x1} west {$x0 - $u1} north {$v0 - $y1} south {$y0 - $v1}} $side]]
            if {$distance < $gap} {
              set gap $distance
              set neighbour $other
            }
          }

          # Skip a gap to the core edge that lies in one of the top's regions, and
          # count a gap between two partitions once
          if {$neighbour eq "core edge"} {
            set strip [dict get {east {$x1 $lo $core_x1 $hi} west {$core_x0 $lo $x0 $hi} north {$lo $y1 $hi $core_y1} south {$lo $core_y0 $hi $y0}} $side]
            lassign [subst $strip] s0 t0 s1 t1
            set in_region 0
            foreach region $regions {
              lassign $region r0 q0 r1 q1
              set overlap [expr {max(0.0, min($s1, $r1) - max($s0, $r0)) * max(0.0, min($t1, $q1) - max($t0, $q0))}]
              if {$overlap > 0.5 * ($s1 - $s0) * ($t1 - $t0)} { set in_region 1 }
            }
            if {$in_region} continue
          } elseif {$side in {west south}} {
            continue
          }
          lappend channels [list $gap $name $side $neighbour [expr {$hi - $lo}]]
        }
      }
    }

    # Report every channel, then judge the widest
    set channels [lsort -real -decreasing -index 0 $channels]
    foreach channel $channels {
      lassign $channel gap name side neighbour length
      puts [format "INFO channel %.2f um, %s %s side to %s, over %.1f um" $gap $name $side $neighbour $length]
    }
    if {[llength $channels] == 0} {
      check 0 "channels between partitions can be measured (none found)"
    } else {
      lassign [lindex $channels 0] gap name side neighbour
      check [expr {$gap <= $limit}] \
        [format "widest channel %.2f um (%s %s side to %s) of %d, at most %.0f um" $gap $name $side $neighbour [llength $channels] $limit]
    }
  }
  finish
}

# Clock figures need extracted parasitics. ESTIMATE_PARASITICS=placement (or 1)
# takes them from the placement instead, and ESTIMATE_PARASITICS=grt from the
# global routes stored in the database, to judge a tree before detailed routing.
set estimate [expr {[info exists ::env(ESTIMATE_PARASITICS)] ? $::env(ESTIMATE_PARASITICS) : ""}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$estimate in {1 placement}} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "NOTE parasitics estimated from the placement, not a sign-off figure"
} elseif {$estimate eq "grt"} {
  if {![grt::have_routes]} {
    check 0 "global routes in $::env(DATABASE) for the clock figures"
    finish
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -global_routing
  puts "NOTE parasitics estimated from the global routes, not a sign-off figure"
} elseif {$estimate ne ""} {
  check 0 "ESTIMATE_PARASITICS is placement, 1 or grt (found $estimate)"
  finish
} elseif {$spef eq "" || ![file exists $spef]} {
  check 0 "clock figures at $corner need extracted parasitics (SPEF [expr {$spef eq {} ? {unset} : $spef}])"
  finish
} else {
  read_spef $spef
}

# Propagate the clocks of the functional mode, without derates, so that each
# arrival is the corner's own figure
read_sdc $root/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
  return $value
}

proc summary {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / $count}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $count $low $mean $high [expr {$high - $low}]]
}

# Top's tree targets at SS. The top's registers spread within the port-register
# skew that sign-off allows (5% of 888 ps), their mean lies within 30 ps of the
# partitions' registers and at 550 ps or less. A partition's registers sit at its
# clock pin plus the midpoint of its view's min and max clock-tree arcs.
proc view_insertion {reference} {
  global root views corner
  set variant [exec awk -v level=$reference {$1 == level {print $2}} $root/flow/layout_variants]
  set channel [open $views/$reference/results/asap7/$reference/$variant/${reference}_$corner.lib]
  set text [read $channel]
  close $channel
  set times {}
  foreach type {min max} {
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $type]
    if {![regexp $pattern $text -> time]} { error "targets: no $type clock-tree arc in the view of $reference" }
    lappend times $time
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

proc top_tree_targets {registers partitions} {
  lassign [summary $registers] count low mean high skew
  set inside {}
  dict for {name value} $partitions {
    set reference [get_property [get_cells $name] ref_name]
    set time [expr {$value + [view_insertion $reference]}]
    puts [format "INFO SS partition %s registers at %.1f ps (clock pin plus the view's insertion)" $name $time]
    lappend inside $time
  }
  set partition_mean [expr {[::tcl::mathop::+ {*}$inside] / double([llength $inside])}]
  check [expr {$skew <= 44.4}] [format "top's registers spread %.1f ps at SS, at most 44.4 ps" $skew]
  check [expr {abs($mean - $partition_mean) <= 30.0}] \
    [format "top's register mean %.1f ps within 30 ps of the partitions' register mean %.1f ps at SS" $mean $partition_mean]
  check [expr {$mean <= 550.0}] [format "top's register insertion %.1f ps at SS, at most 550 ps" $mean]
}

# Print the top's register arrivals in 10 ps bins
proc arrival_histogram {registers} {
  set bins {}
  foreach value $registers { dict incr bins [expr {int(floor($value / 10.0)) * 10}] }
  set widest [tcl::mathfunc::max {*}[dict values $bins]]
  foreach low [lsort -integer [dict keys $bins]] {
    set count [dict get $bins $low]
    puts [format "INFO SS arrivals %4d to %4d ps: %5d %s" $low [expr {$low + 10}] $count \
      [string repeat "#" [expr {int(ceil(50.0 * $count / $widest))}]]]
  }
}

# Clock slew at TT on every clock pin of the level, at most 60 ps
proc clock_slew_target {} {
  set worst 0.0
  set worst_pin ""
  set over 0
  set pins [all_registers -clock_pins]
  foreach cell [get_cells *] {
    if {[get_property $cell is_memory] || [get_property $cell ref_name] in {dts_slice dts_scoreboard} \
        || [string match ICG* [get_property $cell ref_name]]} {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock]} { lappend pins $pin }
      }
    }
  }
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} continue
    if {$slew > 60.0} { incr over }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  check [expr {$over == 0}] [format "clock slew at TT at most 60 ps on %d clock pins (worst %.1f ps at %s, %d over)" \
    [llength $pins] $worst $worst_pin $over]
}

# Count arrivals from the clk port, where the clock is defined with no source
# latency. Reading the port's own arrival crashed OpenSTA on a routed database.
set origin 0.0

# Gather register and macro clock pins of clk
set registers {}
set missing 0
foreach pin [all_registers -clock clk -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in {dts_slice dts_scoreboard}} continue
  set value [arrival $pin]
  if {$value eq ""} { incr missing; continue }
  lappend registers [expr {$value - $origin}]
}
set macros {}
set partitions {}
foreach cell [get_cells *] {
  set reference [get_property $cell ref_name]
  set is_partition [expr {$reference in {dts_slice dts_scoreboard}}]
  if {!$is_partition && ![get_property $cell is_memory]} continue
  foreach pin [get_pins -of_objects $cell] {
    if {![get_property $pin is_clock]} continue
    set value [arrival $pin]
    if {$value eq ""} { incr missing; continue }
    if {$is_partition} {
      dict set partitions [get_full_name $cell] [expr {$value - $origin}]
    } else {
      lappend macros [expr {$value - $origin}]
    }
  }
}
check [expr {$missing == 0 && [llength $registers] > 0}] \
  "clock reaches every register and macro clock pin at $corner ([llength $registers] registers, $missing pins without an arrival)"
if {[llength $registers] == 0} finish

# Report arrivals from the clk port
set corner_name [dict get {slow SS fast FF typical TT} $corner]
lassign [summary $registers] count low mean high skew
puts [format "INFO %s registers: insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps over %d (the plan sets no target)" \
  $corner_name $low $mean $high $skew $count]
if {[llength $macros]} {
  lassign [summary $macros] count low mean high
  puts [format "INFO %s SRAM clock pins: min %.1f mean %.1f max %.1f ps over %d pins" $corner_name $low $mean $high $count]
}
if {$level eq "osmanthus_dts"} {
  if {[dict size $partitions] != 5} {
    check 0 "clock reaches all five partition clock pins ([dict size $partitions] found)"
  } else {
    dict for {name value} $partitions {
      puts [format "INFO %s partition clock pin %s: %.1f ps" $corner_name $name $value]
    }
    lassign [summary [dict values $partitions]] count low mean high spread
    puts [format "INFO %s partition clock pins: spread %.1f ps, mean %.1f ps, %.1f ps before the mean of the top's own registers" \
      $corner_name $spread $mean [expr {[lindex [summary $registers] 2] - $mean}]]
    if {$corner eq "slow"} {
      top_tree_targets $registers $partitions
      arrival_histogram $registers
    }
  }
  if {$corner eq "typical"} { clock_slew_target }
}
finish
