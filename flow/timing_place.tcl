source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format short \
  -fields {input_pin}
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew}
