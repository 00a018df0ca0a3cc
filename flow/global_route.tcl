source [file join [file dirname [info script]] load.tcl]
read_db $::env(BUILD_DIR)/cts/$::env(DESIGN_NAME).odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]
source [file join [file dirname [info script]] antenna.tcl]
set_thread_count $::env(PLACE_THREADS)
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# slow-corner wire resistance
# The platform's layer values give met1 and met2 0.893 ohm/um, while
# sign-off extracts the slow corner with the PDK's maximum RC rules, which
# give them 1.665 ohm/um. In the run of commit bd1ec98 u_sequencer/net4158
# ran 1,673 um on met1 and met2, was estimated here at 0.612 ns and read
# 1.002 ns at sign-off. The repairs of this stage therefore take the
# rules' resistance of the narrowest wire of each layer and sign-off's cut
# resistances for the slow corner. Capacitance keeps the platform's
# values, which were within 8% of the extraction on that net.
if {[lsearch $::env(CORNERS) slow] >= 0} {
  set channel [open $::env(SLOW_EXTRACT_RULES)]
  set rules [split [read $channel] "\n"]
  close $channel
  set rule_layers {li1 met1 met2 met3 met4 met5}
  set found 0
  for {set line 0} {$line < [llength $rules]} {incr line} {
    if {![regexp {^Metal (\d+) RESOVER 0$} [lindex $rules $line] -> index]} continue
    set values [lindex $rules [expr {$line + 2}]]
    if {![regexp {^DIST} [lindex $rules [expr {$line + 1}]]] || [llength $values] != 4} {
      error "unexpected resistance table for metal $index in $::env(SLOW_EXTRACT_RULES)"
    }
    set layer [lindex $rule_layers [expr {$index - 1}]]
    # the platform's capacitance, from farads per meter to pF/um
    set tech_layer [[[ord::get_db] getTech] findLayer $layer]
    set capacitance [expr {[est::layer_capacitance $tech_layer [sta::find_scene slow]] * 1e6}]
    set_layer_rc -corner slow -layer $layer -resistance [lindex $values 3] -capacitance $capacitance
    incr found
  }
  if {$found != [llength $rule_layers]} {
    error "$found of [llength $rule_layers] layer resistances found in $::env(SLOW_EXTRACT_RULES)"
  }
  foreach {via ohms} $::env(CUT_RESISTANCE) {
    set_layer_rc -corner slow -via $via -resistance [expr {$ohms / 1000.0}]
  }
  set_wire_rc -corner slow -signal -layer met1
  set_wire_rc -corner slow -clock -layer met3
}

# clock trunk
# The nets above the leaves (port buffers to the mux and roots, root gates,
# drive buffers and inverter levels) carry the long runs of the tree, so
# they are routed at twice the width and spacing on met3 and met4, which
# lowers their resistance and coupling and keeps the routed insertion
# near the tree stage's estimate. The leaf nets keep the default rule,
# because their pins are reached on met1.
create_ndr -name clock_trunk -width {met1 0.14 met2 0.14 met3 0.6 met4 0.6} \
  -spacing {met1 0.14 met2 0.14 met3 0.6 met4 0.6}
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  $net setNonDefaultRule NULL
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} continue
  if {[regexp {^(clock_(drive|branch|ungated|macros)_?\d+|clk_\w+_input\d*|u_(load|backward|output)_gate/u_cell|u_(clock_mux|bm_clock|cfg_clock)/u_combine)$} \
      [[$driver getInst] getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "clock trunk: $trunk_nets nets at twice the width and spacing"
if {$trunk_nets == 0} {
  error "no clock trunk net found"
}

# SRAM port-0 nets
# The cells on every SRAM port-0 net stand beside their pins (record "SRAM
# pin nets and the turned macro's east edge"), and the floorplan check
# bounds each such net at 50 um on the placed database. The routing cells
# along a macro's pin face are partly covered by the macro, so the global
# route counts little capacity there and sends some of these nets along
# the face until it finds some: u_window[0] dout0[2], 31 um between its
# pins, ran 945 um of guides in the run of commit dfb3d84, the repair then
# put eleven buffers along that detour, and the net's 116.8 fF broke the
# macro's 27.56 fF output limit at sign-off. The repairs therefore leave
# these nets unbuffered, and each one that the global route detours gets
# one guide per layer over the routing cells of its pins' box, from li1 to
# the top routing layer, so that the detailed router, which sees the real
# tracks beside the macro, takes it straight across. Their timing and
# capacitance read from the detour until the detailed route.
proc sram_port0_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[regexp {^(dout0|din0|addr0|wmask0|csb0|web0)} [[$iterm getMTerm] getName]]} {
        lappend nets $net
      }
    }
  }
  return $nets
}

proc direct_guides {nets} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set step [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set layers [list [$tech findLayer li1]]
  for {set i 1} {$i <= [string index $::env(MAX_ROUTING_LAYER) end]} {incr i} {
    lappend layers [$tech findLayer met$i]
  }
  set count 0
  foreach net $nets {
    set box [$net getTermBBox]
    set x_low [expr {int(floor(double([$box xMin]) / $step)) * $step}]
    set y_low [expr {int(floor(double([$box yMin]) / $step)) * $step}]
    set x_high [expr {int(ceil(double([$box xMax] + 1) / $step)) * $step}]
    set y_high [expr {int(ceil(double([$box yMax] + 1) / $step)) * $step}]
    # a net whose guides stay within two routing cells of its pins' box
    # keeps them
    set detour 0
    foreach guide [$net getGuides] {
      set g [$guide getBox]
      if {[$g xMin] < $x_low - 2 * $step || [$g xMax] > $x_high + 2 * $step ||
          [$g yMin] < $y_low - 2 * $step || [$g yMax] > $y_high + 2 * $step} {
        set detour 1
        break
      }
    }
    if {!$detour} continue
    $net clearGuides
    set rect [odb::Rect]
    $rect init $x_low $y_low $x_high $y_high
    for {set i 0} {$i < [llength $layers]} {incr i} {
      set via [lindex $layers [expr {$i + 1 < [llength $layers] ? $i + 1 : $i - 1}]]
      set guide [odb::dbGuide_create $net [lindex $layers $i] $via $rect 0]
      $guide setIsConnectedToTerm 1
    }
    puts [format "direct guides: %s, %.1f by %.1f um" [$net getName] \
      [expr {($x_high - $x_low) / 1000.0}] [expr {($y_high - $y_low) / 1000.0}]]
    incr count
  }
  return $count
}

# The antenna repair cannot add a diode to a net that is held, so the hold
# is lifted around it.
proc hold_nets {nets hold} {
  foreach net $nets {
    $net setDoNotTouch $hold
  }
}

set sram_nets [sram_port0_nets]
hold_nets $sram_nets 1
puts "SRAM port-0 nets: [llength $sram_nets], left unbuffered"

# routing resources
# Less of met1 and met2 goes to the global route than their raw tracks, so
# the guides leave room for pin access in the band's rows.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The turned u_trajectory[2] has its top edge 5.2 um above a multiple of the
# 6.9 um routing cell, so its address pins there sit in cells without
# vertical capacity and a few overflows remain that the detailed router
# resolves. The stage goes on with them, and the congestion report lists
# every one.
pin_access
global_route -congestion_report_file $::env(BUILD_DIR)/global_route/congestion.rpt \
  -congestion_iterations $::env(CONGESTION_ITERATIONS) -allow_congestion -verbose

# repair with global route parasitics
# The operating SDC holds scan_enable and scan_in at 0, and the resizer
# passes over a constant net, so the scan-enable tree kept its placement
# buffering and 865 SCE pins reached 1.4 ns at ss. The scan-in port buffers
# were skipped the same way: in the run of commit bd1ec98 the buf_4 of
# scan_in[4] drove 950 um and 17 diodes at 0.985 ns and its flop's SCD read
# 1.028 ns at sign-off. The hold on both is lifted for the slew and
# capacitance repair only. Buffers on wires that cross a macro land over it
# and move further than the placer's default search reaches.
# The repairs resize held cells too without moving them. In the build of
# commit f53a8ab u_clock_mux/_24_ grew from nor2_1 to nor2_2 over its
# neighbour, which the legalization passed by and the ECO stage's placement
# check stopped on after the detailed route. Each held cell whose master
# changed is therefore legalized with the rest and held again.
proc held_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $masters
}

proc legalize_held {held} {
  set resized {}
  dict for {name master} $held {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
      $inst setPlacementStatus PLACED
      lappend resized $inst
    }
  }
  detailed_placement -max_displacement {500 400}
  foreach inst $resized {
    puts "global route: held cell [$inst getName] resized to [[$inst getMaster] getName] and legalized"
    $inst setPlacementStatus FIRM
  }
}

proc repair_slew {report} {
  set held [held_masters]
  estimate_parasitics -global_routing
  unset_case_analysis [get_ports {scan_enable scan_in[*]}]
  repair_design -slew_margin $::env(ROUTE_REPAIR_MARGIN) -cap_margin $::env(ROUTE_REPAIR_MARGIN)
  set_case_analysis 0 [get_ports {scan_enable scan_in[*]}]
  global_route -start_incremental
  legalize_held $held
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(BUILD_DIR)/global_route/$report
}
repair_slew congestion_repair_design.rpt

proc repair_setup_hold {report} {
  set held [held_masters]
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  global_route -start_incremental
  legalize_held $held
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(BUILD_DIR)/global_route/$report
}
repair_setup_hold congestion_repair_timing.rpt

# Buffer removal and legalization leave some nets long again, so the slew
# repair runs once more. Its wire buffers on long data nets cost setup that
# only buffer removal won back, so the timing repair follows it again.
repair_slew congestion_repair_length.rpt
repair_setup_hold congestion_repair_final.rpt

# antennas
# What the buffers leave goes to layer changes and to diodes at the sinks.
# The ratio margin leaves room for the detailed router's wires, and the
# reroute allows the overflow at the turned macro's top edge, as the routes
# above do.
hold_nets $sram_nets 0
repair_antennas_clock_held $::env(DIODE_CELL) -iterations $::env(GLOBAL_ANTENNA_ROUNDS) \
  -ratio_margin $::env(GLOBAL_ANTENNA_MARGIN) -allow_congestion
hold_nets $sram_nets 1

# The antenna rounds move cells aside for about 1,400 diodes and route
# their nets again, which left 114 slew pins at the end of this stage in
# the run of commit dfb3d84 where the slew repair before them had left
# none; u_splice/net2725 reached 0.44 pF. Slew and capacitance are
# therefore repaired once more, and timing after them as above. A further
# antenna round here put ten more diodes on the 940 um scan-in net of
# chain 4 and took it back over the slew limit, so what the buffers leave
# goes to the detailed route's own antenna rounds. The reroute after the
# timing repair still left that net at 1.04 ns, and a fresh global route
# of the same database showed it, so the slew repair runs a last time. The
# setup slack here is 1.9 ns outside the held SRAM nets.
repair_slew congestion_repair_antennas.rpt
repair_setup_hold congestion_repair_antennas_timing.rpt
repair_slew congestion_repair_last.rpt
# Each reroute after a repair moves some wires again. In a trial of this
# stage with the margin at 30%, u_splice/_0141_ (a nor2_4 on four clock
# gate enables, 185 um across) came out of the last reroute with 0.097 pF of
# wire against 0.050 pF before it and read 1.027 ns, so the slew repair
# runs once more on the final guides.
repair_slew congestion_repair_check.rpt
hold_nets $sram_nets 0

check_antennas -report_file $::env(BUILD_DIR)/global_route/antennas.rpt
check_placement -verbose

global_connect
estimate_parasitics -global_routing
puts "global route: slew violations [sta::max_slew_violation_count],\
  capacitance violations [sta::max_capacitance_violation_count]"
source [file join [file dirname [info script]] report.tcl]
report_worst_slack -min
report_tns -min

puts "direct guides: [direct_guides $sram_nets] SRAM pin nets"

write_db $::env(BUILD_DIR)/global_route/$::env(DESIGN_NAME).odb
