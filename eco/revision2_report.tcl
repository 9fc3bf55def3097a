# Revision 2, session 4 of 4: the scratch route spliced into the patched design, the untouched nets' wires, fill,
# extraction and timing after the patch
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_patched.odb eco_patched.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(PROJECT_DIR)/eco/patch_procs.tcl

# The patch's nets as session 3 routed them. read_def's incremental mode reads only components and pins; its
# floorplan mode reads nets and vias as well, and eco_routes.def holds nothing else, so it adds the patch's wires (and
# any via that the router made) and leaves every other object as it is.
# The old nets of eco/route_free_nets.txt lose their wires first, since session 3 routed them again.
set stream [open $::env(RESULTS_DIR)/eco_touched.txt]
set patch [split [string trim [read $stream]] "\n"]
close $stream
set stream [open $::env(RESULTS_DIR)/eco_route_nets.txt]
set routed [split [string trim [read $stream]] "\n"]
close $stream
set free [dict create]
foreach name [lrange $routed [llength $patch] end] {
  dict set free $name 1
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
read_def -floorplan_initialize $::env(RESULTS_DIR)/eco_routes.def
write_db $::env(RESULTS_DIR)/eco_routed.odb

# wires of every other net that the patch left alone, against session 1's record of release 1.1's database
set kept 0
set changed 0
set stream [open $::env(RESULTS_DIR)/eco_kept_wires.txt]
while {[gets $stream line] >= 0} {
  set name [lindex $line 0]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 959 "ECO report: net $name, routed before the patch, is gone"
  }
  if {[dict exists $free $name]} {
    continue
  }
  incr kept
  if {[wire_signature $net] ne [lrange $line 1 end]} {
    incr changed
    if {$changed <= 20} {
      utl::warn FLW 960 "ECO report: wires of untouched net $name changed: [lrange $line 1 end] before, [wire_signature $net] after"
    }
  }
}
close $stream
utl::info FLW 962 "ECO report: $kept nets kept their wires through the patch, $changed of them changed in routing; [dict size $free] old nets were routed again with the patch's nets (eco/route_free_nets.txt)"
if {$changed} {
  utl::error FLW 968 "ECO report: $changed untouched nets were routed again"
}

set unrouted 0
foreach name $routed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
    utl::warn FLW 969 "ECO report: $name has no wires"
  }
}
if {$unrouted} {
  utl::error FLW 970 "ECO report: $unrouted patch nets are not routed"
}

# the gaps that new cells left
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement
# The database is written before extraction, which orders the wire of every net (all 150,543 in run 16's first
# routed database, whose GDS then read 46,387 V1 enclosures on M2 across the die and 709 of the database's shapes
# missing in sign-off's DRC). Release 1.1's database, written before its extraction, holds no ordered wire.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_after.spef
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
utl::info FLW 951 [format "ECO after: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance violations" \
  $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
set patch [get_cells {ingest/stalls/* registers/eco_*}]
report_checks -path_delay max -through [get_pins -of_objects $patch] -group_path_count 5 -format end -digits 1
report_checks -path_delay min -through [get_pins -of_objects $patch] -group_path_count 5 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1

session_end "ECO report"
