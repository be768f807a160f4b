# Clock tree preparation

# Estimate clock wires as M5, the upper of the two clock layers. The platform
# default (51 ohm/um) is well above M5's 19 ohm/um and M4's 20 ohm/um.
set_wire_rc -clock -layer M5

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
