# delay cells in front of clock pins, placed beside the first one's cell
proc add_delay {iterms master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set first [lindex $iterms 0]
  lassign [[$first getInst] getLocation] x y
  insert_buffer -load_pins [lmap iterm $iterms { sta::find_pin [$iterm getName] }] -buffer_cell $master \
    -buffer_name clock_delay -net_name clk_delay -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  return [[[$first getNet] getFirstOutput] getInst]
}

# the resizer keeps the parasitics of the nets it changes, but not of a net
# that odb reconnects, so the estimate is renewed after a removal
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
  estimate_parasitics -placement
}

# Cells from the longest delay down go in front of the pins until the
# measure comes within the tolerance of the target. A cell that overshoots
# is taken out again and the next shorter one is tried. Each cell's last
# delay is kept, so that a cell known to be too long is not tried at all.
set ::cell_delays {}
proc balance {iterms target measure {tolerance ""}} {
  if {$tolerance eq ""} {
    set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
  }
  foreach master $::env(CLOCK_DELAY_CELLS) {
    while {[set before [{*}$measure]] < $target - $tolerance} {
      if {[dict exists $::cell_delays $master] &&
          $before + [dict get $::cell_delays $master] > $target + $tolerance} {
        break
      }
      set delay [add_delay $iterms $master]
      set after [{*}$measure]
      dict set ::cell_delays $master [expr {$after - $before}]
      if {$after > $target + $tolerance} {
        remove_delay $delay
        break
      }
    }
  }
}
