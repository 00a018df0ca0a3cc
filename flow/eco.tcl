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

proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

proc summary {label} {
  puts "eco $label: setup [format %.3f [sta::worst_slack_cmd max]] ns,\
    hold [format %.3f [sta::worst_slack_cmd min]] ns,\
    slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count]"
}

# before
extract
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
detailed_route {*}$route_args

# antennas that the new wires broke
set rounds 0
while {[check_antennas] && $rounds < $::env(ANTENNA_ROUNDS)} {
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $report_dir/antennas.rpt

if {![design_is_routed]} {
  error "the design has unrouted nets"
}
global_connect
write_db $::env(BUILD_DIR)/eco/$::env(DESIGN_NAME).odb

# after
extract
summary after
