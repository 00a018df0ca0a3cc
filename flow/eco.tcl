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
    dict set nets [string map {\\ {}} $name] 1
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

# The report and the result. A database that the stage cannot repair to
# convergence is not used: the routed database goes on to the finishing
# stage unchanged, and sign-off judges it, while the report and the log
# give the verdict.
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
  if {$failures eq {}} {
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
# repair_design warns that buffered nets have no parasitics (EST-0027); the
# new nets are judged by their placement estimate until the next extraction.
# The resizer passes over the constant scan-enable net of the operating
# SDC, so its hold is lifted for the slew and capacitance repair.
# Each repair runs only for a kind that the routed database fails. On the
# routed database of commit f0fc96b, with six slew pins on two nets and one
# router marker, the slew repair at its margin inserted four buffers and the
# hold repair added a buffer with no hold endpoint failing; after the route
# two of the new wire buffers drove 0.17 and 0.19 pF at 3.2 and 3.4 ns and
# ten hold endpoints failed (record "ECO stage on the routed database").
global_route -start_incremental
if {[dict get $before slew_pins] > 0 || [dict get $before capacitance_pins] > 0} {
  unset_case_analysis [get_ports scan_enable]
  repair_design -slew_margin $::env(ECO_REPAIR_MARGIN) -cap_margin $::env(ECO_REPAIR_MARGIN)
  set_case_analysis 0 [get_ports scan_enable]
}
if {[dict get $before setup_endpoints] > 0} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
}
if {[dict get $before hold_endpoints] > 0} {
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
foreach name $marker_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched $name $net
  }
}
foreach inst $changed {
  add_nets touched $inst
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
  global_connect
  write_db $report_dir/unchecked.odb

  # after
  extract after
  set after [tally $markers]
  puts "eco after: $after"
  if {$markers > 0} {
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
