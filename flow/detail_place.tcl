source [file join [file dirname [info script]] load.tcl]
read_db $::env(BUILD_DIR)/global_placed.odb
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(PLACE_THREADS)

# A tie cell beside some cells breaks npc.2, so it keeps one site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]

write_db $::env(BUILD_DIR)/placed.odb
