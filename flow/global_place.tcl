source [file join [file dirname [info script]] load.tcl]
read_db $::env(BUILD_DIR)/grid.odb
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(PLACE_THREADS)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)

global_placement -timing_driven -density $::env(PLACE_DENSITY)

source [file join [file dirname [info script]] scan_stitch.tcl]

# port buffers
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# buffer_ports leaves out the inputs that case analysis holds, so they get
# their buffer here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name {test_mode scan_enable scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]} {
  set loads [lmap pin [[$block findNet $name] getITerms] { [[$pin getInst] getMaster] getName }]
  if {[llength $loads] == 1 && [string match {*__buf_*} $loads]} continue
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set label [string map {[ _ ] {}} $name]
  insert_buffer -net $name -buffer_cell sky130_fd_sc_hd__buf_4 -buffer_name ${label}_input -net_name ${label}_buffered \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

set tie_library [get_name [get_property [lindex [get_lib_cells */sky130_fd_sc_hd__conb_1] 0] library]]
repair_tie_fanout $tie_library/sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout $tie_library/sky130_fd_sc_hd__conb_1/HI

# The resizer leaves nets that case analysis holds alone, so the test pins
# are freed while the design is repaired and held again after.
unset_case_analysis [get_ports {test_mode scan_enable scan_in[*]}]
estimate_parasitics -placement
repair_design -slew_margin $::env(MAX_TRANSITION_REPAIR_MARGIN) -cap_margin $::env(MAX_TRANSITION_REPAIR_MARGIN)
read_sdc $::env(FLOW_SDC)

estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]

write_db $::env(BUILD_DIR)/global_placed.odb
