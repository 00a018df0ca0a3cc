source [file join [file dirname [info script]] load.tcl]
read_db $::env(EXTRACT_DB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]

foreach {via ohms} $::env(CUT_RESISTANCE) {
  [[ord::get_db_tech] findLayer $via] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
