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
