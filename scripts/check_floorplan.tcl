# Floorplan and scan targets

# Usage: LEVEL=dts_slice DATABASE=build/.../3_place.odb openroad -exit scripts/check_floorplan.tcl

set level $::env(LEVEL)
set failures 0
proc check {ok message} {
  upvar failures failures
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

# Targets of each level
set targets {
  dts_slice {
    utilization {50 54} aspect {2.3 2.7} top_layer M5 chains {0 clk 1 clk 2 clk 3 clk}
    pin_layers {M3 M5}
    pins {lb_* top m_axi_* bottom}
  }
  dts_scoreboard {
    utilization {52 56} aspect {0.45 0.55} top_layer M5 chains {0 clk 1 clk 2 clk 3 clk}
    pin_layers {M3 M4 M5}
    pins {cpl_* left rg_* right st_* right dr_* right retire_seq* right}
  }
  osmanthus_dts {
    utilization {0 100} aspect {0.59 0.66} top_layer M7 chains {20 clk 21 clk 22 clk 23 clk 24 pclk}
    pin_layers {M4 M5 M6 M7}
    pins {lane* top m*_axi_* bottom apb_* left tlb_* left cpl_* left}
  }
}
set target [dict get $targets $level]
set halo 2.16

# Read the placed database and the level's flow settings
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set settings {}
set config [open [file join [file dirname [info script]] .. flow $level.mk]]
while {[gets $config line] >= 0} {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*)$} $line -> name value]} { dict set settings $name [string trim $value] }
}
close $config
puts "Checking $level in $::env(DATABASE)"

# Outline and utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set aspect [expr {double([$core dy]) / [$core dx]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $used / $core_area}]
lassign [dict get $target utilization] low high
check [expr {$utilization >= $low && $utilization <= $high}] [format "utilization %.1f%% within %s-%s%%" $utilization $low $high]
lassign [dict get $target aspect] low high
check [expr {$aspect >= $low && $aspect <= $high}] [format "core height/width %.3f within %s-%s (%.1f x %.1f um)" $aspect $low $high [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]

# Routing layers
set top_layer [dict get $target top_layer]
check [expr {[dict get $settings MAX_ROUTING_LAYER] eq $top_layer}] "flow routes up to [dict get $settings MAX_ROUTING_LAYER], target $top_layer"

# Macros: fixed, on the placement grid, pins facing the core's centre, halo clear of cells
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  check [$inst isFixed] "macro $name is fixed"
  check [expr {[$box xMin] % 54 == 0 && [$box yMin] % 270 == 0}] "macro $name lies on the site and row grid"
  if {[string match fake* [[$inst getMaster] getName]]} {
    set pins_east [expr {[$inst getOrient] in {MY R180}}]
    set faces_centre [expr {$pins_east ? [$box xMax] <= $centre : [$box xMin] >= $centre}]
    if {$level eq "dts_slice"} {
      check $faces_centre "macro $name ([$inst getOrient]) has its pins towards the centre"
    }
  }
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  lassign [$inst getLocation] x y
  foreach macro $macros {
    set box [$macro getBBox]
    if {$x + [$master getWidth] > [$box xMin] - $halo * $dbu && $x < [$box xMax] + $halo * $dbu &&
        $y + [$master getHeight] > [$box yMin] - $halo * $dbu && $y < [$box yMax] + $halo * $dbu} {
      incr intruders
    }
  }
}
check [expr {$intruders == 0}] "no cell inside the $halo um keep-out of a macro ($intruders found)"

# Pins on their edges and layers
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set placed 0
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set placed 1
      set layer [[$box getTechLayer] getName]
      if {$layer ni [dict get $target pin_layers]} { dict lappend wrong_layer $layer $name }
      set side [expr {[$box yMax] >= [$die yMax] ? "top" : [$box yMin] <= [$die yMin] ? "bottom" : [$box xMin] <= [$die xMin] ? "left" : "right"}]
      foreach {pattern edge} [dict get $target pins] {
        if {[string match $pattern $name] && $side ne $edge} { dict lappend wrong_side $pattern $name }
      }
    }
  }
  if {!$placed} { lappend unplaced $name }
}
check [expr {![info exists unplaced]}] "every pin is placed"
check [expr {![info exists wrong_layer]}] "pins only on [dict get $target pin_layers]"
foreach {pattern edge} [dict get $target pins] {
  set count [expr {[info exists wrong_side] && [dict exists $wrong_side $pattern] ? [llength [dict get $wrong_side $pattern]] : 0}]
  check [expr {$count == 0}] "pins $pattern on the $edge edge ($count elsewhere)"
}

# Follow a clock pin back through gates and buffers to its port
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Scan chains: trace each from scan_in to scan_out through flops and buffers
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
  if {[string match DFFHQN* [[$inst getMaster] getName]] && ![string match */stage1* [string map {\\ ""} [$inst getName]]]} {
    lappend plain [$inst getName]
  }
}
check [expr {![info exists plain]}] "every flop but synchronizer first stages has a scan twin"
set visited {}
set lengths {}
foreach {bit clock} [dict get $target chains] {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set length 0
  set ended 0
  set mixed 0
  set last ""
  while {!$ended && $length <= $scan_flops} {
    set next ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$bit\]"} { set ended 1 }
    }
    if {$ended} break

    # Search the net and the buffers behind it for the next scan input. A
    # flop's output that also drives logic can reach its SI through one of
    # several repair buffers, so every buffer branch is followed.
    set branches [list $net]
    set searched {}
    set found {}
    while {[llength $branches]} {
      set branch [lindex $branches 0]
      set branches [lrange $branches 1 end]
      if {[dict exists $searched [$branch getName]]} continue
      dict set searched [$branch getName] 1
      foreach bterm [$branch getBTerms] {
        if {[$bterm getName] eq "scan_out\[$bit\]"} { set ended 1 }
      }
      foreach load [$branch getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        if {[[$load getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend branches [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$ended || [llength $found] != 1} break
    set next [lindex $found 0]
    if {[dict exists $visited [$next getName]]} break
    dict set visited [$next getName] $bit
    if {[clock_source [[$next findITerm CLK] getNet]] ne $clock} { incr mixed }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  check $ended "chain $bit runs from scan_in to scan_out ($length flops)"
  check [expr {$mixed == 0}] "chain $bit holds only $clock flops ($mixed others)"
  dict lappend lengths $clock $length
}
check [expr {[dict size $visited] == $scan_flops}] "every scan flop is in one chain ([dict size $visited] of $scan_flops)"
dict for {clock counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  check [expr {$spread <= 0.05 * [tcl::mathfunc::max {*}$counts] + 1}] "chains on $clock are balanced ($counts)"
}

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures failed"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
