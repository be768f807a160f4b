# Clock tree preparation

# Estimate clock wires as M5, the upper of the two clock layers. The platform
# default (51 ohm/um) is well above M5's 19 ohm/um and M4's 20 ohm/um.
set_wire_rc -clock -layer M5

# Release the lane bus band once its registers are placed. The placer keeps
# every other cell out of a region, so the tree's leaf buffers and the repair's
# repeaters on the bus nets sat above the band, and each bus bit ran up out of
# the band and back down to the slices. At r8 the repair's buffers that landed
# in the band stopped detailed placement (DPL-0036). Later placements move the
# registers no further than legalization needs.
foreach region [[ord::get_db_block] getRegions] {
  set members 0
  foreach group [$region getGroups] {
    incr members [llength [$group getInsts]]
    odb::dbGroup_destroy $group
  }
  puts "cts_prepare: region [$region getName] released with $members cells"
  odb::dbRegion_destroy $region
}

# Take the SRAM clock pins off their nets. Left on, they get a macro tree of
# their own that is clocked well ahead of the registers, and hold repair then
# runs out of buffers. cts_attach.tcl hangs them on the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "cts_prepare: [llength $::sram_clock_pins] SRAM clock pins taken off their nets"

# Take the partitions' clock pins off as well. Left on, they join the clock
# gates on the macro tree, and the tree builder matched their insertion with
# 18 delay buffers ahead of the register tree while the top's registers spread
# over 165 ps at FF. cts_attach.tcl gives them a branch of their own.
set ::block_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fake* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    lappend ::block_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "cts_prepare: [llength $::block_clock_pins] partition clock pins taken off their nets"

# Clock gates split by region
#
# At the top nearly every register sits behind a clock gate (11,441 of about
# 11,900 at cts-4), and one gate's registers spread over up to 350 um. The tree
# builder then hangs up to five levels below such a gate and one or two below a
# compact one, and the routed tree (final-1) put the top's registers between
# 400 and 1,016 ps at SS. Here each gate whose registers spread wider than
# CTS_GATE_SPLIT allows (at most that many registers within that span, width
# plus height in um) gets a copy per region, with the same enable, test enable
# and clock, placed at the middle of its registers. Each copy then drives one
# compact group, and the tree builder balances the copies as sinks of one tree.
proc gate_regions {points max_sinks max_span} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $max_sinks && $width + $height <= $max_span} {
    return [list $points]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [gate_regions [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
                 [gate_regions [lrange $sorted $half end] $max_sinks $max_span]]
}

if {[info exists ::env(CTS_GATE_SPLIT)] && $::env(CTS_GATE_SPLIT) ne ""} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $::env(CTS_GATE_SPLIT) max_sinks max_span
  set max_span_dbu [expr {$max_span * $dbu}]
  set gates 0
  set copies 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set gated [$output getNet]
    set points {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [[$iterm getInst] getLocation] x y }
      lappend points [list $iterm $x $y]
    }
    if {![llength $points]} continue
    set regions [gate_regions $points $max_sinks $max_span_dbu]
    if {[llength $regions] < 2} {
      # Move an unsplit gate to the middle of its registers
      set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 2 }]] / double([llength $points]))}]
      $inst setLocation $x $y
      continue
    }
    incr gates
    set number 0
    foreach region $regions {
      set x [expr {round([tcl::mathop::+ {*}[lmap point $region { lindex $point 1 }]] / double([llength $region]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $region { lindex $point 2 }]] / double([llength $region]))}]
      if {$number == 0} {
        # The gate itself keeps the first region
        $inst setLocation $x $y
      } else {
        set copy [odb::dbInst_create $block $master "[$inst getName]_region$number"]
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_region$number"]
        $net setSigType CLOCK
        [$copy findITerm [[$output getMTerm] getName]] connect $net
        foreach point $region {
          set sink [lindex $point 0]
          $sink disconnect
          $sink connect $net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr copies
      }
      incr number
    }
  }
  puts "cts_prepare: $gates clock gates split into regions of at most $max_sinks registers within $max_span um, $copies copies added"

  # Buffer the enables, which now reach several copies, and legalize the copies
  set_dont_use $::env(DONT_USE_CELLS)
  estimate_parasitics -placement
  repair_design
  detailed_placement
}
