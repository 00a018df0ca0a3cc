source [file join [file dirname [info script]] load.tcl]
read_db $::env(BUILD_DIR)/grid/$::env(DESIGN_NAME).odb
source [file join [file dirname [info script]] constraints.tcl]
set_thread_count $::env(PLACE_THREADS)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)

global_placement -timing_driven -density $::env(PLACE_DENSITY)

source [file join [file dirname [info script]] scan_stitch.tcl]

# port buffers
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# buffer_ports leaves out the inputs that case analysis holds
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set test_pins [get_ports {test_mode scan_enable scan_clk scan_in[*]}]
foreach name [lmap port $test_pins { get_full_name $port }] {
  set loads [lmap pin [[$block findNet $name] getITerms] { [[$pin getInst] getMaster] getName }]
  if {[llength $loads] == 1 && [string match {*__buf_*} $loads]} continue
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set label [string map {[ _ ] {}} $name]
  insert_buffer -net $name -buffer_cell sky130_fd_sc_hd__buf_4 -buffer_name ${label}_input -net_name ${label}_buffered \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# buffer_ports leaves out the outputs that case analysis holds too: the
# scan outputs, which their test_mode gates keep low in operation
foreach name [lmap port [get_ports {scan_out[*]}] { get_full_name $port }] {
  set driver [[[$block findNet $name] getFirstOutput] getInst]
  if {[string match {*__buf_*} [[$driver getMaster] getName]]} continue
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set label [string map {[ _ ] {}} $name]
  insert_buffer -net $name -buffer_cell sky130_fd_sc_hd__buf_4 -buffer_name ${label}_output -net_name ${label}_unbuffered \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
foreach name [lmap port [get_ports {scan_out[*]}] { get_full_name $port }] {
  set driver [[[$block findNet $name] getFirstOutput] getInst]
  if {![string match {*__buf_*} [[$driver getMaster] getName]]} {
    error "$name is driven by [$driver getName] ([[$driver getMaster] getName]), not a buffer"
  }
}

set tie_library [get_name [get_property [lindex [get_lib_cells */sky130_fd_sc_hd__conb_1] 0] library]]
repair_tie_fanout $tie_library/sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout $tie_library/sky130_fd_sc_hd__conb_1/HI

# the resizer leaves nets that case analysis holds alone, so the test pins
# are freed while the design is repaired and held low again after, as in
# fast retry
unset_case_analysis $test_pins
estimate_parasitics -placement
repair_design -slew_margin $::env(REPAIR_MARGIN) -cap_margin $::env(REPAIR_MARGIN)
set_case_analysis 0 $test_pins

global_connect
estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]

write_db $::env(BUILD_DIR)/global_place/$::env(DESIGN_NAME).odb
