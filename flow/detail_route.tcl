source [file join [file dirname [info script]] load.tcl]
read_db $::env(BUILD_DIR)/global_route/$::env(DESIGN_NAME).odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]

# a fixed thread count keeps the router's results repeatable
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The first full route went from 31,188 markers to about 110 by the 14th
# iteration and held there to the 43rd, so the router stops at
# ROUTE_ITERATIONS. Antennas are repaired in the ECO stage that follows.
set report_dir $::env(BUILD_DIR)/route
detailed_route -output_drc $report_dir/drc.rpt -output_maze $report_dir/maze.log -verbose 1 \
  -droute_end_iter $::env(ROUTE_ITERATIONS)
check_antennas -report_file $report_dir/antennas.rpt

if {![design_is_routed]} {
  error "the design has unrouted nets"
}
report_wire_length -summary
report_design_area

write_db $::env(BUILD_DIR)/route/$::env(DESIGN_NAME).odb
