source /opt/signoff/sdc.tcl

# clocks
set core_period 10000.0
set config_period 10000.0
set crossing_bound 888.8
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period $config_period [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ideal until the flow has built the tree; sign-off reads this file with the tree built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan enable held high, so every flip-flop shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the bank macro has only a typical view, so it is derated by 10% at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# clk ports; the functional ports keep their fractions of the shift clock, so that no endpoint is left untimed
set core_reference [at_mean_arrival clk]

# samples, west edge
set sample_inputs [get_ports {sample_valid sample_last sample_data[*]}]
set_input_delay {*}$core_reference -max [expr {0.40 * $core_period}] $sample_inputs
set_input_delay {*}$core_reference -min 0 $sample_inputs
set_output_delay {*}$core_reference -max [expr {0.40 * $core_period}] [get_ports sample_ready]
set_output_delay {*}$core_reference -min 0 [get_ports sample_ready]

# results, east edge
set result_outputs [get_ports {result_valid result_last result_data[*]}]
set_input_delay {*}$core_reference -max [expr {0.50 * $core_period}] [get_ports result_ready]
set_input_delay {*}$core_reference -min 0 [get_ports result_ready]
set_output_delay {*}$core_reference -max [expr {0.50 * $core_period}] $result_outputs
set_output_delay {*}$core_reference -min 0 $result_outputs

# reference bus, north in and south out
set reference_inputs [get_ports {ref_in_valid ref_in_data[*]}]
set reference_outputs [get_ports {ref_out_valid ref_out_data[*]}]
set_input_delay {*}$core_reference -max [expr {0.50 * $core_period}] $reference_inputs
set_input_delay {*}$core_reference -min 0 $reference_inputs
set_output_delay {*}$core_reference -max [expr {0.50 * $core_period}] $reference_outputs
set_output_delay {*}$core_reference -min 0 $reference_outputs

# scan chains 0 to 14, east edge
set_input_delay {*}$core_reference -max [expr {0.50 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_reference -min 0 [get_ports scan_en]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_reference -max [expr {0.50 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max [expr {0.50 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs

# cfg_clk ports
set config_reference [at_mean_arrival cfg_clk]

# register port, east edge
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$config_reference -max [expr {0.50 * $config_period}] $register_inputs
set_input_delay {*}$config_reference -min 0 $register_inputs
set_output_delay {*}$config_reference -max [expr {0.50 * $config_period}] $register_outputs
set_output_delay {*}$config_reference -min 0 $register_outputs

# scan chain 15 holds the cfg_clk flip-flops
set_input_delay {*}$config_reference -max [expr {0.50 * $config_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$config_reference -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$config_reference -max [expr {0.50 * $config_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$config_reference -min 0 [get_ports {scan_out[15]}]

# asynchronous resets, each anchored at zero on its own clock for the bound below
set_input_delay 0 {*}$core_reference [get_ports rst_n]
set_input_delay 0 {*}$config_reference [get_ports cfg_rst_n]
set reset_inputs [get_ports {rst_n cfg_rst_n}]

# both resets are asynchronous at the pins and reach only two-stage synchronizers, so they keep the functional bound of one core period
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs

# the reset pins are asynchronous, so a hold check against a clock has no meaning; their synchronizers settle any change near an edge
set_false_path -hold -from $reset_inputs

# register port handshake
proc crossing_endpoints {launch capture} {
  set reached {}
  foreach pin [get_fanout -from [all_registers -clock $launch -output_pins] -endpoints_only -flat] {
    dict set reached [get_full_name $pin] 1
  }
  set found {}
  foreach pin [all_registers -clock $capture -data_pins] {
    if {[dict exists $reached [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  if {![llength $found]} {
    error "no path from $launch registers reaches a $capture register"
  }
  return $found
}
set core_to_config [crossing_endpoints clk cfg_clk]
set config_to_core [crossing_endpoints cfg_clk clk]

# the request toggle, the acknowledge toggle and the reset copies cross through two-stage synchronizers, and the
# request fields and read data are held stable while a toggle crosses, so each crossing keeps the functional bound of one core period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $core_to_config
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to $config_to_core

# the clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks clk] -to $core_to_config
set_false_path -hold -from [get_clocks cfg_clk] -to $config_to_core
