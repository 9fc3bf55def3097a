source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc read_extracted {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_state {label} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  utl::info FLW 951 [format "ECO %s: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance violations" \
    $label $setup $hold $slew $capacitance]
  return [list $setup $hold $slew $capacitance]
}

# extracted wires before the round
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(ECO_RESULTS_DIR)/eco_before.spef
write_spef $spef
read_extracted $spef
lassign [report_state "before"] setup hold slew capacitance
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1

# a clean routed design passes through unchanged
if {$setup >= 0 && $hold >= 0 && $slew == 0 && $capacitance == 0} {
  utl::info FLW 952 "ECO: nothing to repair, the routed design is written as it is"
  write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(ECO_RESULTS_DIR)/6_1_fill.sdc
  exit
}

# cells, places and net pins before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# The resizer times a net that it changes from its own source, the incremental global route; read after that
# estimate, the extracted wires stand for every net that the repair leaves alone.
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
read_extracted $spef
report_state "extracted, resizer source set"

# Repair on extracted wires needs little timing margin: 2 ps of setup and 5 ps of hold cover the changed nets'
# estimates, where 20 ps of hold would take in 16,151 endpoints (run 09 probe on run 07's design). Slew
# keeps the flow's margin, since the repair still reads only the driver's slew.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup -setup_margin 2 -verbose
repair_timing -hold -hold_margin 5 -verbose
report_state "after repair, changed nets estimated"
detailed_placement
check_placement

# every net on a new, resized or moved cell, or whose pins changed, loses its wires and is routed again
set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
utl::info FLW 950 "ECO: [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# extracted wires after the round
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_RESULTS_DIR)/eco_after.spef
read_extracted $::env(ECO_RESULTS_DIR)/eco_after.spef
report_state "after"
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1

write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS_DIR)/6_1_fill.sdc
