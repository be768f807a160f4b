# Clock tree balance on routed estimates

# The tree builder balances its branches on placement estimates. Routed, its
# branches part again (tree5 at global route: the registers of clk between 825
# and 1,031 ps at SS, the free registers' branch about 100 ps late). This step
# reads the arrivals on global-route parasitics and moves whole branches toward
# the mean: a late branch loses the single-load buffers of its delay chain, and
# an early one gets BUFx24 stages ahead of it, top down, so that a move is made
# once, at the highest buffer whose registers are all off the same way.

proc balance_node_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc balance_node_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

# A partition's registers sit a whole internal tree behind its clock pin,
# midway between the min and max clock-tree arcs of its slow view
proc balance_view_insertion {master} {
  if {[dict exists $::balance_insertion $master]} { return [dict get $::balance_insertion $master] }
  foreach view $::env(BLOCK_SLOW_LIBS) {
    if {[file tail $view] ne "${master}_slow.lib"} continue
    set channel [open $view]
    set text [read $channel]
    close $channel
    set times {}
    foreach type {min max} {
      set pattern [format {timing_type\s*:\s*%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $type]
      regexp $pattern $text -> time
      lappend times $time
    }
    dict set ::balance_insertion $master [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
    return [dict get $::balance_insertion $master]
  }
  error "clock_balance: no slow view of $master"
}

# Collect the registers below each tree node, with their arrivals
proc balance_collect {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && ![string match fake* $master]} {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne ""} { lappend registers [expr {$arrival + [balance_view_insertion $master]}] }
      continue
    }
    if {[regexp {^(SDF|DFF)} $master]} {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne ""} { lappend registers $arrival }
      continue
    }
    if {![regexp {^(BUF|ICG)} $master]} continue
    set output [balance_node_output $inst]
    if {$output eq ""} continue
    lappend ::balance_order [list [$inst getName] [$net getName]]
    set below [balance_collect [$output getNet]]
    dict set ::balance_below [$inst getName] $below
    lappend registers {*}$below
  }
  return $registers
}

proc balance_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Put a chain of buffers ahead of one input pin
proc balance_insert {iterm count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  lassign [[$iterm getInst] getLocation] x y
  set input [$iterm getNet]
  for {set index 0} {$index < $count} {incr index} {
    incr ::balance_added
    while {[$block findInst clkbal_$::balance_added] ne "NULL"} { incr ::balance_added }
    set buffer [odb::dbInst_create $block $master clkbal_$::balance_added]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block clkbal_net_$::balance_added]
    $output setSigType CLOCK
    foreach term [$buffer getITerms] {
      if {[$term isInputSignal]} { $term connect $input }
      if {[$term isOutputSignal]} { $term connect $output }
    }
    set input $output
  }
  $iterm disconnect
  $iterm connect $input
}

# Take out a buffer whose output has one load
proc balance_bypass {inst} {
  set input [lindex [balance_node_inputs $inst] 0]
  set from [$input getNet]
  set output [balance_node_output $inst]
  set to [$output getNet]
  foreach iterm [$to getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $from
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $to
}

proc clock_balance {clock_net step band} {
  set block [ord::get_db_block]

  # Build the timing graph, which reading a pin's arrival needs
  sta::worst_slack_cmd max
  set ::balance_below {}
  set ::balance_order {}
  set ::balance_insertion {}
  if {![info exists ::balance_added]} { set ::balance_added 0 }
  set all [balance_collect [$block findNet $clock_net]]
  if {![llength $all]} {
    puts "clock_balance: no register below $clock_net"
    return
  }
  set target [balance_mean $all]
  puts [format "clock_balance: %d registers below %s, %.1f to %.1f ps, mean %.1f ps" [llength $all] $clock_net \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $target]

  # Walk the nodes top down, carrying the shift made above each
  set shift {}
  set bypassed 0
  set delayed 0
  foreach entry $::balance_order {
    lassign $entry name parent
    set below [dict get $::balance_below $name]
    if {![llength $below]} continue
    set above [expr {[dict exists $shift $parent] ? [dict get $shift $parent] : 0.0}]
    set inst [$block findInst $name]
    set output [balance_node_output $inst]
    set residual [expr {[balance_mean $below] + $above - $target}]
    set master [[$inst getMaster] getName]
    set loads [expr {[llength [[$output getNet] getITerms]] - 1}]
    if {$residual > $band && [string match BUF* $master] && $loads == 1} {
      set pin [get_pins "$name/[[$output getMTerm] getName]"]
      set input [lindex [balance_node_inputs $inst] 0]
      set delay [expr {[get_property $pin arrival_max_rise] - [get_property [get_pins "$name/[[$input getMTerm] getName]"] arrival_max_rise]}]
      set out_net [[$output getNet] getName]
      balance_bypass $inst
      incr bypassed
      dict set shift $out_net [expr {$above - $delay}]
      continue
    }
    set here $above
    if {$residual < -$band} {
      set count [expr {int(round(-$residual / $step))}]
      if {$count > 0} {
        balance_insert [lindex [balance_node_inputs $inst] 0] $count
        incr delayed $count
        set here [expr {$above + $count * $step}]
      }
    }
    dict set shift [[$output getNet] getName] $here
  }
  puts "clock_balance: $bypassed buffers taken out of delay chains, $delayed buffers added ahead of early branches"
}
