# delay cells in front of clock pins, placed beside the first one's cell
proc add_delay {iterms master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set first [lindex $iterms 0]
  lassign [[$first getInst] getLocation] x y
  insert_buffer -load_pins [lmap iterm $iterms { sta::find_pin [$iterm getName] }] -buffer_cell $master \
    -buffer_name clock_delay -net_name clk_delay -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  return [[[$first getNet] getFirstOutput] getInst]
}

proc remove_delay {inst} {
  set output [[$inst findITerm X] getNet]
  set input [[$inst findITerm A] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Cells from the longest delay down go in front of the pins until the
# measure comes within the tolerance of the target. A cell that overshoots
# is taken out again and the next shorter one is tried.
proc balance {iterms target measure {tolerance ""}} {
  if {$tolerance eq ""} {
    set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
  }
  foreach master $::env(CLOCK_DELAY_CELLS) {
    while {[{*}$measure] < $target - $tolerance} {
      set delay [add_delay $iterms $master]
      estimate_parasitics -placement
      if {[{*}$measure] > $target + $tolerance} {
        remove_delay $delay
        estimate_parasitics -placement
        break
      }
    }
  }
}
