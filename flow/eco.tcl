source [file join [file dirname [info script]] load.tcl]
read_db $::env(BUILD_DIR)/route/$::env(DESIGN_NAME).odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]

# a fixed thread count keeps the router's results repeatable
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set report_dir $::env(BUILD_DIR)/eco
file mkdir $report_dir

# Extraction rewrites the routed wires into segments that the router
# rejects (DRT-1010), so the routed database is extracted in a session of
# its own ahead of this one, and the result here only after it is written.
# Both use the PDK's maximum RC rules and the cut resistances that sign-off
# reads at the slow corner, because the platform's rules put the slow
# corner's setup slack 0.22 ns above sign-off's on the routed database of
# commit 1a5cd65.
proc extract {label} {
  foreach {via ohms} $::env(CUT_RESISTANCE) {
    [[ord::get_db_tech] findLayer $via] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(SLOW_EXTRACT_RULES)
  write_spef $::env(BUILD_DIR)/eco/$label.spef
  read_spef $::env(BUILD_DIR)/eco/$label.spef
}

proc tally {markers} {
  dict create \
    setup_slack [sta::format_time [sta::worst_slack_cmd max] 3] \
    setup_endpoints [sta::endpoint_violation_count max] \
    hold_slack [sta::format_time [sta::worst_slack_cmd min] 3] \
    hold_endpoints [sta::endpoint_violation_count min] \
    slew_pins [sta::max_slew_violation_count] \
    capacitance_pins [sta::max_capacitance_violation_count] \
    antenna_nets [check_antennas] \
    router_markers $markers
}

proc marker_nets {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set nets {}
  foreach {line name} [regexp -all -inline {net:(\S+)} $text] {
    dict set nets $name 1
  }
  return [list [regexp -all {violation type:} $text] [dict keys $nets]]
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc hold_cells {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

proc release_cells {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

proc add_nets {touched_name inst} {
  upvar $touched_name touched
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# before
read_spef $::env(BUILD_DIR)/eco/route.spef
lassign [marker_nets $::env(BUILD_DIR)/route/drc.rpt] route_markers marker_nets
set before [tally $route_markers]
puts "eco before: $before"

# The report and the result. A repaired database goes on if it is no worse
# than the routed one in any count and has fewer router markers. Otherwise
# the routed database goes on to the finishing stage unchanged, and sign-off
# judges it, while the report and the log give the verdict.
proc hand_on {before after lines failures} {
  set report_dir $::env(BUILD_DIR)/eco
  set channel [open $report_dir/eco.rpt w]
  puts $channel [format "%-18s %10s %10s" kind before after]
  dict for {kind value} $before {
    set now -
    if {$after ne {}} {
      set now [dict get $after $kind]
    }
    puts $channel [format "%-18s %10s %10s" $kind $value $now]
  }
  foreach line $lines {
    puts $channel $line
  }
  if {$failures eq {} && [dict get $after router_markers] > 0} {
    puts $channel "result: kept with [dict get $after router_markers] router markers, fewer than the routed database's [dict get $before router_markers]"
    file rename -force $report_dir/unchecked.odb $report_dir/$::env(DESIGN_NAME).odb
  } elseif {$failures eq {}} {
    puts $channel "result: converged"
    file rename -force $report_dir/unchecked.odb $report_dir/$::env(DESIGN_NAME).odb
  } else {
    puts $channel "result: not converged, [join $failures {, }]; the routed database goes on unchanged"
    puts "eco: not converged, [join $failures {, }]; the routed database goes on unchanged"
    file copy -force $::env(BUILD_DIR)/route/$::env(DESIGN_NAME).odb $report_dir/$::env(DESIGN_NAME).odb
  }
  close $channel
}

# nothing to repair
set clean 1
dict for {kind value} $before {
  if {![string is integer -strict $value] && ![string is double -strict $value]} {
    error "eco: $kind reads $value"
  }
  if {[regexp {_slack$} $kind]} continue
  if {$value != 0} {
    set clean 0
  }
}
if {$clean} {
  set channel [open $report_dir/eco.rpt w]
  puts $channel [format "%-18s %10s %10s" kind before after]
  dict for {kind value} $before {
    puts $channel [format "%-18s %10s %10s" $kind $value -]
  }
  puts $channel "result: nothing to repair; the routed database goes on unchanged"
  close $channel
  puts "eco: nothing to repair"
  file copy -force $::env(BUILD_DIR)/route/$::env(DESIGN_NAME).odb $report_dir/$::env(DESIGN_NAME).odb
  exit 0
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

# repairs on the extracted wires
# Each repair runs only for a kind that the routed database fails. On the
# routed database of commit f0fc96b, with six slew pins on two nets and one
# router marker, repair_design at its margin inserted four buffers; after
# the route two of its wire buffers drove 0.17 and 0.19 pF at 3.2 and 3.4 ns
# and ten hold endpoints failed (record "ECO stage on the routed database").
# With the extraction loaded, repair_design reads wire load models instead
# (EST-0027), and on the routed database of commit bd1ec98 it found one of
# the 20 slew pins. Failing nets are therefore repaired here on the
# extracted wires: the driver takes the smallest larger drive of its family
# that brings every pin of the net within the margin, and a net that no
# drive mends gets a buffer halfway to its far loads, which then drives
# them.
proc pin_slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

proc violating_nets {check} {
  tee -quiet -variable text [list report_check_types $check -violators]
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+) \(VIOLATED\)} $line -> name limit]} continue
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    if {$pin eq {}} {
      error "eco: the timer reports pin $name, which it cannot find"
    }
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {![dict exists $nets $name] || [lindex [dict get $nets $name] 0] > $limit} {
      dict set nets $name [list $limit $net]
    }
  }
  return $nets
}

proc worst_slew {net} {
  set worst 0
  foreach pin [get_pins -of_objects $net] {
    set worst [expr {max($worst, [pin_slew $pin])}]
  }
  return $worst
}

proc larger_drives {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> family drive]} {
    return {}
  }
  set drives {}
  foreach cell [get_lib_cells */${family}*] {
    set name [get_name $cell]
    set size [string range $name [string length $family] end]
    if {![string is integer -strict $size] || $size <= $drive} continue
    set usable 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set usable 0
      }
    }
    if {$usable} {
      dict set drives $size $name
    }
  }
  return [lmap size [lsort -integer [dict keys $drives]] { dict get $drives $size }]
}

proc buffer_far_loads {net buffer} {
  set block [ord::get_db_block]
  set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] - x_driver y_driver
  set loads {}
  set far 0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    set distance [expr {abs($x - $x_driver) + abs($y - $y_driver)}]
    lappend loads [list $pin $x $y $distance]
    set far [expr {max($far, $distance)}]
  }
  set far_loads {}
  set x_sum 0
  set y_sum 0
  foreach load $loads {
    lassign $load pin x y distance
    if {$distance >= $far / 2} {
      lappend far_loads $pin
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
  }
  set units [$block getDbUnitsPerMicron]
  set x_buffer [expr {($x_driver + $x_sum / [llength $far_loads]) / 2.0 / $units}]
  set y_buffer [expr {($y_driver + $y_sum / [llength $far_loads]) / 2.0 / $units}]
  # the resizer crashes while it names the buffer itself, so the names are given
  set index 1
  while {[$block findInst eco_buffer$index] ne "NULL" || [$block findNet eco_net$index] ne "NULL"} {
    incr index
  }
  insert_buffer -net $net -load_pins $far_loads -buffer_cell $buffer -location [list $x_buffer $y_buffer] \
    -buffer_name eco_buffer$index -net_name eco_net$index
  puts [format "eco: %s gets a %s at (%.1f, %.1f) um for %d of %d loads" [get_full_name $net] $buffer \
    $x_buffer $y_buffer [llength $far_loads] [llength $loads]]
}

proc repair_wires {margin buffer} {
  set slew_nets [violating_nets -max_slew]
  set capacitance_nets [violating_nets -max_capacitance]
  set nets [dict merge $capacitance_nets $slew_nets]
  set resized 0
  set buffered 0
  dict for {name entry} $nets {
    set net [lindex $entry 1]
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    if {$driver eq {} || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      puts "eco: $name has no driving cell or carries a clock, left as routed"
      continue
    }
    set target {}
    if {[dict exists $slew_nets $name]} {
      set target [expr {[lindex [dict get $slew_nets $name] 0] * (1 - $margin / 100.0)}]
    }
    set capacitance_misses [sta::max_capacitance_violation_count]
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    set fixed 0
    foreach candidate [larger_drives $master] {
      replace_cell $inst $candidate
      if {($target eq {} || [worst_slew $net] <= $target) &&
          (![dict exists $capacitance_nets $name] || [sta::max_capacitance_violation_count] < $capacitance_misses)} {
        puts [format "eco: %s driver %s from %s to %s, worst slew %.3f ns" $name [get_full_name $inst] \
          $master $candidate [worst_slew $net]]
        set fixed 1
        incr resized
        break
      }
    }
    if {!$fixed} {
      replace_cell $inst $master
      buffer_far_loads $net $buffer
      incr buffered
    }
  }
  puts "eco: [dict size $nets] failing nets, $resized drivers resized, $buffered buffers inserted"
}

global_route -start_incremental
if {[dict get $before slew_pins] > 0 || [dict get $before capacitance_pins] > 0} {
  repair_wires $::env(ECO_REPAIR_MARGIN) $::env(ECO_WIRE_BUFFER)
}
if {[dict get $before setup_endpoints] > 0} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
}
# A faster driver takes delay from the short paths through its net, so
# hold is judged after the other repairs. On the routed database of commit
# 4a4ebe7 the resized drivers of one slew net left 12 endpoints at -0.079 ns.
if {[sta::endpoint_violation_count min] > 0} {
  puts "eco: [sta::endpoint_violation_count min] hold endpoints before the hold repair, worst [sta::format_time [sta::worst_slack_cmd min] 3] ns"
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}

# Only the new and resized cells move, and each new one keeps a free site
# on both sides, so that its neighbours keep the pin access that the first
# route found. A legalization that fails stops the stage rather than move
# cells from under their kept wires.
set held {}
set placed_anew {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $cells_before $name]} {
    lappend placed_anew $name
  } elseif {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
if {$placed_anew ne {}} {
  set_placement_padding -instances [get_cells $placed_anew] -left 1 -right 1
}
detailed_placement -max_displacement {200 100}
release_cells $held
check_placement

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    lappend changed $inst
  }
}

# The router keeps a net's old wires, so the nets of every changed cell and
# of the first route's markers lose theirs. Nets near a changed cell keep
# them: taking those off as well pulled the reset and scan-enable trees into
# the route, 1,239 nets for 45 changed cells, and the router stopped on
# their flops' RESET_B pins (DRT-1231) with 8,414 violations in its first
# iteration.
set touched {}
proc find_marker_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}
foreach name $marker_nets {
  set net [find_marker_net $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}
foreach inst $changed {
  add_nets touched $inst
}
# A route in a session of its own leaves nets with a non-default rule open
# where it keeps their wires: the ECO databases of commits 4a4ebe7 and
# c554167 had 50 and 49 of the 71 clock trunk nets open, which their
# extraction read as hold and setup misses. Those nets are routed anew.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# nets at whose pins an earlier session's route stopped (see below)
set restart_file $report_dir/restart_nets.txt
if {[file exists $restart_file]} {
  set channel [open $restart_file]
  foreach name [split [string trim [read $channel]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: net $name of an earlier session is not in the database"
    }
    dict set touched $name $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  close $channel
}
puts "eco: session $::env(ECO_SESSION), [llength $changed] cells new, resized or moved, [dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion

set route_args [list -output_drc $report_dir/drc.rpt -output_maze $report_dir/maze.log -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]

# The router stops on a pin that it cannot reach from a net's kept wires
# (DRT-1231), even with nothing changed: a one-iteration route of the
# unchanged routed database stopped on the RESET_B pin of
# u_sequencer/slot_lead_in[38]. With that net's wires gone the route passes
# the pin, but a second route in the same session stopped again, so the
# session names the net in the restart file and ends with status 3, and
# the make recipe starts a new session, up to ECO_SESSIONS, which takes the
# wires off every net named so far. The markers of the last iteration are
# returned.
proc route {args} {
  set block [ord::get_db_block]
  if {![catch {tee -variable output [list detailed_route {*}$args]} message]} {
    set counts [regexp -all -inline {Number of violations = (\d+)} $output]
    if {$counts eq {}} {
      error "eco: the router reported no violation count"
    }
    return [lindex [lindex $counts end] end]
  }
  set pins [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] { set pin }]
  if {$pins eq {} || $::env(ECO_SESSION) >= $::env(ECO_SESSIONS)} {
    error "eco: detailed route failed in session $::env(ECO_SESSION): $message"
  }
  set channel [open $::env(BUILD_DIR)/eco/restart_nets.txt a]
  foreach pin $pins {
    set iterm [$block findITerm [string map {\\ {}} $pin]]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm $pin]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: the router names pin $pin, which the database does not have"
    }
    puts $channel [[$iterm getNet] getName]
    puts "eco: session $::env(ECO_SESSION) stopped at pin $pin without access, so net [[$iterm getNet] getName] is routed again"
  }
  close $channel
  exit 3
}

# antennas that the new wires broke
# Every placed cell is held while the diodes go in, and each diode keeps a
# free site on both sides, so that no neighbour moves from under its wires
# or loses the access points of its pins.
proc route_and_repair {route_args} {
  set markers [route {*}$route_args]
  set_placement_padding -masters $::env(DIODE_CELL) -left 1 -right 1
  set ::rounds 0
  while {[check_antennas] > 0 && $::rounds < $::env(ANTENNA_ROUNDS)} {
    set held [hold_cells]
    repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN) -diode_only
    release_cells $held
    set markers [route {*}$route_args]
    incr ::rounds
  }
  check_antennas -report_file $::env(BUILD_DIR)/eco/antennas.rpt
  if {![design_is_routed]} {
    error "the design has unrouted nets"
  }
  return $markers
}

# A route that stops still gets its report, with the after column empty.
set rounds 0
set failures {}
set after {}
if {[catch {route_and_repair $route_args} markers]} {
  lappend failures "route stopped: $markers"
} else {
  # markers left by the route
  # The nets at the markers lose their wires in the next session, as long as
  # a session is left and a marker names a net that this one kept. The route
  # of the same nets again would repeat itself.
  lassign [marker_nets $report_dir/drc.rpt] - left_nets
  set kept_nets {}
  foreach name $left_nets {
    set net [find_marker_net $name]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
      lappend kept_nets [$net getName]
    }
  }
  if {$markers > 0 && $kept_nets ne {} && $::env(ECO_SESSION) < $::env(ECO_SESSIONS)} {
    set channel [open $restart_file a]
    puts $channel [join $kept_nets "\n"]
    close $channel
    puts "eco: session $::env(ECO_SESSION) left $markers router markers, so nets [join $kept_nets {, }] are routed again"
    exit 3
  }

  global_connect
  write_db $report_dir/unchecked.odb

  # after
  extract after
  set after [tally $markers]
  puts "eco after: $after"
  # Markers left by the route reject the result only if the routed
  # database had as many, because sign-off judges whichever goes on.
  if {$markers > 0 && $markers >= [dict get $before router_markers]} {
    lappend failures "$markers router markers"
  }
  foreach kind {setup_endpoints hold_endpoints slew_pins capacitance_pins} {
    if {[dict get $after $kind] > [dict get $before $kind]} {
      lappend failures "$kind up from [dict get $before $kind] to [dict get $after $kind]"
    }
  }
  if {[dict get $after antenna_nets] > $::env(ECO_ANTENNA_NETS)} {
    lappend failures "[dict get $after antenna_nets] antenna nets"
  }
}

hand_on $before $after [list "cells new, resized or moved: [llength $changed]" \
  "nets routed again: [dict size $touched]" "antenna rounds: $rounds" "sessions: $::env(ECO_SESSION)"] $failures
