source $::env(PROJECT_DIR)/constraints/func.sdc

# The flow leaves scan_en free, so that the shift paths between scan flip-flops are timed at the functional clock
# and get hold repair. Sign-off holds scan_en at 0 in func and at 1 in shift, so this file is read by the flow only.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_reference -max [expr {0.50 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_reference -min 0 [get_ports scan_en]

# scan_en settles during the shift clock's 10 ns, so setup from it is not repaired at the functional period; its hold stays timed
set_false_path -setup -from [get_ports scan_en]

# Repair splits nets of more than 20 loads. At global placement 98.4% of the nets have 20 loads or fewer, and the
# rest are wide selects and enables whose loads spread across a unit; the worst slews of run 07 sat at the loads of
# two of them (21 and 82 loads).
set_max_fanout 20 [current_design]

# The banks' address and data pins lost 17 ps of hold between the global-route estimate and extraction (run 07),
# 7 ps more than the flow's hold margin, so their clock pins carry 10 ps more hold uncertainty in the flow.
foreach bank [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"] {
  set_clock_uncertainty -hold 18 [get_pins [get_full_name $bank]/clk]
}
