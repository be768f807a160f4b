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

# Repair setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
