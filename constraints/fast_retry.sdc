set mode fast_retry
set core_clock clk_ch

# operation with test mode and scan shift off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

# scan flops select D while scan_enable is low, which their Liberty arcs do
# not show, so the scan inputs reach no register in operation
set_case_analysis 0 [get_ports {scan_in[*]}]

# scan_clk reaches only the test branches of the three clock roots, which
# test_mode closes, so it is held low rather than left as an untimed input
set_case_analysis 0 [get_ports scan_clk]

# the clk_ref gate is enabled by a register, which case analysis cannot hold,
# so its clock arc is cut to leave clk_ch alone in the core
set_disable_timing -from CLK -to GCLK [get_cells u_clock_mux/u_ref_gate]

source [file join [file dirname [info script]] common.sdc]
