set mode scan_shift
set core_clock scan_clk

# test mode with the scan chains shifting
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_enable]

source [file join [file dirname [info script]] common.sdc]
