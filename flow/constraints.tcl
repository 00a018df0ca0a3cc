# a pattern that the netlist lost is only a warning in the timer, so any
# such warning stops the stage
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set messages [utl::teeStringEnd]
if {[regexp {not found|no valid objects} $messages]} {
  error "the SDC names objects that the netlist does not have"
}

source $::env(PLATFORM_DIR)/setRC.tcl
