# timing, with the slow corner setting every setup figure
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {![check_setup -verbose -unconstrained_endpoints]} {
  error "unconstrained endpoints"
}
report_design_area
