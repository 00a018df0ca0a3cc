source [file join [file dirname [info script]] load.tcl]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(BUILD_DIR)/synth/$::env(DESIGN_NAME).v
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# macros by role and slot, u_window[0] as window0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_(window|trajectory)\[(\d)\]/} [string map {\\ {}} [$inst getName]] -> role slot]} {
    dict set macros $role$slot $inst
  }
}
if {[dict size $macros] != 6} {
  error "expected six slot macros, found [dict keys $macros]"
}

proc microns {inst side} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master get$side]) / $dbu}
}

foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# core width from the north row and two narrow channels
set north {trajectory0 trajectory1 window2}
set south {window0 window1 trajectory2}
set north_width 0.0
foreach name $north {
  set north_width [expr {$north_width + [microns [dict get $macros $name] Width]}]
}
set core_width [expr {ceil(($north_width + 2 * $::env(CHANNEL_MIN)) / $site_width) * $site_width}]

# macro top edges about 0.8 um above a multiple of 6.9 um have routed
# cleanly, so both core edges are chosen on the row grid to come near that
proc off_grid {y} {
  set offset [expr {fmod($y - 0.8, 6.9)}]
  if {$offset < 0} {
    set offset [expr {$offset + 6.9}]
  }
  expr {$offset > 3.45 ? 6.9 - $offset : $offset}
}

set core_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set core_y 0.0
set best 1e9
for {set rows [expr {int(ceil($::env(CORE_MARGIN) / $row_height))}]} {$rows < 8} {incr rows} {
  set y [expr {$rows * $row_height}]
  set miss 0.0
  foreach name $south {
    set miss [expr {max($miss, [off_grid [expr {$y + [microns [dict get $macros $name] Height]}]])}]
  }
  if {$miss < $best - 0.01} {
    set best $miss
    set core_y $y
  }
}

# core height from the utilization of the area beside the macros, moved by
# a row or two where that brings the top edge within 1.2 um of the grid
set target [expr {$::env(CORE_UTILIZATION) / 100.0}]
set rows [expr {int(ceil(($macro_area + $cell_area / $target) / $core_width / $row_height))}]
set core_rows $rows
foreach candidate [list $rows [expr {$rows + 1}] [expr {$rows - 1}] [expr {$rows + 2}] [expr {$rows - 2}]] {
  if {[off_grid [expr {$core_y + $candidate * $row_height}]] <= 1.2} {
    set core_rows $candidate
    break
  }
}
set core_height [expr {$core_rows * $row_height}]
set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]
set die_width [expr {$core_right + $core_x}]
set die_height [expr {$core_top + $core_y}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y $core_right $core_top]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# port 0 has its data pins on the bottom edge and its control pins low on
# the west edge, so each orientation turns the data to the band between the
# rows and the control pins to a channel
proc place_slot {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

set trajectory_width [microns [dict get $macros trajectory0] Width]
set trajectory_height [microns [dict get $macros trajectory0] Height]
set window_width [microns [dict get $macros window0] Width]
set window_height [microns [dict get $macros window0] Height]

# north row, flush with the core top
place_slot [dict get $macros trajectory0] $core_x [expr {$core_top - $trajectory_height}] MY
set x [expr {$core_x + floor(($trajectory_width + 0.5 * ($core_width - $north_width)) / $site_width) * $site_width}]
place_slot [dict get $macros trajectory1] $x [expr {$core_top - $trajectory_height}] R0
place_slot [dict get $macros window2] [expr {$core_right - $window_width}] [expr {$core_top - $window_height}] R0

# south row, flush with the core bottom, with the notch for the clock pins
place_slot [dict get $macros window0] $core_x $core_y R180
set x [expr {$core_x + ceil(($window_width + $::env(CHANNEL_WIDE)) / $site_width) * $site_width}]
place_slot [dict get $macros window1] $x $core_y R180
place_slot [dict get $macros trajectory2] [expr {$core_right - $trajectory_width}] $core_y MX

# keep-outs
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
dict for {name inst} $macros {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# soft blockages keep the placer from filling the channels, which would
# crowd the routes at their mouths
proc channel_blockage {west east} {
  set left [$west getBBox]
  set right [$east getBBox]
  set y_low [expr {max([$left yMin], [$right yMin])}]
  set y_high [expr {min([$left yMax], [$right yMax])}]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [$left xMax] $y_low [$right xMin] $y_high]
  $blockage setSoft
}
channel_blockage [dict get $macros trajectory0] [dict get $macros trajectory1]
channel_blockage [dict get $macros trajectory1] [dict get $macros window2]
channel_blockage [dict get $macros window0] [dict get $macros window1]

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL)

# pins, spread evenly over their span in the order given
proc place_edge_pins {names edge layer low high} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set top [expr {double([[[ord::get_db_block] getDieArea] yMax]) / $dbu}]
  set step [expr {($high - $low) / [llength $names]}]
  set position [expr {$low + 0.5 * $step}]
  foreach name $names {
    switch $edge {
      west { set location [list 0 $position] }
      north { set location [list $position $top] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc channel_span {west east} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([[$west getBBox] xMax]) / $dbu}] [expr {double([[$east getBBox] xMin]) / $dbu}]
}

# streams from the west into the band, inputs below the clock
set band_low [expr {$core_y + max($window_height, $trajectory_height) + $::env(MACRO_HALO)}]
set band_high [expr {$core_top - max($window_height, $trajectory_height) - $::env(MACRO_HALO)}]
set west_pins [concat [bus in_tdata 64] in_tvalid in_tlast in_tready bm_reset_n clk_bm \
  done_irq out_tready out_tlast out_tvalid [lreverse [bus out_tdata 64]]]
place_edge_pins $west_pins west $::env(PIN_LAYER_HORIZONTAL) $band_low $band_high

# ring through the western north channel, scan through the eastern one
lassign [channel_span [dict get $macros trajectory0] [dict get $macros trajectory1]] low high
set ring_pins [concat [bus ring_in_data 8] ring_in_frame cfg_reset_n clk_cfg ring_out_frame [bus ring_out_data 8]]
place_edge_pins $ring_pins north $::env(PIN_LAYER_VERTICAL) $low $high
lassign [channel_span [dict get $macros trajectory1] [dict get $macros window2]] low high
set scan_pins [concat [bus scan_in 8] test_mode scan_clk scan_enable [bus scan_out 8]]
place_edge_pins $scan_pins north $::env(PIN_LAYER_VERTICAL) $low $high

# clock sources and select through the notch below the mux
lassign [channel_span [dict get $macros window1] [dict get $macros trajectory2]] low high
place_edge_pins {clk_ch rate_select core_reset_n clk_ref} south $::env(PIN_LAYER_VERTICAL) $low $high

source [file join [file dirname [info script]] scan_replace.tcl]

# synthesized area, kept for the floorplan check
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area

set macro_core [expr {$core_width * $core_height - $macro_area}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, aspect %.3f" \
  $die_width $die_height $core_width $core_height [expr {$core_width / $core_height}]]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, utilization %.2f%% of the core beside the macros" \
  $cell_area $macro_area [expr {100.0 * $cell_area / $macro_core}]]

write_db $::env(BUILD_DIR)/floorplan/$::env(DESIGN_NAME).odb
