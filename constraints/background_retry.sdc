set mode background_retry
set core_clock clk_ref

# operation with test mode and scan shift off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

# Scan flops select D while scan_enable is low, which their Liberty arcs do not
# show, so the scan inputs reach no register in this mode.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Only clk_ref reaches the core in background retry. The clk_ch gate is enabled
# by a register, which case analysis cannot hold, so its clock arc is cut instead.
set_disable_timing -from CLK -to GCLK [get_cells u_clock_mux/u_ch_gate]

source [file join [file dirname [info script]] common.sdc]
