source [file join [file dirname [info script]] load.tcl]
read_db $::env(BUILD_DIR)/floorplan/$::env(DESIGN_NAME).odb

# supply nets, the macros' vccd1 and vssd1 included
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# met5 straps cross the whole block and the macros, with block pins at both
# the west and east ends, as from a ring in the SoC
set width $::env(SUPPLY_STRAP_WIDTH)
set pitch $::env(SUPPLY_STRAP_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $width -pitch $pitch -offset [expr {$pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $width -pitch $pitch -offset [expr {$pitch / 2}] -extend_to_boundary

# the met4 sides of a turned macro's supply rings run east to west, parallel
# to the met5 straps, so no regular strap lands on them. A strap of each net
# is added over the rings' south sides, which lie below the first regular
# strap while the macro stands on the south core edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [[$block getCoreArea] yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} continue
  set transform [$inst getTransform]
  set sides {}
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] ni {POWER GROUND}} continue
    set lowest 1e12
    foreach mpin [[$pin getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "met4"} continue
        set corners [list [odb::new_Point [$box xMin] [$box yMin]] [odb::new_Point [$box xMax] [$box yMax]]]
        foreach corner $corners {
          $transform apply $corner
        }
        lassign [lmap corner $corners { $corner x }] x_low x_high
        lassign [lmap corner $corners { $corner y }] y_low y_high
        if {abs($x_high - $x_low) > abs($y_high - $y_low)} {
          set lowest [expr {min($lowest, 0.5 * ($y_low + $y_high))}]
        }
      }
    }
    lappend sides [list [expr {($lowest - $core_bottom) / $dbu}] [[$pin getNet] getName]]
  }
  lassign [lsort -real -index 0 $sides] first second
  set spacing [expr {[lindex $second 0] - [lindex $first 0] - $width}]
  add_pdn_stripe -grid core -layer met5 -width $width -pitch $pitch -spacing $spacing -offset [lindex $first 0] \
    -number_of_straps 1 -nets [list [lindex $first 1] [lindex $second 1]] -extend_to_boundary
  puts [format "grid: met5 straps on %s and %s at %.2f and %.2f um above the core for %s" \
    [lindex $first 1] [lindex $second 1] [lindex $first 0] [lindex $second 0] [$inst getName]]
}

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# macro rings on met4 joined to the met5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8} \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)] -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(BUILD_DIR)/grid/$::env(DESIGN_NAME).odb
