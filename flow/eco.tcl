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

# Extraction rewrites the routed wires into segments that the router
# rejects (DRT-1010), so the routed database is extracted in a session of
# its own ahead of this one.
proc extract {label} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(BUILD_DIR)/eco/$label.spef
  read_spef $::env(BUILD_DIR)/eco/$label.spef
}

proc summary {label} {
  puts "eco $label: setup [sta::format_time [sta::worst_slack_cmd max] 3] ns,\
    hold [sta::format_time [sta::worst_slack_cmd min] 3] ns,\
    slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count]"
}

# before
read_spef $::env(BUILD_DIR)/eco/route.spef
summary before

# cells before the repairs
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# repairs on the extracted wires
# repair_design warns that buffered nets have no parasitics (EST-0027); the
# new nets are judged by their placement estimate until the next extraction.
global_route -start_incremental
repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[catch {detailed_placement -max_displacement {200 100}} message]} {
  puts "eco: legalizing with the old cells held failed ($message), so every cell may move"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  detailed_placement -max_displacement {200 100}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# The router keeps a net's old wires, so each net with a new, resized or
# moved cell on it loses them and is routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# A new cell can take the access points of its neighbours' pins (DRT-1231
# on untouched nets), so the nets of every cell within 3 um of a changed
# one are routed again too.
set bin [expr {10 * [$block getDbUnitsPerMicron]}]
set margin [expr {3 * [$block getDbUnitsPerMicron]}]
set bins {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $inst
  }
}
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $bins "$bx,$by"]} continue
      foreach other [dict get $bins "$bx,$by"] {
        set near [$other getBBox]
        if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} continue
        foreach pin [$other getITerms] {
          set net [$pin getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
          }
        }
      }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion

# The router's last markers at the first detailed route did not clear in
# its later iterations, so the ECO's routes stop after ECO_ROUTE_ITERATIONS.
set report_dir $::env(BUILD_DIR)/eco
set route_args [list -output_drc $report_dir/drc.rpt -output_maze $report_dir/maze.log -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]

# The router can stop on a pin that has lost its access points (DRT-1231),
# also on a net that the ECO left alone: the first ECO stopped so on
# u_sequencer/slot_lead_out[59] RESET_B, and a fresh pin access did not
# help. That net's wires go, and the route starts again, a few times at most.
proc route {args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable output [list detailed_route {*}$args]} message]} {
      return
    }
    set pins [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] { set pin }]
    if {$pins eq {} || $attempt >= $::env(ECO_ROUTE_ATTEMPTS)} {
      error "eco: detailed route failed in attempt $attempt: $message"
    }
    foreach pin $pins {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm $pin]
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: the router names pin $pin, which the database does not have"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: attempt $attempt stopped at pin $pin without access, so net [$net getName] is routed again"
    }
  }
}
route {*}$route_args

# antennas that the new wires broke
set rounds 0
while {[check_antennas] && $rounds < $::env(ANTENNA_ROUNDS)} {
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  route {*}$route_args
  incr rounds
}
check_antennas -report_file $report_dir/antennas.rpt

if {![design_is_routed]} {
  error "the design has unrouted nets"
}
global_connect
write_db $::env(BUILD_DIR)/eco/$::env(DESIGN_NAME).odb

# after
extract after
summary after
