source [file join [file dirname [info script]] load.tcl]
read_db $::env(BUILD_DIR)/place/$::env(DESIGN_NAME).odb
source [file join [file dirname [info script]] constraints.tcl]
set_thread_count $::env(PLACE_THREADS)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock roots beside their combining gate
# The tree builder moves the driver of each net that it builds to the middle
# of its sinks, so the roots are fixed once they stand together.
set roots {
  u_clock_mux/u_combine {u_clock_mux/u_ch_gate u_clock_mux/u_ref_gate u_clock_mux/u_scan_gate
    u_clock_mux/u_ch_inverter u_clock_mux/u_ref_inverter u_clock_mux/u_scan_inverter
    u_load_gate/u_cell u_backward_gate/u_cell u_output_gate/u_cell}
  u_bm_clock/u_combine {u_bm_clock/u_mode_inverter u_bm_clock/u_functional_branch u_bm_clock/u_scan_branch}
  u_cfg_clock/u_combine {u_cfg_clock/u_mode_inverter u_cfg_clock/u_functional_branch u_cfg_clock/u_scan_branch}
}
dict for {anchor names} $roots {
  set location [[$block findInst $anchor] getLocation]
  foreach name $names {
    set inst [$block findInst $name]
    if {![$inst isFixed]} {
      $inst setLocation {*}$location
    }
  }
}
detailed_placement
dict for {anchor names} $roots {
  foreach name [concat $anchor $names] {
    [$block findInst $name] setPlacementStatus FIRM
  }
}

# ungated branch
# The registers and macros that the nand3 drives directly move to a buffer
# beside it, so that the root gates hang from the nand3 alone. The buffer is
# a plain one because the tree builder skips a net that a clock buffer drives.
set combine [$block findInst u_clock_mux/u_combine]
set core_net [[$combine findITerm Y] getNet]
set ungated_loads {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal] && ![string match u_*_gate/u_cell [[$iterm getInst] getName]]} {
    lappend ungated_loads [sta::find_pin [$iterm getName]]
    set ungated_sample $iterm
  }
}
lassign [$combine getLocation] x y
insert_buffer -net [$core_net getName] -load_pins $ungated_loads -buffer_cell $::env(UNGATED_BUFFER) \
  -buffer_name clock_ungated -net_name clk_ungated -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
set ungated [[[$ungated_sample getNet] getFirstOutput] getInst]
detailed_placement
$ungated setPlacementStatus FIRM

# trees
# Each root net is named, so the nets of the raw sources, which only clock
# the mux's own registers, get no tree and no balancing against the core.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}
set branches [list $ungated [$block findInst u_load_gate/u_cell] [$block findInst u_backward_gate/u_cell] \
  [$block findInst u_output_gate/u_cell]]
set root_nets [lmap inst [concat $branches [$block findInst u_bm_clock/u_combine] [$block findInst u_cfg_clock/u_combine]] {
  [output_net $inst] getName
}]
clock_tree_synthesis -clk_nets $root_nets -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) -repair_clock_nets
detailed_placement

# clock pins below a branch root, through the tree's buffers
proc sinks {inst} {
  set found {}
  set net [output_net $inst]
  if {$net eq "" || $net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {__(clk)?buf_|__clkdlybuf} [$master getName]]} {
      lappend found {*}[sinks [$iterm getInst]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# midpoint of the latest arrivals under a branch, at the slow corner
proc center {inst} {
  set arrivals [lmap iterm [sinks $inst] { get_property [sta::find_pin [$iterm getName]] arrival_max_rise }]
  set arrivals [lsort -real $arrivals]
  expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2}
}

# branch balance
# Delay cells go in front of the earlier branches until their midpoints come
# within the tolerance of the latest one.
source [file join [file dirname [info script]] clock_delay.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [tcl::mathfunc::max {*}[lmap inst $branches { center $inst }]]
foreach inst $branches {
  set input [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
  balance $input $target [list center $inst]
  puts [format "clock tree: %s branch centred at %.3f ns, target %.3f ns" [$inst getName] [center $inst] $target]
}
detailed_placement

# port budgets count from the mean clock arrival, so the SDC is read again
# now that the tree exists
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]
estimate_parasitics -placement

# timing repair
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

global_connect
estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]
report_worst_slack -min
report_tns -min

write_db $::env(BUILD_DIR)/cts/$::env(DESIGN_NAME)_tree.odb
