# Revision B ECO on the routed slice

source $::env(SCRIPTS_DIR)/load.tcl
set started [clock seconds]
set log_prefix eco_rev_b
proc progress {message} {
  puts [format "%s: %s (%.1f min)" $::log_prefix $message [expr {([clock seconds] - $::started) / 60.0}]]
}
source [file join [file dirname [info script]] eco_rev_b_route.tcl]

# Load revision A's layout of record
set from ../$::env(ECO_FROM)
load_design $from/6_final.odb $from/6_1_fill.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read its extraction at both corners
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$from/6_0_routed.spef
}
proc timing_status {label} {
  progress [format "%s: setup %.1f ps, hold %.1f ps, %d setup and %d hold endpoints failing, %d slew, %d capacitance misses" \
    $label [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
timing_status "revision A"

# Read the revision B netlist into a database of its own
set db_b [odb::dbDatabase_create]
odb::read_db $db_b $::env(RESULTS_DIR)/1_synth.odb
set block_b [[$db_b getChip] getBlock]
progress "revision B netlist: [llength [$block_b getInsts]] cells"

# Sort masters into logic, flops, clock gates, ties and macros. Each logic
# master gets a proc that computes its output from its inputs, bit-parallel.
proc master_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  if {[$master getType] ne "CORE"} { return physical }
  if {[regexp {^(SDFH|DFF)} $name]} { return flop }
  if {[string match ICG* $name]} { return clock_gate }
  if {[string match TIEHI* $name]} { return tie_high }
  if {[string match TIELO* $name]} { return tie_low }
  if {[llength [$master getMTerms]] <= 2 && ![string match *_ASAP7_* $name]} { return physical }
  return logic
}
proc logic_proc {master} {
  set name [$master getName]
  set proc_name ::logic::$name
  if {[info procs $proc_name] ne ""} { return $proc_name }
  set inputs {}
  set output ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    } else {
      set output [$mterm getName]
    }
  }
  set function [[lindex [get_lib_pins */$name/$output] 0] function]
  regsub -all {\m([A-Z][A-Z0-9]*)\M} $function {$\1} body
  set body [string map {! ~ * & + |} $body]
  namespace eval ::logic {}
  proc $proc_name $inputs "expr {($body) & \$::signature_mask}"
  dict set ::logic_pins $name [list $inputs $output]
  regsub -all {\m([A-Z][A-Z0-9]*)\M} $function {@\1@} verilog
  dict set ::logic_verilog $name [string map {! ~ * & + |} $verilog]
  return $proc_name
}

# Give every net of a block a signature, its value under 1024 random patterns
# of the registers, macro outputs and input ports. Those sources take the same
# patterns in both revisions, so nets of equal function get equal signatures
# whatever gates and buffers build them. A net behind a clock gate's output is
# a clock and gets none.
set signature_width 1024
set signature_mask [expr {(1 << $signature_width) - 1}]
expr {srand(7)}
proc source_signature {key} {
  if {![dict exists $::source_signatures $key]} {
    set value 0
    for {set word 0} {$word < $::signature_width / 32} {incr word} {
      set value [expr {($value << 32) | int(rand() * 4294967296.0)}]
    }
    dict set ::source_signatures $key $value
  }
  return [dict get $::source_signatures $key]
}
set source_signatures {}

# Synthesis leaves a few flops with bare numbers for names, which differ
# between the revisions. Until they are paired, all such flops of one module
# share one source.
set flop_pairs {}
proc flop_key {tag name} {
  if {![regexp {^(.*/)?_[0-9]+_$} $name -> module]} { return $name }
  if {[dict exists $::flop_pairs $tag $name]} { return [dict get $::flop_pairs $tag $name] }
  return "unnamed:$module"
}

proc net_signature {tag net} {
  upvar #0 signatures_$tag memo
  set name [$net getName]
  if {[info exists memo($name)]} { return $memo($name) }
  set memo($name) 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [set memo($name) [source_signature port:[$bterm getName]]]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  set inst [$driver getInst]
  set master [$inst getMaster]
  switch [master_kind $master] {
    logic {
      set function [logic_proc $master]
      lassign [dict get $::logic_pins [$master getName]] inputs
      set values {}
      foreach pin $inputs {
        set input_net [[$inst findITerm $pin] getNet]
        set value [expr {$input_net eq "NULL" ? 0 : [net_signature $tag $input_net]}]
        if {$value eq "clock"} { return [set memo($name) clock] }
        lappend values $value
      }
      set memo($name) [$function {*}$values]
    }
    flop { set memo($name) [source_signature flop:[flop_key $tag [$inst getName]]:[[$driver getMTerm] getName]] }
    macro { set memo($name) [source_signature macro:[$inst getName]/[[$driver getMTerm] getName]] }
    clock_gate { set memo($name) clock }
    tie_high { set memo($name) $::signature_mask }
    default { set memo($name) 0 }
  }
  return $memo($name)
}

# Follow a clock net down through buffers and inverters to its flops
proc clocked_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set kind [master_kind [$inst getMaster]]
    if {$kind eq "flop"} {
      lappend flops [$inst getName]
    } elseif {$kind eq "logic"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend flops {*}[clocked_flops [$output getNet]]
        }
      }
    }
  }
  return $flops
}

# List the endpoints of a block by name: flop data pins, clock-gate enables,
# macro inputs and output ports, each with its pin. Clock gates are named after
# one of their flops, since synthesis numbers them afresh.
proc block_endpoints {tag block} {
  set endpoints {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    switch [master_kind [$inst getMaster]] {
      flop {
        dict set endpoints D:[flop_key $tag $name] [$inst findITerm D]
      }
      clock_gate {
        set flops [lsort [clocked_flops [[$inst findITerm GCLK] getNet]]]
        dict set ::gated_flops $tag $name $flops
        foreach flop $flops {
          dict set ::flop_gate $tag [flop_key $tag $flop] $name
        }
        dict set endpoints ENA:$name [$inst findITerm ENA]
      }
      macro {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
          if {[[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
          if {[[$iterm getMTerm] getName] in {clk rclk wclk}} continue
          dict set endpoints macro:$name/[[$iterm getMTerm] getName] $iterm
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} continue
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      dict set endpoints port:[$bterm getName] $bterm
    }
  }
  return $endpoints
}
# Pair the numbered flops of both revisions by the function of their data
# input, then let each pair share a source. Where the change reaches that
# function, the flop keeps its number in both revisions, since its module is
# synthesized alike.
proc numbered_flops {tag block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[master_kind [$inst getMaster]] ne "flop" || [flop_key $tag [$inst getName]] eq [$inst getName]} continue
    set signature [net_signature $tag [[$inst findITerm D] getNet]]
    dict lappend flops $signature [$inst getName]
  }
  return $flops
}
set numbered_a [numbered_flops a $block]
set numbered_b [numbered_flops b $block_b]
set unpaired_a [concat {*}[dict values $numbered_a]]
set unpaired_b {}
dict for {signature names} $numbered_b {
  if {[llength $names] != 1 || ![dict exists $numbered_a $signature] || [llength [dict get $numbered_a $signature]] != 1} {
    lappend unpaired_b {*}$names
    continue
  }
  set name_a [dict get $numbered_a $signature]
  dict set flop_pairs a $name_a $name_a
  dict set flop_pairs b $names $name_a
  set unpaired_a [lsearch -all -inline -not -exact $unpaired_a $name_a]
  progress "numbered flop $names paired with $name_a by function"
}
foreach name $unpaired_b {
  if {$name ni $unpaired_a} { error "eco_rev_b: no counterpart in revision A for the numbered flop $name" }
  dict set flop_pairs a $name $name
  dict set flop_pairs b $name $name
  set unpaired_a [lsearch -all -inline -not -exact $unpaired_a $name]
  progress "numbered flop $name paired by name"
}
array unset signatures_a
array unset signatures_b

set gated_flops {}
set flop_gate {}
set endpoints_a [block_endpoints a $block]
set endpoints_b [block_endpoints b $block_b]
progress "endpoints: [dict size $endpoints_a] in revision A, [dict size $endpoints_b] in revision B"

# Pair each revision B clock gate with the revision A gate of most of its flops.
# The endpoints are renamed into a new list, because synthesis can swap the
# numbers of two gates between the revisions.
set gate_names {}
set renamed {}
dict for {key sink} $endpoints_b {
  if {![string match ENA:* $key]} { dict set renamed $key $sink }
}
dict for {gate flops} [dict get $gated_flops b] {
  set votes {}
  foreach flop $flops {
    if {[dict exists $flop_gate a $flop]} { dict incr votes [dict get $flop_gate a $flop] }
  }
  if {![dict size $votes]} { error "eco_rev_b: clock gate $gate has no counterpart in revision A" }
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  dict set gate_names $gate $best
  if {[dict exists $renamed ENA:$best]} { error "eco_rev_b: two revision B clock gates pair with $best" }
  dict set renamed ENA:$best [dict get $endpoints_b ENA:$gate]
}
set endpoints_b $renamed


# Index revision A's nets by signature
proc index_signatures {} {
  array unset ::signatures_a
  array unset ::supports_a
  set ::proofs {}
  set ::nets_by_signature {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set signature [net_signature a $net]
    if {$signature ne "clock"} { dict lappend ::nets_by_signature $signature $net }
  }
}

# List the endpoints whose function in revision A differs from revision B's
proc sink_signature {tag sink} {
  set net [$sink getNet]
  return [expr {$net eq "NULL" ? 0 : [net_signature $tag $net]}]
}
proc differing_endpoints {} {
  set keys {}
  dict for {key sink_b} $::endpoints_b {
    if {![dict exists $::endpoints_a $key] || [sink_signature b $sink_b] ne [sink_signature a [dict get $::endpoints_a $key]]} {
      lappend keys $key
    }
  }
  return $keys
}
index_signatures
set first_differing [differing_endpoints]
progress "[dict size $nets_by_signature] functions among revision A's nets, [llength $first_differing] endpoints differ"

# Write the combinational cone of a net as Verilog, down to the registers,
# macro outputs and ports, which become inputs named by their signature keys
proc cone_input {key} {
  if {![dict exists $::proof_inputs $key]} {
    dict set ::proof_inputs $key "in[dict size $::proof_inputs]"
  }
  return [dict get $::proof_inputs $key]
}
proc cone_wire {tag net} {
  upvar #0 cone_wires_$tag wires
  set name [$net getName]
  if {[info exists wires($name)]} { return $wires($name) }
  set wire "${tag}[incr ::cone_count]"
  set wires($name) $wire
  set value [cone_value $tag $net]
  lappend ::cone_lines "  wire $wire = $value;"
  return $wire
}
proc cone_value {tag net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [cone_input port:[$bterm getName]] }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "1'b0" }
  set inst [$driver getInst]
  set master [$inst getMaster]
  switch [master_kind $master] {
    logic {
      logic_proc $master
      lassign [dict get $::logic_pins [$master getName]] inputs
      set map {}
      foreach pin $inputs {
        set input_net [[$inst findITerm $pin] getNet]
        lappend map @$pin@ [expr {$input_net eq "NULL" ? "1'b0" : [cone_wire $tag $input_net]}]
      }
      return "([string map $map [dict get $::logic_verilog [$master getName]]])"
    }
    flop { return [cone_input flop:[flop_key $tag [$inst getName]]:[[$driver getMTerm] getName]] }
    macro { return [cone_input macro:[$inst getName]/[[$driver getMTerm] getName]] }
    clock_gate { return [cone_input clock_gate:$tag:[$inst getName]] }
    tie_high { return "1'b1" }
    default { return "1'b0" }
  }
}

# Prove pairs of a revision B net and a revision A net equal for every value of
# their inputs, each pair by a miter of its two cones in Yosys. Equal
# signatures only suggest a pair. Return one 1 or 0 for each pair. Each pair
# has a file and a design of its own, because every Yosys command on one
# design of all pairs took seconds.
set proof_count 0
proc prove_pairs {pairs} {
  if {![llength $pairs]} { return {} }
  set folder $::env(OBJECTS_DIR)/eco_rev_b_proof
  file delete -force $folder
  file mkdir $folder
  set jobs [expr {min([llength $pairs], $::env(NUM_CORES))}]
  for {set job 0} {$job < $jobs} {incr job} {
    set scripts($job) [open $folder/proof_$job.ys w]
  }
  set index 0
  foreach pair $pairs {
    lassign $pair net_b net_a
    set ::proof_inputs {}
    set ::cone_count 0
    set modules {}
    foreach tag {b a} net [list $net_b $net_a] {
      array unset ::cone_wires_$tag
      set ::cone_lines {}
      set output [cone_wire $tag $net]
      lappend modules $::cone_lines $output
    }
    set ports [lmap input [dict values $::proof_inputs] { string cat "input " $input }]
    lappend ports "output out"
    set file [open $folder/$index.v w]
    foreach {lines output} $modules role {gold gate} {
      puts $file "module $role ([join $ports {, }]);"
      puts $file [join $lines "\n"]
      puts $file "  assign out = $output;"
      puts $file "endmodule"
    }
    close $file
    set script $scripts([expr {$index % $jobs}])
    puts $script "design -reset"
    puts $script "log PAIR $index"
    puts $script "read_verilog $folder/$index.v"
    puts $script "miter -equiv -flatten gold gate miter"
    puts $script "sat -prove trigger 0 miter"
    incr index
  }

  # Run the scripts side by side, one for each thread
  set command {}
  for {set job 0} {$job < $jobs} {incr job} {
    close $scripts($job)
    lappend command "yosys -q -l $folder/proof_$job.log $folder/proof_$job.ys > /dev/null &"
  }
  exec -ignorestderr sh -c "[join $command { }] wait"
  set results [lrepeat [llength $pairs] 0]
  for {set job 0} {$job < $jobs} {incr job} {
    set channel [open $folder/proof_$job.log]
    while {[gets $channel line] >= 0} {
      if {[regexp {^PAIR (\d+)} $line -> index]} continue
      if {[string match "*SAT proof finished - no model found: SUCCESS!*" $line]} { lset results $index 1 }
    }
    close $channel
  }
  incr ::proof_count [llength $pairs]
  return $results
}

# Count the ones of a signature
proc signature_ones {signature} {
  return [string length [string map {0 ""} [format %llb $signature]]]
}

# Give the registers, macro outputs and ports that a net depends on
proc net_support {tag net} {
  upvar #0 supports_$tag memo
  set name [$net getName]
  if {[info exists memo($name)]} { return $memo($name) }
  set memo($name) {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [set memo($name) [list port:[$bterm getName]]] }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return {} }
  set inst [$driver getInst]
  switch [master_kind [$inst getMaster]] {
    logic {
      set support {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend support {*}[net_support $tag [$iterm getNet]]
        }
      }
      set memo($name) [lsort -unique $support]
    }
    flop { set memo($name) [list flop:[flop_key $tag [$inst getName]]] }
    macro { set memo($name) [list macro:[$inst getName]] }
    clock_gate { set memo($name) [list clock_gate:[$inst getName]] }
  }
  return $memo($name)
}

# Pick the revision A net that serves the function of a revision B net: of
# those with its signature, the one nearest its logic, ahead of repair and hold
# buffers, with the fewest loads, that is proved equal. A net whose signature
# is almost constant is a rare event under random patterns (a wide compare
# that meets), and a net of another function can share that signature, so
# only nets with the same registers and ports behind them are tried. Up to
# eight candidates are proved in one Yosys call, and the revision B logic is
# copied when none of them holds.
set proofs {}
proc serving_net {net_b} {
  set signature [net_signature b $net_b]
  if {![dict exists $::nets_by_signature $signature]} { return "" }
  set name_b [$net_b getName]
  if {[dict exists $::proofs $name_b]} {
    set net [dict get $::proofs $name_b]
    if {$net eq "" || ![dict exists $::redriven [$net getName]]} { return $net }
  }
  set ones [signature_ones $signature]
  set rare [expr {min($ones, $::signature_width - $ones) < $::rare_limit}]
  set ranked {}
  foreach net [dict get $::nets_by_signature $signature] {
    if {[$net getSigType] eq "CLOCK" || [$net isSpecial] || [dict exists $::redriven [$net getName]]} continue
    if {$rare && [net_support a $net] ne [net_support b $net_b]} continue
    set driver [$net getFirstOutput]
    set buffered [expr {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]}]
    lappend ranked [list $net $buffered [llength [$net getITerms]]]
  }
  set ranked [lsort -integer -index 2 $ranked]
  set ranked [lsort -integer -index 1 $ranked]
  set candidates [lmap item [lrange $ranked 0 7] { lindex $item 0 }]
  set best ""
  set pairs [lmap net $candidates { list $net_b $net }]
  foreach net $candidates proved [prove_pairs $pairs] {
    if {$proved} {
      set best $net
      break
    }
  }
  if {$best eq "" && [llength $candidates]} {
    incr ::refuted
    if {$rare} { incr ::refuted_rare }
    puts "eco_rev_b: $name_b shares its signature ($ones of $::signature_width ones) with [llength $candidates] revision A nets, none of them equal ([join [lmap net $candidates { $net getName }] {, }])"
  }
  dict set ::proofs $name_b $best
  return $best
}
set rare_limit 32
set refuted 0
set refuted_rare 0

# Name a new cell or net after its revision B counterpart
proc new_name {kind name} {
  regexp {^(.*/)?([^/]*)$} $name -> scope leaf
  set base "${scope}rev_b_[string trim $leaf _]"
  set candidate $base
  set count 0
  while {[expr {$kind eq "cell" ? [$::block findInst $candidate] : [$::block findNet $candidate]}] ne "NULL"} {
    set candidate ${base}_[incr count]
  }
  return $candidate
}

# Take the fillers out, record every net and cell, and open the incremental
# route ahead of the first edit
remove_fillers
set before_nets {}
foreach net [signal_nets $block] {
  dict set before_nets [$net getName] [net_pins $net]
}
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
progress "[dict size $before_nets] signal nets and [dict size $before_cells] cells recorded"
global_route -start_incremental

# Build the function of a revision B net in revision A. A net of equal function
# serves where there is one, a buffer of revision B is passed over, and any
# other driver is copied with its inputs built in turn.
set built {}
set redriven {}
set dead_candidates {}
set added_cells {}
set new_flops {}
set scan_en [[$block findBTerm scan_en] getNet]
proc build_net {net_b} {
  set name [$net_b getName]
  if {[dict exists $::built $name]} { return [dict get $::built $name] }
  set net [serving_net $net_b]
  if {$net ne ""} { return $net }
  set driver [$net_b getFirstOutput]
  if {$driver eq "NULL"} { error "eco_rev_b: $name has no driver and no counterpart in revision A" }
  set inst_b [$driver getInst]
  set master_name [[$inst_b getMaster] getName]
  switch [master_kind [$inst_b getMaster]] {
    logic {
      if {[string match BUF* $master_name]} {
        return [build_net [[$inst_b findITerm A] getNet]]
      }
      set net [odb::dbNet_create $::block [new_name net $name]]
      dict set ::built $name $net
      copy_cell $inst_b $net
    }
    flop {
      set net [odb::dbNet_create $::block [new_name net $name]]
      dict set ::built $name $net
      new_flop $inst_b $net
    }
    default { error "eco_rev_b: $name is driven by $master_name [$inst_b getName]" }
  }
  return $net
}

# Copy a revision B logic cell, its output on the given net
proc copy_cell {inst_b output_net} {
  set master [$::db findMaster [[$inst_b getMaster] getName]]
  set inst [odb::dbInst_create $::block $master [new_name cell [$inst_b getName]]]
  lappend ::added_cells $inst
  foreach iterm_b [$inst_b getITerms] {
    set net_b [$iterm_b getNet]
    if {$net_b eq "NULL" || [$net_b getSigType] in {POWER GROUND}} continue
    set iterm [$inst findITerm [[$iterm_b getMTerm] getName]]
    if {[$iterm_b isOutputSignal]} {
      $iterm connect $output_net
    } else {
      $iterm connect [build_net $net_b]
    }
  }
  return $inst
}

# Add a new register as the scan twin of its revision B flop, under the same
# name. Its clock leaf and scan link are chosen once it is placed.
proc new_flop {inst_b output_net} {
  set name [$inst_b getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst_b getMaster] getName] -> drive vt]} {
    error "eco_rev_b: new flop $name is a [[$inst_b getMaster] getName]"
  }
  set inst [odb::dbInst_create $::block [$::db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  lappend ::added_cells $inst
  lappend ::new_flops [list $inst $inst_b]
  dict set ::endpoints_a D:$name [$inst findITerm D]
  [$inst findITerm QN] connect $output_net
  [$inst findITerm SE] connect $::scan_en
  [$inst findITerm D] connect [build_net [[$inst_b findITerm D] getNet]]
}

# Collect the revision B nets behind the differing endpoints whose function no
# revision A net has
proc changed_region {keys} {
  set region {}
  set pending {}
  foreach key $keys {
    set net [[dict get $::endpoints_b $key] getNet]
    if {$net ne "NULL"} { lappend pending $net }
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set name [$net getName]
    if {[dict exists $region $name] || [dict exists $::built $name]} continue
    if {[serving_net $net] ne ""} continue
    dict set region $name $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [master_kind [[$driver getInst] getMaster]] ne "logic"} continue
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
    }
  }
  return $region
}

# Drive named revision A nets with their revision B function, where revision B
# keeps the name. These are mostly the arbiter's outputs (hold, read_grant and
# the bank pins), and the logic behind them is the same in both revisions, so
# it keeps its cells. Each round takes the names nearest the sources.
for {set round 1} {$round <= 4} {incr round} {
  set region [changed_region [differing_endpoints]]
  set named {}
  dict for {name net_b} $region {
    if {[regexp {(^|/)(_[0-9]+_|net[0-9]+)$} $name]} continue
    set net_a [$block findNet $name]
    if {$net_a eq "NULL" || [$net_a getSigType] eq "CLOCK" || [$net_a isSpecial] || [dict exists $redriven $name]} continue
    set driver [$net_b getFirstOutput]
    if {$driver eq "NULL" || [master_kind [[$driver getInst] getMaster]] ne "logic"} continue
    dict set named $name $net_b
  }
  set upstream {}
  dict for {name net_b} $named {
    set seen {}
    set pending {}
    foreach iterm [[[$net_b getFirstOutput] getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
    }
    set behind 0
    while {[llength $pending] && !$behind} {
      set pending [lassign $pending net]
      set other [$net getName]
      if {[dict exists $seen $other] || ![dict exists $region $other]} continue
      dict set seen $other 1
      if {[dict exists $named $other]} { set behind 1 }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [master_kind [[$driver getInst] getMaster]] ne "logic"} continue
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
      }
    }
    if {!$behind} { lappend upstream $name }
  }
  if {![llength $upstream]} break
  foreach name $upstream {
    set net_b [dict get $named $name]
    set net_a [$block findNet $name]
    set old_driver [$net_a getFirstOutput]
    dict set redriven $name 1
    dict set built $name $net_a
    set proofs {}
    array unset supports_a
    if {$old_driver ne "NULL"} {
      lappend dead_candidates [[$old_driver getInst] getName]
      $old_driver disconnect
    }
    copy_cell [[$net_b getFirstOutput] getInst] $net_a
  }
  progress "round $round drives [llength $upstream] named nets anew: [lsort $upstream]"
  index_signatures
}

# Feed every endpoint that still differs from the new logic
set rewired {}
foreach key [differing_endpoints] {
  set sink_b [dict get $endpoints_b $key]
  if {![dict exists $endpoints_a $key]} {
    regexp {^D:(.*)$} $key -> name
    build_net [[[$block_b findInst $name] findITerm QN] getNet]
    continue
  }
  set sink [dict get $endpoints_a $key]
  set net [build_net [$sink_b getNet]]
  set old_net [$sink getNet]
  if {$old_net ne "NULL" && [$old_net getFirstOutput] ne "NULL"} {
    lappend dead_candidates [[[$old_net getFirstOutput] getInst] getName]
  }
  $sink disconnect
  $sink connect $net
  lappend rewired $key
}
progress "[llength $rewired] endpoints fed from the new logic, [llength $added_cells] cells added, [llength $new_flops] of them flops"
foreach key $rewired { puts "eco_rev_b:   $key" }

# Remove the cells that no longer drive anything, from the old drivers of the
# changed nets back through their inputs
set removed_cells {}
set added_names {}
foreach inst $added_cells { dict set added_names [$inst getName] 1 }
while {[llength $dead_candidates]} {
  set dead_candidates [lassign $dead_candidates name]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [dict exists $added_names $name]} continue
  if {[master_kind [$inst getMaster]] ni {logic flop tie_high tie_low}} continue
  set used 0
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs $net
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { set used 1 }
    } else {
      lappend inputs $net
    }
  }
  if {$used} continue
  lappend removed_cells [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  foreach net $outputs { odb::dbNet_destroy $net }
  foreach net $inputs {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} { lappend dead_candidates [[$driver getInst] getName] }
  }
}
progress "[llength $removed_cells] cells removed"
foreach item $removed_cells { puts "eco_rev_b:   removed [lindex $item 1] [lindex $item 0]" }

# Check every endpoint against revision B again
index_signatures
set left [differing_endpoints]
if {[llength $left]} {
  foreach key $left { puts "eco_rev_b: $key still differs" }
  error "eco_rev_b: [llength $left] endpoints still differ from revision B"
}
progress "every endpoint now has its revision B signature"

# Prove every endpoint that the patch reaches equal to revision B: those fed
# from the new logic, those that differed at the start, and those behind the
# added cells, the redriven nets among them
proc endpoint_key {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  switch [master_kind [$inst getMaster]] {
    flop { if {$pin eq "D"} { return D:[flop_key a [$inst getName]] } }
    clock_gate { if {$pin eq "ENA"} { return ENA:[$inst getName] } }
    macro { return macro:[$inst getName]/$pin }
  }
  return ""
}
set reached {}
foreach key [concat $first_differing $rewired] { dict set reached $key 1 }
set pending {}
foreach inst $added_cells {
  if {[master_kind [$inst getMaster]] ne "logic"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
  }
}
set seen {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { dict set reached port:[$bterm getName] 1 }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[master_kind [$inst getMaster]] eq "logic"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
      continue
    }
    set key [endpoint_key $iterm]
    if {$key ne ""} { dict set reached $key 1 }
  }
}
set pairs {}
set keys {}
foreach key [dict keys $reached] {
  if {![dict exists $endpoints_b $key] || ![dict exists $endpoints_a $key]} continue
  set net_b [[dict get $endpoints_b $key] getNet]
  set net_a [[dict get $endpoints_a $key] getNet]
  if {$net_b eq "NULL" || $net_a eq "NULL"} continue
  lappend pairs [list $net_b $net_a]
  lappend keys $key
}
set failed {}
foreach key $keys proved [prove_pairs $pairs] {
  if {!$proved} { lappend failed $key }
}
if {[llength $failed]} {
  foreach key $failed { puts "eco_rev_b: $key is not equal to revision B" }
  error "eco_rev_b: [llength $failed] of [llength $keys] endpoints reached by the patch differ from revision B"
}
progress "[llength $keys] endpoints reached by the patch proved equal to revision B, $proof_count proofs in all, $refuted signature matches refuted ($refuted_rare of them rare)"

foreach inst $added_cells {
  puts "eco_rev_b:   added [[$inst getMaster] getName] [$inst getName]"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place each new cell at the mean of the cells it connects to, new ones by
# their own estimate, and repeat until the estimates settle
proc connected_places {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $net eq $::scan_en} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[dict exists $::estimates [$other_inst getName]]} {
        lappend places {*}[dict get $::estimates [$other_inst getName]]
      } elseif {[$other_inst getPlacementStatus] ne "NONE"} {
        lappend places {*}[center $other_inst]
      }
    }
  }
  return $places
}
set arbiter_places {}
foreach inst [$block getInsts] {
  if {[string match u_bank_arb/* [$inst getName]] && [$inst getPlacementStatus] ne "NONE"} {
    lappend arbiter_places {*}[center $inst]
  }
}
proc mean_place {places} {
  set x 0
  set y 0
  foreach {px py} $places {
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set count [expr {[llength $places] / 2}]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}
set estimates {}
set start [mean_place $arbiter_places]
foreach inst $added_cells { dict set estimates [$inst getName] $start }
for {set iteration 0} {$iteration < 8} {incr iteration} {
  foreach inst $added_cells {
    set places [connected_places $inst]
    if {[llength $places]} { dict set estimates [$inst getName] [mean_place $places] }
  }
}
foreach inst $added_cells {
  lassign [dict get $estimates [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
progress "[llength $added_cells] new cells placed near their connections"

# Clock each new flop from an existing leaf of its own clock: the nearest
# leaf that already clocks a flop sharing the flop's revision B clock net
set clock_leaves {}
foreach item $new_flops {
  lassign $item inst inst_b
  set leaves {}
  foreach iterm [[[$inst_b findITerm CLK] getNet] getITerms] {
    set other [$block findInst [flop_key a [[$iterm getInst] getName]]]
    if {$other eq "NULL" || $other eq $inst || [master_kind [$other getMaster]] ne "flop"} continue
    set leaf [[$other findITerm CLK] getNet]
    if {$leaf ne "NULL"} { dict set leaves [$leaf getName] $leaf }
  }
  if {![dict size $leaves]} { error "eco_rev_b: no clock leaf found for [$inst getName]" }
  lassign [center $inst] flop_x flop_y
  set best ""
  foreach leaf [dict values $leaves] {
    set driver [[$leaf getFirstOutput] getInst]
    lassign [center $driver] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  [$inst findITerm CLK] connect $best
  dict lappend clock_leaves [$best getName] [$inst getName]
  progress [format "%s clocked by %s, whose buffer %s is %.1f um away" [$inst getName] [$best getName] \
    [[[$best getFirstOutput] getInst] getName] [expr {double($best_distance) / $dbu}]]
}

# Tell whether a load is the next link of a chain, directly or through buffers
proc chain_link {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
  set inst [$iterm getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return 0 }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return 1 }
  }
  foreach load [$net getITerms] {
    if {$load ne [$inst findITerm Y] && [chain_link $load]} { return 1 }
  }
  return 0
}

# Join each new flop to a scan chain right behind its nearest stitched flop,
# which then feeds the new flop and no longer its old successor
foreach item $new_flops {
  set inst [lindex $item 0]
  lassign [center $inst] flop_x flop_y
  set best ""
  foreach other [$block getInsts] {
    if {![string match SDFH* [[$other getMaster] getName]] || [[$other findITerm SI] getNet] eq "NULL"} continue
    lassign [center $other] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  set link [[$best findITerm QN] getNet]
  set own [[$inst findITerm QN] getNet]
  set successors {}
  foreach load [$link getITerms] {
    if {[$load isOutputSignal] || ![chain_link $load]} continue
    lappend successors "[[$load getInst] getName]/[[$load getMTerm] getName]"
    $load disconnect
    $load connect $own
  }
  foreach bterm [$link getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    lappend successors [$bterm getName]
    $bterm disconnect
    $bterm connect $own
  }
  [$inst findITerm SI] connect $link
  progress "[$inst getName] joins the chain after [$best getName], ahead of [join $successors {, }]"
}
timing_status "after the edits"

# Estimate the wires of the changed nets from their pins' places, and keep
# the extraction of every other net. The estimate replaces the parasitics of
# every net, so a copy of the SPEF without the changed nets is read after it.
# Timed without wires, as in the first revision B round, the repair met setup
# and the routed patch then missed it by 105 ps.
estimate_parasitics -placement
set changed_names {}
foreach net [signal_nets $block] {
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set changed_names [string map {\\ ""} $name] 1
  }
}
set spef_in [open $::env(RESULTS_DIR)/$from/6_0_routed.spef]
set spef_out [open $::env(OBJECTS_DIR)/eco_rev_b_unchanged.spef w]
set map_names {}
set skip 0
set dropped 0
while {[gets $spef_in line] >= 0} {
  if {[regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
    dict set map_names *$index [string map {\\ ""} $name]
  } elseif {[string match "*D_NET *" $line]} {
    set name [lindex $line 1]
    if {[dict exists $map_names $name]} { set name [dict get $map_names $name] }
    set skip [dict exists $changed_names [string map {\\ ""} $name]]
    incr dropped $skip
  }
  if {!$skip} { puts $spef_out $line }
  if {$skip && $line eq "*END"} { set skip 0 }
}
close $spef_in
close $spef_out
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/eco_rev_b_unchanged.spef
}
timing_status "$dropped changed nets estimated from placement"

# Repair slew, capacitance, setup and hold where the edits broke them. Pin
# swaps and gate clones are left out, so that only buffers, sizes and
# thresholds change.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
timing_status "after repair_design"
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning
timing_status "after setup repair"
repair_timing -hold -hold_margin $::env(ECO_HOLD_REPAIR_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
  -skip_pin_swap -skip_gate_cloning
timing_status "after hold repair"

# Legalize the patch and its repair, then route it
legalize $before_cells
route_changes $before_nets $before_cells
timing_status "routed, new nets without parasitics"
progress "done"
