# Hold mend

# Hold repair stops with RSZ-0064 and leaves endpoints that one delay cell at
# the pin would mend: scan-input hops between clock branches (a chain steps
# from a flop on the register branch to one behind a clock gate, up to 95 ps
# later at FF), partition outputs into the top's flops, and top inputs into
# partition pins. Each such pin gets
# HB4 delay cells of its own, so that the other loads of its driver keep their
# timing, and only where its setup slack at SS covers them.
proc hold_mend {margin setup_reserve} {
  set delay_cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_R] 0]
  set report [file join $::env(OBJECTS_DIR) hold_mend.rpt]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set total 0
  set refused 0
  for {set round 1} {$round <= 4} {incr round} {
    report_checks -path_delay min -scenes fast -format end -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1 > $report
    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel
    set count 0
    foreach line $lines {
      if {![regexp {^\s*(\S+/\S+)\s+\(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line -> name slack]} continue
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      set setup [sta::time_sta_ui [get_property $pin slack_max]]
      if {$setup < $setup_reserve} {
        incr refused
        continue
      }
      set flop [sta::sta_to_db_inst [$pin instance]]
      lassign [[$flop findITerm [get_name [$pin port]]] getAvgXY] found x y
      incr count
      set cell_name hold_mend_[expr {$total + $count}]
      insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name $cell_name \
        -net_name ${cell_name}_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    puts "hold_mend: round $round, $count delay cells at pins under $margin ps of hold at FF"
    incr total $count
    if {$count == 0} break
    estimate_parasitics -placement
  }
  puts "hold_mend: $total delay cells, $refused pins left for lack of setup slack"
  return $total
}
