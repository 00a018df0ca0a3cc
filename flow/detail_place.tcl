source [file join [file dirname [info script]] load.tcl]
read_db $::env(BUILD_DIR)/global_place/$::env(DESIGN_NAME).odb
source [file join [file dirname [info script]] constraints.tcl]
set_thread_count $::env(PLACE_THREADS)

# a tie cell beside some cells breaks npc.2, so it keeps a site free each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement

global_connect
estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]

write_db $::env(BUILD_DIR)/place/$::env(DESIGN_NAME).odb
