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

# Synthesized areas. The outline is sized from the netlist that the placer
# receives, with every flop and register clock gate outside the clock mux
# as its scan twin, because scan adds some 13% to the cell area here and the
# first open-channel floorplan, sized without it, overflowed in global route.
set logic_area 0.0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set logic_area [expr {$logic_area + $area}]
  if {![string match {u_clock_mux/*} [$inst getName]] &&
      [regexp {^sky130_fd_sc_hd__(e?df\w+|dlclkp_\d)$} [$master getName] -> cell]} {
    set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$cell]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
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

foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# rows west to east with each macro's orientation and its width and height
# as placed
set north {trajectory0 MY window1 MY window2 R0}
set south {window0 R180 trajectory1 MX trajectory2 R270}
set footprint {}
foreach {name orient} [concat $north $south] {
  set master [[dict get $macros $name] getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {$orient in {R90 R270 MXR90 MYR90}} {
    dict set footprint $name [list $height $width]
  } else {
    dict set footprint $name [list $width $height]
  }
}
proc width_of {name} {
  lindex [dict get $::footprint $name] 0
}
proc height_of {name} {
  lindex [dict get $::footprint $name] 1
}
proc row_width {row} {
  set total 0.0
  foreach {name orient} $row {
    set total [expr {$total + [width_of $name]}]
  }
  return $total
}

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
  foreach {name orient} $south {
    set miss [expr {max($miss, [off_grid [expr {$y + [height_of $name]}]])}]
  }
  if {$miss < $best - 0.01} {
    set best $miss
    set core_y $y
  }
}

# core area from the utilization of the area beside the macros, and the
# height from the aspect ratio, less a row or two where that brings the top
# edge within 1.2 um of the grid. The width then restores the area.
set target [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {$cell_area / $target + $macro_area}]
set rows [expr {int(floor(sqrt($core_area / $::env(CORE_ASPECT_RATIO)) / $row_height))}]
set candidates [list $rows [expr {$rows - 1}] [expr {$rows - 2}]]

# The core is at least as tall as its tallest macros of the two rows and a
# band of CHANNEL_MIN between them, which the turned macro under u_window[2]
# sets. With less cell area the outline then falls below its aspect ratio.
set stack [expr {[tcl::mathfunc::max {*}[lmap {name orient} $north { height_of $name }]] +
                 [tcl::mathfunc::max {*}[lmap {name orient} $south { height_of $name }]]}]
set least [expr {int(ceil(($stack + $::env(CHANNEL_MIN)) / $row_height))}]
if {$rows < $least} {
  set rows $least
  set candidates [list $rows [expr {$rows + 1}] [expr {$rows + 2}]]
}
set core_rows $rows
foreach candidate $candidates {
  if {[off_grid [expr {$core_y + $candidate * $row_height}]] <= 1.2} {
    set core_rows $candidate
    break
  }
}
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]

# Every macro has pins on both of its upright edges. A met4 track outside
# such an edge, closer than a wire's half width and the spacing rule but not
# on the macro, can carry no wire that keeps the spacing to the macro's
# pins. The west edge of the turned u_trajectory[2] had one at 0.22 um, so
# the core widens by whole sites until every upright edge is clear of that
# distance, with the middle macros of both rows placed as below. The router's
# markers at that edge did not come from this track: with the edge clear
# they stayed, 0.39 to 0.62 um inside the macro, where its met4 wires enter
# the pins that the turn put on the west edge.
set met4 [[ord::get_db_tech] findLayer met4]
set met4_half [expr {0.5 * [$met4 getWidth] / $dbu}]
set met4_clear [expr {$met4_half + double([$met4 getSpacing]) / $dbu}]
# the platform's track grid, which make_tracks lays after the outline
set tracks [open $::env(PLATFORM_DIR)/make_tracks.tcl]
set track_lines [read $tracks]
close $tracks
if {![regexp -line {^make_tracks met4 -x_offset (\S+) -x_pitch (\S+)} $track_lines - met4_offset met4_pitch]} {
  error "no met4 tracks in the platform's make_tracks.tcl"
}
if {![regexp -line {^make_tracks met3 .*-y_offset (\S+) -y_pitch (\S+)} $track_lines - met3_offset met3_pitch]} {
  error "no met3 tracks in the platform's make_tracks.tcl"
}

proc track_gap {x side} {
  # distance from an upright edge to the nearest met4 track outside it
  set pitch $::met4_pitch
  if {$side eq "west"} {
    set gap [expr {fmod($x - $::met4_offset, $pitch)}]
  } else {
    set gap [expr {fmod($::met4_offset - $x, $pitch)}]
  }
  if {$gap < 0} {
    set gap [expr {$gap + $pitch}]
  }
  if {$gap > $pitch - 0.001} {
    set gap 0.0
  }
  return $gap
}
proc macro_columns {core_width} {
  # west x of each macro for a core width, the middle macro of each row on
  # the site grid halfway through the row's spare width
  set columns {}
  foreach row [list $::north $::south] {
    set first [width_of [lindex $row 0]]
    set spare [expr {$core_width - [row_width $row]}]
    set offset [expr {floor(($first + 0.5 * $spare) / $::site_width) * $::site_width}]
    lassign $row west - middle - east -
    dict set columns $west $::core_x
    dict set columns $middle [expr {$::core_x + $offset}]
    dict set columns $east [expr {$::core_x + $core_width - [width_of $east]}]
  }
  return $columns
}
proc edges_in_trap {core_width} {
  set trapped {}
  dict for {name x} [macro_columns $core_width] {
    foreach {edge side} [list $x west [expr {$x + [width_of $name]}] east] {
      set gap [track_gap $edge $side]
      if {$gap > $::met4_half + 0.001 && $gap < $::met4_clear - 0.001} {
        lappend trapped [format "%s %s %.2f um" $name $side $gap]
      }
    }
  }
  return $trapped
}
set widened 0
while {[llength [set trapped [edges_in_trap $core_width]]] > 0} {
  if {$widened >= 30} {
    error "no core width within 30 sites keeps the macro edges clear of met4 tracks: $trapped"
  }
  puts "floorplan: met4 track too near a macro edge at core width [format %.2f $core_width] um: $trapped"
  set core_width [expr {$core_width + $site_width}]
  incr widened
}
puts "floorplan: core widened by $widened sites so that no met4 track lies within [format %.2f $met4_clear] um outside a macro edge"
set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]
set die_width [expr {$core_right + $core_x}]
set die_height [expr {$core_top + $core_y}]

# each row's spare width is shared by its two channels, with the middle
# macro on the site grid
set columns [macro_columns $core_width]

# The turn puts the port-0 pins of u_trajectory[2] on its west edge. Each is
# a met4 stub 1.06 um long in a strip 0.62 um deep that holds none of the
# macro's met3 and met4 obstructions, and met4 is the top signal layer, so
# the router reaches them on met4 only. With the met4 track 0.24 um inside
# the edge its wires and via3 pads ran along the strip 0.19 to 0.23 um from
# the obstructions (0.3 um, and 0.4 um to wide metal, apply). The macro
# therefore stands west of the core edge by as much as puts a met4 track
# 0.10 um inside its west edge, where a via3 on the pin keeps its spacing.
# The core keeps the width that the check above gives with the macro flush.
set pin_track_inset 0.10
set x [dict get $columns trajectory2]
set track [expr {$met4_offset + floor(($x + $pin_track_inset - $met4_offset) / $met4_pitch + 1e-9) * $met4_pitch}]
dict set columns trajectory2 [expr {$track - $pin_track_inset}]

set channels {}
foreach row [list $north $south] {
  lassign $row west - middle - east -
  lappend channels [expr {[dict get $columns $middle] - $core_x - [width_of $west]}] \
    [expr {[dict get $columns $east] - [dict get $columns $middle] - [width_of $middle]}]
}
set north_west [lindex $channels 0]
set south_west [lindex $channels 2]
if {[tcl::mathfunc::min {*}$channels] < $::env(CHANNEL_WIDE)} {
  error [format "channels of %s um, narrower than %s um" [lmap width $channels { format %.2f $width }] $::env(CHANNEL_WIDE)]
}

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y $core_right $core_top]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# port 0 has its data pins on the bottom edge and its control pins low on
# the west edge. The rows turn the data to the band and the control pins to
# a channel, and the turned u_trajectory[2] (R270) has its data on the west
# edge, in the channel beside u_trajectory[1], and its control pins on the
# north edge, facing the band.
proc place_slot {name x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [dict get $::macros $name]
  $inst setOrient [dict get [concat $::north $::south] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# north row, flush with the core top
place_slot trajectory0 $core_x [expr {$core_top - [height_of trajectory0]}]
place_slot window1 [expr {$core_x + [width_of trajectory0] + $north_west}] [expr {$core_top - [height_of window1]}]
place_slot window2 [expr {$core_right - [width_of window2]}] [expr {$core_top - [height_of window2]}]

# south row, flush with the core bottom
place_slot window0 $core_x $core_y
place_slot trajectory1 [expr {$core_x + [width_of window0] + $south_west}] $core_y
place_slot trajectory2 [dict get $columns trajectory2] $core_y

# The turned macro is raised until its west-edge pins are centred on met3
# tracks, as the router's met4 stubs into them run on those tracks. Its
# port-0 pins share one offset from that grid.
set pin [[[dict get $macros trajectory2] findITerm {din0[0]}] getBBox]
set lift [expr {fmod($met3_offset - 0.5 * ([$pin yMin] + [$pin yMax]) / $dbu, $met3_pitch)}]
if {$lift < 0} {
  set lift [expr {$lift + $met3_pitch}]
}
[dict get $macros trajectory2] setPlacementStatus PLACED
place_slot trajectory2 [dict get $columns trajectory2] [expr {$core_y + $lift}]

# The offset that puts a met4 track 0.10 um inside the turned macro's west
# edge leaves the grid's nearest tracks 0.60 um inside its east edge and
# 0.32 um beyond it, as the macro is 416.54 um wide, and no offset serves
# both edges. Three tie-offs of port-1 pins enter on that edge, and the
# router took them along the pin strip from the inner track and onto the
# outer one, 0.33 um from the macro's met4 obstructions where 0.4 um applies.
# Every met4 track that near an upright macro edge therefore leaves the grid,
# and one more is laid 0.10 um inside the turned macro's east edge, where a
# via3 on each pin clears the macro's met3 obstruction 0.62 um deep. The
# stub that the router draws from addr1[1] on that track runs 0.37 um from
# the macro's met4 obstruction above the pin, where 0.4 um applies. At
# 0.06 um inside, the stubs of two tie-offs on that edge overlapped their pins
# by only 0.21 um, which failed the router's check and the deck's m4.1
# width rule, so the track stays at 0.10 um.
set east_track_inset 0.10
set met4_grid [$block findTrackGrid $met4]
set columns_x {}
set dropped {}
foreach x [$met4_grid getGridX] {
  set trapped 0
  dict for {name inst} $macros {
    set box [$inst getBBox]
    foreach gap [list [expr {[$box xMin] - $x}] [expr {$x - [$box xMax]}]] {
      if {$gap > $met4_half * $dbu && $gap < $met4_clear * $dbu} {
        set trapped 1
      }
    }
  }
  if {$trapped} {
    lappend dropped [format %.2f [expr {double($x) / $dbu}]]
  } else {
    lappend columns_x $x
  }
}
set added [expr {[[[dict get $macros trajectory2] getBBox] xMax] - round($east_track_inset * $dbu)}]
set columns_x [lsort -integer -unique [concat $columns_x $added]]

set rows_y [$met4_grid getGridY]
set step_x [expr {round($met4_pitch * $dbu)}]
set step_y [expr {[lindex $rows_y 1] - [lindex $rows_y 0]}]
odb::dbTrackGrid_destroy $met4_grid
set met4_grid [odb::dbTrackGrid_create $block $met4]
set start [lindex $columns_x 0]
set count 1
foreach x [lrange $columns_x 1 end] {
  if {$x == $start + $count * $step_x} {
    incr count
    continue
  }
  $met4_grid addGridPatternX $start $count $step_x
  set start $x
  set count 1
}
$met4_grid addGridPatternX $start $count $step_x
$met4_grid addGridPatternY [lindex $rows_y 0] [llength $rows_y] $step_y
puts [format "floorplan: met4 tracks left out at x = %s um, one added at %.2f um" [join $dropped {, }] [expr {double($added) / $dbu}]]

# keep-outs
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
dict for {name inst} $macros {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# met4 blockages fill the strip between the turned macro's west edge and its
# met4 obstructions, over the obstructions' spans, so that no wire runs along
# the strip from one pin to the next
set turned [dict get $macros trajectory2]
set transform [$turned getTransform]
set west_edge [[$turned getBBox] xMin]
foreach obstruction [[$turned getMaster] getObstructions] {
  if {[$obstruction getTechLayer] ne $met4} continue
  set corners [list [odb::new_Point [$obstruction xMin] [$obstruction yMin]] \
    [odb::new_Point [$obstruction xMax] [$obstruction yMax]]]
  foreach corner $corners {
    $transform apply $corner
  }
  set x_low [tcl::mathfunc::min {*}[lmap corner $corners { $corner x }]]
  lassign [lsort -integer [lmap corner $corners { $corner y }]] y_low y_high
  if {$x_low > $west_edge && $x_low < $west_edge + 2 * $dbu} {
    odb::dbObstruction_create $block $met4 $west_edge $y_low $x_low $y_high
  }
}

# The channels take logic, as the plan has the loops reach across them,
# but soft blockages keep each channel's mouth, the part nearest the band,
# free for the routes between the channel and the band.
proc mouth_blockage {west east side} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set depth [expr {round($::env(CHANNEL_MOUTH) * $dbu)}]
  set left [[dict get $::macros $west] getBBox]
  set right [[dict get $::macros $east] getBBox]
  if {$side eq "north"} {
    set y_low [expr {min([$left yMin], [$right yMin])}]
    set y_high [expr {max([$left yMin], [$right yMin]) + $depth}]
  } else {
    set y_low [expr {min([$left yMax], [$right yMax]) - $depth}]
    set y_high [expr {max([$left yMax], [$right yMax])}]
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] [$left xMax] $y_low [$right xMin] $y_high]
  $blockage setSoft
}
mouth_blockage trajectory0 window1 north
mouth_blockage window1 window2 north
mouth_blockage window0 trajectory1 south
mouth_blockage trajectory1 trajectory2 south

# Every route between a channel's logic and the band leaves through the
# mouth, and with the channels filled as densely as the band the global
# route of the first open-channel floorplan overflowed there and sent some
# fifty nets over the south macros. A partial blockage holds the rest of
# each channel to CHANNEL_DENSITY percent of its sites.
proc channel_blockage {west east side} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set depth [expr {round($::env(CHANNEL_MOUTH) * $dbu)}]
  set left [[dict get $::macros $west] getBBox]
  set right [[dict get $::macros $east] getBBox]
  if {$side eq "north"} {
    set y_low [expr {max([$left yMin], [$right yMin]) + $depth}]
    set y_high [expr {min([$left yMax], [$right yMax])}]
  } else {
    set y_low [expr {max([$left yMin], [$right yMin])}]
    set y_high [expr {min([$left yMax], [$right yMax]) - $depth}]
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] [$left xMax] $y_low [$right xMin] $y_high]
  $blockage setSoft
  $blockage setMaxDensity $::env(CHANNEL_DENSITY)
}
channel_blockage trajectory0 window1 north
channel_blockage window1 window2 north
channel_blockage window0 trajectory1 south
channel_blockage trajectory1 trajectory2 south

# The port-0 data pins of the macros in both rows face the band, and the
# cells that the placer packs in front of them leave the pins' wires no room
# to turn: with the widened core the global route overflowed 72 times, on
# met3 above u_trajectory[1]'s data pins. A partial blockage beyond the halo
# holds a strip PIN_FACE_DEPTH deep in front of each of those edges to
# PIN_FACE_DENSITY percent of its sites. The faces of u_window[2] and of the
# turned macro lie at the band's east end and in a channel, which the
# blockages above already hold.
proc pin_face_blockage {name side} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  set depth [expr {round($::env(PIN_FACE_DEPTH) * $dbu)}]
  set box [[dict get $::macros $name] getBBox]
  if {$side eq "north"} {
    set y_low [expr {[$box yMax] + $halo}]
  } else {
    set y_low [expr {[$box yMin] - $halo - $depth}]
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] [$box xMin] $y_low [$box xMax] [expr {$y_low + $depth}]]
  $blockage setSoft
  $blockage setMaxDensity $::env(PIN_FACE_DENSITY)
}
foreach {name side} {trajectory0 south window1 south window0 north trajectory1 north} {
  pin_face_blockage $name $side
}

# the band's east end, between u_window[2] and the turned macro, faces the
# port-0 pins of both and is kept for their routes
set north_box [[dict get $macros window2] getBBox]
set south_box [[dict get $macros trajectory2] getBBox]
set blockage [odb::dbBlockage_create $block [$south_box xMin] [$south_box yMax] [$south_box xMax] [$north_box yMin]]
$blockage setSoft

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL)

# clock mux and root gates packed into the rows above the mouth of the
# channel that brings the clocks in, so the core tree starts near the middle
# of the band. The cells are fixed rather than fenced, because the placer
# counts every blockage in the block against a fence's area and finds no
# room in a small fence beside the channel blockages.
set clock_roots {}
foreach inst [$block getInsts] {
  if {[regexp {^u_(clock_mux|load_gate|backward_gate|output_gate)/} [$inst getName]]} {
    lappend clock_roots [list [$inst getName] $inst]
  }
}
set clock_roots [lmap entry [lsort -index 0 $clock_roots] { lindex $entry 1 }]
set mouth_west [[dict get $macros window0] getBBox]
set mouth_east [[dict get $macros trajectory1] getBBox]
set clock_left [$mouth_west xMax]
set clock_right [$mouth_east xMin]
set clock_bottom [expr {max([$mouth_west yMax], [$mouth_east yMax]) + $halo}]

set rows_above {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $clock_bottom && [$box xMin] <= $clock_left && [$box xMax] >= $clock_right} {
    lappend rows_above [list [$box yMin] $row]
  }
}
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isFixed] && [$box yMin] >= $clock_bottom && [$box xMax] > $clock_left && [$box xMin] < $clock_right} {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set step [$site getWidth]
set queue $clock_roots
foreach entry [lsort -integer -index 0 $rows_above] {
  lassign $entry y row
  set origin [lindex [$row getOrigin] 0]
  set x [expr {$origin + int(ceil(double($clock_left - $origin) / $step)) * $step}]
  set blocked [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set width [[$inst getMaster] getWidth]
    foreach span $blocked {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        set x [expr {$origin + int(ceil(double($high - $origin) / $step)) * $step}]
      }
    }
    if {$x + $width > $clock_right} break
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width}]
    set queue [lrange $queue 1 end]
  }
  if {![llength $queue]} break
}
if {[llength $queue]} {
  error "[llength $queue] clock root cells do not fit above the clock channel"
}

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
  set west_box [[dict get $::macros $west] getBBox]
  set east_box [[dict get $::macros $east] getBBox]
  list [expr {double([$west_box xMax]) / $dbu}] [expr {double([$east_box xMin]) / $dbu}]
}

# streams from the west into the band, inputs below the clock
set band_low [expr {$core_y + [height_of window0] + $::env(MACRO_HALO)}]
set band_high [expr {$core_top - [height_of trajectory0] - $::env(MACRO_HALO)}]
set west_pins [concat [bus in_tdata 64] in_tvalid in_tlast in_tready bm_reset_n clk_bm \
  done_irq out_tready out_tlast out_tvalid [lreverse [bus out_tdata 64]]]
place_edge_pins $west_pins west $::env(PIN_LAYER_HORIZONTAL) $band_low $band_high

# ring and scan through the western north channel
lassign [channel_span trajectory0 window1] low high
set north_pins [concat [bus ring_in_data 8] ring_in_frame cfg_reset_n clk_cfg ring_out_frame [bus ring_out_data 8] \
  [bus scan_in 8] test_mode scan_clk scan_enable [bus scan_out 8]]
place_edge_pins $north_pins north $::env(PIN_LAYER_VERTICAL) $low $high

# clock sources and select through the western south channel, below the mux
lassign [channel_span window0 trajectory1] low high
place_edge_pins {clk_ch rate_select core_reset_n clk_ref} south $::env(PIN_LAYER_VERTICAL) $low $high

source [file join [file dirname [info script]] scan_replace.tcl]

# scan netlist area, kept for the floorplan check
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area

set macro_core [expr {$core_width * $core_height - $macro_area}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, aspect %.3f" \
  $die_width $die_height $core_width $core_height [expr {$core_width / $core_height}]]
puts [format "floorplan: cells %.0f um2 with scan, %.0f um2 without, macros %.0f um2" $cell_area $logic_area $macro_area]
puts [format "floorplan: utilization %.2f%% of the core beside the macros, %.2f%% without scan" \
  [expr {100.0 * $cell_area / $macro_core}] [expr {100.0 * $logic_area / $macro_core}]]
puts [format "floorplan: channels %.2f and %.2f um (north), %.2f and %.2f um (south)" {*}$channels]
foreach {name orient} [concat $north $south] {
  set inst [dict get $macros $name]
  puts [format "floorplan: %-12s %-6s at (%.2f, %.2f) um" $name $orient \
    [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] yMin]) / $dbu}]]
}
puts [format "floorplan: %d clock root cells from (%.2f, %.2f) um up to row %.2f um" [llength $clock_roots] \
  [expr {double($clock_left) / $dbu}] [expr {double($clock_bottom) / $dbu}] [expr {double($y) / $dbu}]]

write_db $::env(BUILD_DIR)/floorplan/$::env(DESIGN_NAME).odb
