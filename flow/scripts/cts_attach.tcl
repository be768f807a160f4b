# SRAM clocks on the register tree

set block [ord::get_db_block]

# Find the nets below a tree root that drive register clock pins
proc clock_leaf_nets {net} {
  set leaves {}
  set drives_register 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUFx* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[clock_leaf_nets [$output getNet]]
        }
      }
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      set drives_register 1
    }
  }
  if {$drives_register} { lappend leaves $net }
  return $leaves
}

# Find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Split the tree's wide branches
#
# The tree builder's last H-tree level drove 7 to 9 leaf buffers over boxes of
# up to 129 by 29 and 95 by 89 um, which reached their leaves at 111 to 234 ps
# of slew on global routes (grt-11), and the late registers of the port-skew
# check hang below them. Each internal tree net with at least CTS_SPLIT_SINKS
# loads, all of them buffers, over more than CTS_SPLIT_SPAN um (width plus
# height) gets a second driver, a copy of its own, fed from the same parent
# net; the loads are halved along the box's longer side, and each driver moves
# halfway towards the middle of its half. One pass, so that the levels stay as
# built. Two variants were tried on the same placement and judged at the first
# global route: a second pass on the halves with the cut at the widest gap
# between loads moved one driver 53 um west, its parent net then reached its
# loads at 177 ps, and the top's registers spread over 131.1 ps against 72.2
# ps with this one (trials treeE and treeC).
proc split_branch {net min_sinks max_span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver ""
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    if {![regexp $::split_loads [[[$iterm getInst] getMaster] getName]]} { return {} }
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  if {$driver eq "" || [llength $points] < $min_sinks || [llength [$net getBTerms]]} { return {} }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} { return {} }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $max_span * $dbu} { return {} }
  set parent ""
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set parent [$input getNet] }
  }
  if {$parent eq ""} { return {} }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  lassign [$inst getLocation] origin_x origin_y
  set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split[expr {$::split_count ? $::split_count : ""}]]
  set copy_net [odb::dbNet_create $block [$net getName]_split[expr {$::split_count ? $::split_count : ""}]]
  if {$::split_passes > 1} { incr ::split_count }
  $copy_net setSigType CLOCK
  foreach term [$copy getITerms] {
    if {[$term isInputSignal]} { $term connect $parent }
    if {[$term isOutputSignal]} { $term connect $copy_net }
  }
  foreach {buffer part} [list $inst [lrange $sorted 0 [expr {$half - 1}]] $copy [lrange $sorted $half end]] {
    set mid_x [expr {[tcl::mathop::+ {*}[lmap point $part { lindex $point 1 }]] / double([llength $part])}]
    set mid_y [expr {[tcl::mathop::+ {*}[lmap point $part { lindex $point 2 }]] / double([llength $part])}]
    $buffer setLocation [expr {round(($origin_x + $mid_x) / 2)}] [expr {round(($origin_y + $mid_y) / 2)}]
    $buffer setPlacementStatus PLACED
    if {$buffer eq $copy} {
      foreach point $part {
        set sink [lindex $point 0]
        $sink disconnect
        $sink connect $copy_net
      }
    }
  }
  puts [format "cts_attach: %s split, %d loads over %.1f by %.1f um" [$net getName] [llength $points] \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
  return [list $net $copy_net]
}

if {[info exists ::env(CTS_SPLIT_SPAN)] && $::env(CTS_SPLIT_SPAN) ne ""} {
  set wide {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend wide $net }
  }
  # CTS_SPLIT_PASSES above 1 splits the halves again where they are still
  # wide, and counts the builder's dummy loads (inverters) among the loads
  set ::split_passes [expr {[info exists ::env(CTS_SPLIT_PASSES)] && $::env(CTS_SPLIT_PASSES) ne "" ? $::env(CTS_SPLIT_PASSES) : 1}]
  set ::split_loads [expr {$::split_passes > 1 ? {^(BUF|INV|CKINV)} : {^BUF}}]
  set ::split_count 0
  set split 0
  for {set pass 1} {$pass <= $::split_passes} {incr pass} {
    set halves {}
    foreach net $wide {
      set pair [split_branch $net $::env(CTS_SPLIT_SINKS) $::env(CTS_SPLIT_SPAN)]
      if {[llength $pair]} {
        incr split
        lappend halves {*}$pair
      }
    }
    set wide $halves
  }
  puts "cts_attach: $split wide tree nets split"
}

# Hang each SRAM clock pin on the register tree next to its nearest leaf
# buffer. A leaf more than 20 um away gets a sibling buffer at the macro pin
# instead, because a long leaf wire made the regfile clock 85 ps late at FF
# and left its write data short of hold.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {20 * $dbu}]
set sibling 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [clock_leaf_nets [$block findNet $root_name]] {
    lassign [[net_driver $leaf] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "cts_attach: no register leaf under $root_name, $inst_name/$pin_name goes back on the root"
    $iterm connect [$block findNet $root_name]
    continue
  }
  if {$best_distance <= $reach} {
    $iterm connect $best
    puts [format "cts_attach: %s/%s on leaf %s, %.1f um from its driver" $inst_name $pin_name \
      [$best getName] [expr {double($best_distance) / $dbu}]]
    continue
  }

  # Add a sibling buffer of the leaf driver, fed from the same parent net
  set leaf_buffer [[net_driver $best] getInst]
  set parent ""
  foreach input [$leaf_buffer getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set parent [$input getNet] }
  }
  incr sibling
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$sibling]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$sibling]
  $net setSigType CLOCK
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} { $term connect $parent }
    if {[$term isOutputSignal]} { $term connect $net }
  }
  $iterm connect $net
  puts [format "cts_attach: %s/%s on clkbuf_sram_%d beside it, from %s (nearest leaf %.1f um)" \
    $inst_name $pin_name $sibling [$parent getName] [expr {double($best_distance) / $dbu}]]
}

# Partition clock branch
#
# The partitions' registers sit a whole internal tree behind their clock pins,
# so each pin gets a branch of its own from the clock port, and delay buffers
# then line up, at SS, the partitions' mean insertion with the mean clock
# arrival at the top's registers. The insertion comes from each partition's
# timing view, midway between its min and max clock-tree arcs.
proc view_insertion {master corner} {
  foreach view $::env(BLOCK_[string toupper $corner]_LIBS) {
    if {[file tail $view] ne "${master}_$corner.lib"} continue
    set channel [open $view]
    set text [read $channel]
    close $channel
    set times {}
    foreach type {min max} {
      set pattern [format {timing_type\s*:\s*%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $type]
      regexp $pattern $text -> time
      lappend times $time
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
  }
  error "cts_attach: no $corner view of $master"
}

proc pin_arrival {pin corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  return [sta::time_sta_ui [dict get $found clk $corner]]
}

# Put a chain of delay buffers ahead of some loads of a net
proc delay_chain {net loads count name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  set input $net
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net_$index]
    $output setSigType CLOCK
    foreach term [$buffer getITerms] {
      if {[$term isInputSignal]} { $term connect $input }
      if {[$term isOutputSignal]} { $term connect $output }
    }
    set input $output
  }
  foreach load $loads { $load connect $input }
}

if {[llength $::block_clock_pins]} {
  source /opt/signoff/sdc.tcl
  set root [$block findNet [lindex $::block_clock_pins 0 2]]
  set port [lindex [$root getBTerms] 0]
  set port_box [$port getBBox]
  set core [$block getCoreArea]
  set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set root_y [expr {min([$port_box yMin], [$core yMax] - 2 * $dbu)}]
  set spacing [expr {$::env(CTS_TRUNK_SPACING) * $dbu}]

  # Add one trunk buffer at a point, driven from a net
  proc trunk_buffer {from x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] clkbuf_blocks_$::trunk_stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clk_blocks_$::trunk_stage]
    $net setSigType CLOCK
    foreach term [$buffer getITerms] {
      if {[$term isInputSignal]} { $term connect $from }
      if {[$term isOutputSignal]} { $term connect $net }
    }
    incr ::trunk_stage
    return [list $buffer $net]
  }

  # Collect the partition clock pins
  set pins {}
  set pin_y 0
  foreach entry $::block_clock_pins {
    lassign $entry inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $x $iterm]
    incr pin_y $y
  }
  set junction_y [expr {$pin_y / [llength $pins]}]

  # Run a buffered trunk from the port straight down to the row of partition
  # pins, then east and west along it, with a buffer every CTS_TRUNK_SPACING um at most and
  # one above each pin. A pin within 40 um of the trunk's last buffer hangs on
  # that buffer's net, behind a buffer of its own like every pin. Hung on the
  # trunk itself, each pin's load left the trunk when its delay chain went in,
  # and slice 3's registers moved from 586.7 to 543.7 ps between the rounds
  # (cts-9). The partitions' branches leave the trunk at the foot of
  # the drop, so their pins see only the trunk's delay and the registers' tree
  # is not on their path.
  set ::trunk_stage 0
  lassign [trunk_buffer $root $root_x $root_y] branch_buffer junction_net
  set drop [expr {$root_y - $junction_y}]
  set count [expr {int(ceil(double($drop) / $spacing))}]
  set drop_input $root
  for {set index 1} {$index <= $count} {incr index} {
    set drop_input $junction_net
    lassign [trunk_buffer $junction_net $root_x [expr {$root_y - $drop * $index / $count}]] buffer junction_net
  }

  # Hang the register tree on the drop as well, so that the registers and the
  # partitions share the port's buffer and the drop, and the 5% derate falls
  # only on the parts after it. The tree gets a buffer of its own beside the
  # drop's last one. On the junction's net it loaded the east and west trunks,
  # whose first stage saw 177 ps of slew at grt-7q.
  lassign [trunk_buffer $drop_input $root_x [expr {$root_y - $drop}]] register_buffer drop_net
  set register_loads {}
  foreach term [$root getITerms] {
    if {[$term isInputSignal] && [$term getInst] ni [list $branch_buffer $register_buffer]} { lappend register_loads $term }
  }
  foreach term $register_loads {
    $term disconnect
    $term connect $drop_net
  }
  set east [lsort -integer -index 0 [lmap pin $pins { if {[lindex $pin 0] >= $root_x} { set pin } else continue }]]
  set west [lsort -integer -decreasing -index 0 [lmap pin $pins { if {[lindex $pin 0] < $root_x} { set pin } else continue }]]
  foreach side [list $east $west] {
    set trunk_x $root_x
    set trunk_net $junction_net
    foreach pin $side {
      lassign $pin x iterm
      set span [expr {$x - $trunk_x}]
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {abs($span) < 40 * $dbu} {
        lassign [trunk_buffer $trunk_net $pin_x $pin_y] pin_buffer pin_net
        $iterm connect $pin_net
        continue
      }
      set count [expr {int(ceil(double(abs($span)) / $spacing))}]
      for {set index 1} {$index <= $count} {incr index} {
        lassign [trunk_buffer $trunk_net [expr {$trunk_x + $span * $index / $count}] $junction_y] buffer trunk_net
      }
      set trunk_x $x
      lassign [trunk_buffer $trunk_net $pin_x $pin_y] pin_buffer pin_net
      $iterm connect $pin_net
    }
  }
  set stage $::trunk_stage
  puts "cts_attach: partition clock trunk of $stage buffers"
  set_propagated_clock [all_clocks]

  # Legalize the trunk before the first line-up round
  detailed_placement
  estimate_parasitics -placement

  # Line up the partitions and the registers at SS, by whole buffers
  set step 25.0
  for {set round 1} {$round <= 2} {incr round} {
    set registers [mean_clock_arrival clk slow]
    set target $registers
    set internal {}
    foreach entry $::block_clock_pins {
      lassign $entry inst_name pin_name
      set master [[[$block findInst $inst_name] getMaster] getName]
      set time [expr {[pin_arrival $inst_name/$pin_name slow] + [view_insertion $master slow]}]
      dict set internal $inst_name $time
      set target [expr {max($target, $time)}]
      puts [format "cts_attach: round %d, %s registers at %.1f ps at SS" $round $inst_name $time]
    }
    puts [format "cts_attach: round %d, top registers at %.1f ps at SS, target %.1f ps" $round $registers $target]
    set count [expr {round(($target - $registers) / $step)}]
    if {$count > 0} {
      delay_chain [[lindex $register_loads 0] getNet] $register_loads $count clkbuf_registers_delay_$round \
        $root_x $junction_y
      puts "cts_attach: round $round, $count delay buffers ahead of the register tree"
    }
    # Never past the target, which the latest partition sets
    dict for {inst_name time} $internal {
      set count [expr {int(floor(($target - $time) / $step))}]
      if {$count <= 0} continue
      set iterm [[$block findInst $inst_name] findITerm clk]
      lassign [$iterm getAvgXY] found x y
      delay_chain [$iterm getNet] [list $iterm] $count clkbuf_${inst_name}_delay_$round $x $y
      puts "cts_attach: round $round, $count delay buffers ahead of $inst_name"
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

# Stop here in a trial of the tree alone, which is judged by its arrivals
if {[info exists ::env(CTS_TRIAL)] && $::env(CTS_TRIAL)} {
  detailed_placement
  return
}

# Take the tree's double-spacing rule off the clock port's own net. The pins
# placed beside the clock pin are one track away and cannot meet it.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    puts "cts_attach: no spacing rule on port net [$net getName]"
  }
}

# Legalize the new buffers before timing
detailed_placement

# Read the constraints again, so that port budgets count from the registers'
# mean clock arrival, which exists only now
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Time scan_en from the mean arrival too. Its flow delay of 0 against the ideal
# edge would ask for the whole insertion delay as hold on every SE pin, while
# the shift mode counts its minimum from the mean arrival.
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]

# Free the HB delay cells for hold repair. Every input port has a minimum delay
# of 0 at the mean arrival and needs about 50 ps at FF with 5% OCV, which took
# over 3,500 plain buffers (RSZ-0060) in the scoreboard.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# Repair slew and capacitance again where the level asks for it, with the
# flow's margins, then setup and hold at both corners
estimate_parasitics -placement
if {[info exists ::env(CTS_REPAIR_DESIGN)] && $::env(CTS_REPAIR_DESIGN)} {
  # The flow's repair, and with CTS_MAX_WIRE_LENGTH (um) a repeater at most
  # that far apart on every signal net
  set repair_args {-verbose}
  foreach {name flag} {SLEW_MARGIN -slew_margin CAP_MARGIN -cap_margin CTS_MAX_WIRE_LENGTH -max_wire_length} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { lappend repair_args $flag $::env($name) }
  }
  repair_design {*}$repair_args
  detailed_placement
  estimate_parasitics -placement
}
repair_timing_helper

# Mend the hold misses that repair leaves, with the flow's hold margin and
# 120 ps of setup slack kept for the delay cells and routing
source $::env(FLOW_SCRIPTS)/hold_mend.tcl
hold_mend $::env(HOLD_SLACK_MARGIN) 120
detailed_placement
