# Static IR drop of the top with each partition's current spread over its area

# Usage: DATABASE=6_final.odb BUMPS=signoff/osmanthus_dts.bumps.toml \
#   PARTITION_MW="dts_slice 47.7 dts_scoreboard 14.5" CELL_POWER=instances.tsv \
#   OUTPUT=build/ir_spread openroad -no_init -exit scripts/ir_spread.tcl
#
# OpenROAD's solver, which the sign-off ir check runs, joins each instance's
# supply pin to the grid at one node. For a standard cell that is right. For a
# hardened partition it puts the partition's whole current into the top's grid
# at one point near its centre, where the real partition draws it through every
# via between its M5 supply straps and the top's M6 straps. This check replaces
# each partition by tiles of 2.7 x 5.4 um, each with an M5 supply pin over its
# whole area and an equal share of the partition's power, so that the current
# enters the top's grid where the partition's straps meet it. With MODEL=node
# the partitions stay as they are, and the solver's own model is read on the
# same grid and sources, for comparison.
#
# PARTITION_MW gives each partition master's power in mW, from its own
# sign-off run. CELL_POWER is the top's power/instances.tsv from its sign-off
# run (instance name, then power in W in the last column); each of the top's
# own instances gets its power. Without CELL_POWER the run fails, unless
# PARTITIONS_ONLY=1 asks for the partitions' current alone, which the output
# then says. The sources are the bump points of BUMPS, each a 0.1 um square at
# the supply's voltage. It prints the worst drop of each rail in mV and in
# percent of the supply, and writes each rail's voltages under OUTPUT.

set supply 0.7
set tile_width 2.7
set tile_height 5.4
foreach name {DATABASE BUMPS PARTITION_MW OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "ir_spread: $name is not set" }
}
set model [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : "spread"}]
if {$model ni {spread node}} { error "ir_spread: MODEL is spread or node, not $model" }
set partitions_only [expr {[info exists ::env(PARTITIONS_ONLY)] && $::env(PARTITIONS_ONLY) eq "1"}]
if {!$partitions_only && (![info exists ::env(CELL_POWER)] || ![file exists $::env(CELL_POWER)])} {
  error "ir_spread: CELL_POWER (the top's power/instances.tsv) is missing"
}
file mkdir $::env(OUTPUT)

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform's technology LEF leaves M8 and M9 without resistance. Give them
# 0.4 ohm a square, the sheet resistance that sign-off reads for M9, which is
# above the 0.336 and 0.356 ohm a square that the flow's extraction values of
# 8.4e-3 and 8.9e-3 ohm/um make of them. (set_layer_rc is not used: with no
# Liberty loaded it scales its value by 1e-9 and leaves the layers at nearly
# no resistance.) A database from the final report carries the value that the
# report's closure script set, which is replaced here.
foreach name {M8 M9} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {[$layer getResistance] > 0} {
    puts "ir_spread: $name has [$layer getResistance] ohm a square in the database, replaced by 0.4"
  }
  $layer setResistance 0.4
}

# Bump points of each rail
set channel [open $::env(BUMPS)]
set text [read $channel]
close $channel
foreach rail {VDD VSS} {
  if {![regexp "sources\\.$rail = \\\[(.*?)\\n\\\]" $text -> body]} { error "ir_spread: no sources of $rail in $::env(BUMPS)" }
  set points [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $body]
  if {[llength $points] == 0} { error "ir_spread: no points of $rail in $::env(BUMPS)" }
  set voltage [expr {$rail eq "VDD" ? $supply : 0.0}]
  set file $::env(OUTPUT)/$rail.vsrc
  set channel [open $file w]
  foreach {all layer x y} $points {
    if {$layer ne "M9"} { error "ir_spread: a $rail source on $layer, not M9" }
    puts $channel "$x,$y,0.1,$voltage"
  }
  close $channel
  puts "ir_spread: $rail fed at [expr {[llength $points] / 4}] points"
}

# Partition powers in W
set partition_power {}
foreach {master mw} $::env(PARTITION_MW) {
  dict set partition_power $master [expr {$mw / 1000.0}]
}

# The top's own instances and their power
set cell_power {}
if {!$partitions_only} {
  set channel [open $::env(CELL_POWER)]
  set header [gets $channel]
  while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] < 2} { error "ir_spread: unread line in $::env(CELL_POWER): $line" }
    set watts [lindex $fields end]
    if {![string is double -strict $watts]} { error "ir_spread: unread power in $::env(CELL_POWER): $line" }
    dict set cell_power [lindex $fields 0] $watts
  }
  close $channel
}

# Replace the partitions by tiles
set tile_lef $::env(OUTPUT)/ir_tile.lef
set channel [open $tile_lef w]
puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nMACRO ir_tile\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
puts $channel "  SIZE $tile_width BY $tile_height ;"
foreach pin {VDD VSS} use {POWER GROUND} {
  puts $channel "  PIN $pin\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
  puts $channel "        RECT 0 0 $tile_width $tile_height ;\n    END\n  END $pin"
}
puts $channel "END ir_tile\nEND LIBRARY"
close $channel
read_lef $tile_lef
set tile [[ord::get_db] findMaster ir_tile]

set powered {}
set tiles_of {}
set found {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $partition_power $master]} continue
  dict incr found $master
  set power [dict get $partition_power $master]
  if {$model eq "node"} {
    lappend powered [list [$inst getName] $power]
    continue
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set tiles {}
  for {set x $x_min} {$x + [$tile getWidth] <= $x_max} {incr x [$tile getWidth]} {
    for {set y $y_min} {$y + [$tile getHeight] <= $y_max} {incr y [$tile getHeight]} {
      set piece [odb::dbInst_create $block $tile ${name}_ir_tile_[llength $tiles]]
      $piece setLocation $x $y
      $piece setPlacementStatus FIRM
      lappend tiles [$piece getName]
    }
  }
  foreach piece $tiles { lappend powered [list $piece [expr {$power / [llength $tiles]}]] }
  puts [format "ir_spread: %s as %d tiles of %.2f uW" $name [llength $tiles] [expr {1e6 * $power / [llength $tiles]}]]
}
dict for {master power} $partition_power {
  if {![dict exists $found $master]} { error "ir_spread: no instance of $master" }
}

# The top's own cells: every placed one needs a power figure
set missing 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "ir_tile" || [dict exists $partition_power [$master getName]]} continue
  if {$partitions_only} {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { odb::dbInst_destroy $inst }
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST ENDCAP}} continue
  if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]] || [string match {TAPCELL*} [$master getName]]} continue
  # Look the cell up without the database's escapes of brackets
  set power_name [string map {\\ ""} [$inst getName]]
  if {![dict exists $cell_power $power_name]} {
    incr missing
    if {$missing <= 5} { puts "ir_spread: no power for [$inst getName] ([$master getName])" }
    continue
  }
  lappend powered [list [$inst getName] [dict get $cell_power $power_name]]
  incr cells
}
if {$missing} { error "ir_spread: $missing of the top's instances have no power in $::env(CELL_POWER)" }
global_connect
set total 0.0
foreach entry $powered {
  lassign $entry name power
  set_pdnsim_inst_power -inst $name -power $power
  set total [expr {$total + $power}]
}
puts [format "ir_spread: model %s, %.1f mW in all, %d of the top's own cells%s" $model [expr {1e3 * $total}] $cells \
  [expr {$partitions_only ? " (partitions only: the top's own cells are left out)" : ""}]]

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach rail {VDD VSS} {
  analyze_power_grid -net $rail -vsrc $::env(OUTPUT)/$rail.vsrc -voltage_file $::env(OUTPUT)/$rail.voltage.csv
  set worst 0.0
  set where ""
  set channel [open $::env(OUTPUT)/$rail.voltage.csv]
  gets $channel
  set rows 0
  while {[gets $channel line] >= 0} {
    lassign [split $line ","] inst term layer x y volts
    if {![string is double -strict $volts]} { error "ir_spread: unread line in $rail.voltage.csv: $line" }
    set drop [expr {$rail eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst at ($x, $y)"
    }
    incr rows
  }
  close $channel
  if {$rows == 0} { error "ir_spread: $rail.voltage.csv is empty" }
  puts [format "ir_spread: %s worst drop %.2f mV, %.2f%% of %.2f V, %s" $rail [expr {1e3 * $worst}] \
    [expr {100.0 * $worst / $supply}] $supply $where]
}
