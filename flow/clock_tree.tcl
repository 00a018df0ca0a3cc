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

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

# clock port buffers
# buffer_ports leaves the clock inputs alone, so each gets a clock buffer at
# its pin. The sources of the core clock get a second one beside the mux,
# which keeps the slew at the mux's own registers within the clock limit
# after the long wire from the pin.
proc pin_location {bterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
lassign [[$block findInst u_clock_mux/u_combine] getLocation] x y
foreach port {clk_ch clk_ref clk_bm clk_cfg} {
  set bterm [$block findBTerm $port]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $::env(CLOCK_ROOT_BUFFER) \
    -buffer_name ${port}_input -net_name ${port}_buffered -location [pin_location $bterm]
  if {$port in {clk_ch clk_ref}} {
    set input [[lindex [[$bterm getNet] getITerms] 0] getInst]
    insert_buffer -net [[output_net $input] getName] -buffer_cell $::env(CLOCK_ROOT_BUFFER) \
      -buffer_name ${port}_local -net_name ${port}_local -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
detailed_placement

# buffers that placement left between the mux's own cells
set stray {}
foreach {name pin} {u_clock_mux/u_combine A u_clock_mux/u_combine B u_clock_mux/u_combine C
    u_clock_mux/u_ch_inverter A u_clock_mux/u_ref_inverter A u_clock_mux/u_scan_inverter A
    u_bm_clock/u_combine A u_bm_clock/u_combine B u_cfg_clock/u_combine A u_cfg_clock/u_combine B} {
  set driver [[[[$block findInst $name] findITerm $pin] getNet] getFirstOutput]
  while {$driver ne "NULL" && [regexp {__(clk)?buf_} [[[$driver getInst] getMaster] getName]]} {
    lappend stray [[$driver getInst] getName]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
}
if {[llength $stray]} {
  remove_buffers {*}$stray
}

# ungated branch and macros
# The registers and the macros that the nand3 drives directly move to two
# buffers beside it, so that the root gates hang from the nand3 alone and
# each tree below holds one kind of sink. The buffers are plain ones because
# the tree builder skips a net that a clock buffer drives.
set combine [$block findInst u_clock_mux/u_combine]
set core_net [[$combine findITerm Y] getNet]
set groups {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && ![string match u_*_gate/u_cell [$inst getName]]} {
    dict lappend groups [expr {[[$inst getMaster] isBlock] ? "macros" : "ungated"}] $iterm
  }
}
lassign [$combine getLocation] x y
set splits {}
dict for {name iterms} $groups {
  insert_buffer -load_pins [lmap iterm $iterms { sta::find_pin [$iterm getName] }] -buffer_cell $::env(UNGATED_BUFFER) \
    -buffer_name clock_$name -net_name clk_$name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  lappend splits [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
}
detailed_placement
foreach inst $splits {
  $inst setPlacementStatus FIRM
}

# trees
# Each root net is named, so the nets of the raw sources, which only clock
# the mux's own registers, get no tree and no balancing against the core.
set branches [list {*}$splits [$block findInst u_load_gate/u_cell] [$block findInst u_backward_gate/u_cell] \
  [$block findInst u_output_gate/u_cell]]
set root_nets [lmap inst [concat $branches [$block findInst u_bm_clock/u_combine] [$block findInst u_cfg_clock/u_combine]] {
  [output_net $inst] getName
}]
# the register clock gates' nets, which the builder leaves alone unless
# named, renamed because it reads no escaped name
set register_gates 0
foreach inst [$block getInsts] {
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]] && ![string match u_*_gate/u_cell [$inst getName]]} {
    set net [output_net $inst]
    $net rename clk_gated_$register_gates
    lappend root_nets [$net getName]
    incr register_gates
  }
}
puts "clock tree: [llength $root_nets] root nets, $register_gates of them behind register clock gates"
clock_tree_synthesis -clk_nets $root_nets -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) -repair_clock_nets

# macro clock buffers
# The builder gives three macros one leaf buffer and drives their clock
# pins over up to 700 um, past the clock slew limit, so each pin gets a
# buffer of its own beside it.
foreach inst [$block getInsts] {
  set pin [$inst findITerm clk0]
  if {![[$inst getMaster] isBlock] || $pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set box [$pin getBBox]
  insert_buffer -load_pins [list [sta::find_pin [$pin getName]]] -buffer_cell $::env(CLOCK_ROOT_BUFFER) \
    -buffer_name clock_macro -net_name clk_macro \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# root gate drivers
# Each tree's root buffer stands in the middle of its sinks, some 500 um
# from the gate, so a clock buffer beside each gate drives that wire in
# place of the gate.
foreach name {u_load_gate/u_cell u_backward_gate/u_cell u_output_gate/u_cell} {
  set gate [$block findInst $name]
  lassign [$gate getLocation] x y
  insert_buffer -net [[output_net $gate] getName] -buffer_cell $::env(CLOCK_ROOT_BUFFER) -buffer_name clock_drive \
    -net_name clk_drive -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# The clk_cfg registers stand in the channels on both sides of u_window[1],
# so the middle of their tree lies over the macro, and its buffers move
# further than the placer's default search reaches.
detailed_placement -max_displacement {500 400}

# register and macro clock pins below a branch root, by the net that
# drives them, through the tree's buffers and past its dummy loads
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [[sta::sta_to_db_pin $pin] getName] 1
}
proc sink_groups {inst} {
  set groups {}
  set net [output_net $inst]
  if {$net eq "" || $net eq "NULL"} {
    return {}
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {__(clk)?buf_|__clkdlybuf|__sdlclkp_} [[[$iterm getInst] getMaster] getName]]} {
      lappend groups {*}[sink_groups [$iterm getInst]]
    } elseif {[dict exists $::clock_pins [$iterm getName]]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks]} {
    lappend groups $sinks
  }
  return $groups
}

proc arrivals {iterms} {
  lsort -real [lmap iterm $iterms { get_property [sta::find_pin [$iterm getName]] arrival_max_rise }]
}

# midpoint of the latest arrivals under a branch, at the slow corner
proc center {inst} {
  set arrivals [arrivals [concat {*}[sink_groups $inst]]]
  expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2}
}

proc mean {iterms} {
  set arrivals [arrivals $iterms]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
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
  balance [list $input] $target [list center $inst]
  puts [format "clock tree: %s branch centred at %.3f ns, target %.3f ns" [$inst getName] [center $inst] $target]
}

# leaf balance
# The builder hangs some registers on its upper levels, well before the
# leaves. A group more than the margin below the latest one gets a delay
# cell in front of its leaf buffer, or in front of the registers themselves
# where they share a net with the tree's buffers, which only lifts the
# early sinks and leaves the insertion as it is. Each domain is balanced on
# its own, because registers behind clock gates come late in the clk_bm and
# clk_cfg trees too.
set domains [list $branches [list [$block findInst u_bm_clock/u_combine]] [list [$block findInst u_cfg_clock/u_combine]]]
foreach roots $domains {
  set groups [concat {*}[lmap inst $roots { sink_groups $inst }]]
  set latest [tcl::mathfunc::max {*}[lmap group $groups { mean $group }]]
  set margin $::env(CLOCK_LEAF_MARGIN)
  foreach group $groups {
    set before [mean $group]
    if {$before >= $latest - $margin} continue
    set net [[lindex $group 0] getNet]
    set driver [[$net getFirstOutput] getInst]
    set branching 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && $iterm ni $group && [output_net [$iterm getInst]] ne "NULL"} {
        set branching 1
      }
    }
    if {!$branching} {
      set input [$driver findITerm A]
      set pins [list [expr {$input ne "NULL" ? $input : [$driver findITerm CLK]}]]
    } elseif {[llength $group] <= $::env(CLOCK_DELAY_FANOUT)} {
      # A delay cell is too weak to drive the registers' wire: the first
      # full pass had clock pins at up to 967 ps behind one. So a clock
      # buffer drives the group, and the delay cells go in front of it.
      set leaf [add_delay $group $::env(CLOCK_LEAF_BUFFER)]
      set pins [list [$leaf findITerm A]]
    } else {
      puts [format "clock tree: %d sinks on %s left at %.3f ns" [llength $group] [$net getName] $before]
      continue
    }
    balance $pins [expr {$latest - $margin / 2}] [list mean $group] [expr {$margin / 2}]
    puts [format "clock tree: %d sinks on %s from %.3f to %.3f ns" [llength $group] [$net getName] $before [mean $group]]
  }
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
