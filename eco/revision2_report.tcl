# Revision 2, session 4 of 4: the scratch route spliced into the patched design, the untouched nets' wires, the
# router's check beside the routed nets, fill, extraction and timing after the patch
source $::env(SCRIPTS_DIR)/load.tcl
# the first attempt splices into session 1's patched design, a later one into the last attempt's spliced design
if {[file exists $::env(RESULTS_DIR)/eco_spliced.odb]} {
  load_design eco_spliced.odb eco_patched.sdc
} else {
  load_design eco_patched.odb eco_patched.sdc
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(PROJECT_DIR)/eco/patch_procs.tcl

# The nets as session 3 routed them. read_def's incremental mode reads only components and pins; its floorplan mode
# reads nets and vias as well, and eco_routes.def holds nothing else, so it adds the routed nets' wires (and any via
# that the router made) and leaves every other object as it is. The nets that session 3 routed again lose their
# wires first. eco_route_all_nets.txt lists every net that any attempt routed.
set stream [open $::env(RESULTS_DIR)/eco_touched.txt]
set patch [split [string trim [read $stream]] "\n"]
close $stream
set stream [open $::env(RESULTS_DIR)/eco_route_nets.txt]
set routed [split [string trim [read $stream]] "\n"]
close $stream
set all_file $::env(RESULTS_DIR)/eco_route_all_nets.txt
set free [dict create]
if {[file exists $all_file]} {
  set stream [open $all_file]
  foreach name [split [string trim [read $stream]] "\n"] {
    dict set free $name 1
  }
  close $stream
}
foreach name $routed {
  dict set free $name 1
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
read_def -floorplan_initialize $::env(RESULTS_DIR)/eco_routes.def
write_db $::env(RESULTS_DIR)/eco_spliced.odb
set stream [open $all_file w]
puts -nonewline $stream [join [lmap name [lsort [dict keys $free]] { string cat $name "\n" }] ""]
close $stream
foreach name $patch {
  dict unset free $name
}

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
utl::info FLW 962 "ECO report: $kept nets kept their wires through the patch, $changed of them changed in routing; [dict size $free] old nets were routed again with the patch's nets (eco/route_free_nets.txt and the attempts' own checks)"
if {$changed} {
  utl::error FLW 968 "ECO report: $changed untouched nets were routed again"
}

set unrouted 0
foreach name [concat $patch [dict keys $free]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
    utl::warn FLW 969 "ECO report: $name has no wires"
  }
}
if {$unrouted} {
  utl::error FLW 970 "ECO report: $unrouted patch nets are not routed"
}

# The router's own check on the spliced layout, beside the nets that this attempt routed. In session 3 every other
# net is a special net, and there the router's check ended with no violation in try G of run 16; the same check on
# try G's spliced database found 797 in the windows below: old wires across the new flip-flops' M2 shapes, shorts
# and corner spacings between the patch's wires and old wires (sign-off's LVS found 42 such shorts and its DRC 83
# such corner spacings on the windows that it drew), and 423 among old nets and cells only, of the kinds that
# release 1.1's database has in the same region as well. The nets in the violations that touch a patch net or a new
# cell go to eco_repair_nets.txt, and the next attempt of sessions 2 to 4 (make rev2-eco) routes them again, in the
# design spliced here.
set ::new_cell_patterns {ingest/stalls/* registers/eco_* eco_repair_* eco_hold_* eco_scan_enable_*}
proc is_new_cell {name} {
  foreach pattern $::new_cell_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set routed_set [dict create]
foreach name [concat $patch [dict keys $free]] {
  dict set routed_set $name 1
}
# The check runs on windows of 40 um that hold a routed point of eco_routes.def, each 1 um wider on every side:
# over the whole die it was killed for memory at 44 GB after ten minutes (run 16), and one window of 40 um peaks near
# 8 GB at four threads.
# The check works in tiles of seven global-route cells, and on the flow's cells of 0.57 um it reported markers beside
# the cells' edges, a via's enclosure next to an edge read as a notch and as end-of-line keep-outs (run 18: 697
# violations among release 1.1's own wires in try J's windows, and the same markers on the scratch session's DEF);
# with cells three times as large, none of them stood in the window of x 100-140 um, y 80-120 um.
# The check runs on cells three times as large, and the flow's grid is set back after it.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
if {[llength $grid_x] < 2 || [llength $grid_y] < 2} {
  utl::error FLW 963 "ECO check: the database has no global-route grid"
}
set cell_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set cell_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set die [$block getDieArea]
$grid resetGrid
$grid addGridPatternX [lindex $grid_x 0] [expr {[llength $grid_x] / 3}] [expr {3 * $cell_x}]
$grid addGridPatternY [lindex $grid_y 0] [expr {[llength $grid_y] / 3}] [expr {3 * $cell_y}]
set units [$block getDbUnitsPerMicron]
set window [expr {40 * $units}]
set stream [open $::env(RESULTS_DIR)/eco_routes.def]
set windows [dict create]
foreach {all x y} [regexp -all -inline {\( (-?\d+) (-?\d+)} [read $stream]] {
  dict set windows [list [expr {$x / $window}] [expr {$y / $window}]] 1
}
close $stream
set attempt $::env(ECO_ATTEMPT)
set check_report $::env(REPORTS_DIR)/eco_spliced_drc_$attempt.rpt
set text ""
set seen [dict create]
foreach key [lsort [dict keys $windows]] {
  lassign $key i j
  set box [list [expr {max([$die xMin], $i * $window - $units)}] [expr {max([$die yMin], $j * $window - $units)}] \
    [expr {min([$die xMax], ($i + 1) * $window + $units)}] [expr {min([$die yMax], ($j + 1) * $window + $units)}]]
  drt::check_drc -box $box -output_file $check_report.window
  set stream [open $check_report.window]
  # a violation in the overlap of two windows is counted once
  foreach item [regexp -all -inline {violation type: [^\n]*\n\s*srcs: [^\n]*\n\s*bbox = [^\n]*} [read $stream]] {
    if {![dict exists $seen $item]} {
      dict set seen $item 1
      append text $item "\n"
    }
  }
  close $stream
}
file delete $check_report.window
$grid resetGrid
$grid addGridPatternX [lindex $grid_x 0] [llength $grid_x] $cell_x
$grid addGridPatternY [lindex $grid_y 0] [llength $grid_y] $cell_y
if {[$grid getGridX] ne $grid_x || [$grid getGridY] ne $grid_y} {
  utl::error FLW 964 "ECO check: the global-route grid was not set back"
}
set stream [open $check_report w]
puts -nonewline $stream $text
close $stream
utl::info FLW 949 "ECO check: the router's check ran on [dict size $windows] windows of 40 um that hold the routed points of eco_routes.def"
# Every kind with a routed net or a new cell is routed again. Try I (run 17) acted only on shorts and corner
# spacings, since on the flow's fine grid the other kinds stood by the hundred among release 1.1's own wires; sign-off's
# routing check then found 77 end-of-line and spacing markers beside the patch as well.
set acted 0
set patch_kinds [dict create]
set other_kinds [dict create]
set blocking [dict create]
set total 0
foreach {all kind sources layer} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = [^\n]* on Layer (\S+)} $text] {
  incr total
  set touches 0
  set nets {}
  # names keep the router's backslashes (unit_response_data\[112\]), as in the database: split, not read as a list
  foreach source [split [string trim $sources] " "] {
    set name [string range $source [expr {[string first : $source] + 1}] end]
    if {[string match net:* $source]} {
      set net [$block findNet $name]
      if {[dict exists $routed_set $name]} {
        set touches 1
        lappend nets $name
      } elseif {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        lappend nets $name
      }
    } elseif {[string match inst:* $source] && [is_new_cell $name]} {
      set touches 1
    }
  }
  if {$touches} {
    dict incr patch_kinds "$kind on $layer"
    incr acted
    foreach name $nets {
      dict set blocking $name 1
    }
  } else {
    dict incr other_kinds "$kind on $layer"
  }
}
if {[string first "violation type:" $text] >= 0 && $total == 0} {
  utl::error FLW 944 "ECO check: $check_report could not be read"
}
set in_patch [tcl::mathop::+ 0 {*}[dict values $patch_kinds]]
utl::info FLW 945 "ECO check: the router's check found $total violations: $in_patch with a patch net or new cell ($patch_kinds), [expr {$total - $in_patch}] among old nets and cells only ($other_kinds); [dict size $blocking] nets in the violations with the patch"
# The nets in the violations with the patch, patch nets and old nets alike, are what the next attempt routes again, from this
# spliced design (eco_repair_nets.txt); the last attempt reports what stands and goes on, and sign-off judges.
if {[dict size $blocking] && $attempt < $::env(ECO_ATTEMPTS)} {
  set stream [open $::env(RESULTS_DIR)/eco_repair_nets.txt w]
  puts -nonewline $stream [join [lmap name [lsort [dict keys $blocking]] { string cat $name "\n" }] ""]
  close $stream
  utl::error FLW 946 "ECO check: attempt $attempt leaves $acted violations with the patch; their [dict size $blocking] nets written to eco_repair_nets.txt for attempt [expr {$attempt + 1}]: [lrange [lsort [dict keys $blocking]] 0 9]"
}
if {$in_patch} {
  utl::warn FLW 947 "ECO check: $in_patch violations with the patch stand after attempt $attempt of $::env(ECO_ATTEMPTS)"
}
write_db $::env(RESULTS_DIR)/eco_routed.odb

# the gaps that new cells left
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement
# The new cells and their nets are named like release 1.1's flat netlist (ingest/stalls/_377_), but the database keeps
# the netlist's modules, and the timer reads such a name as the cell _377_ in a module stalls of the module ingest,
# which doesn't exist: the flow's parasitics of the patch's nets went unread (STA-1648 and STA-1650 on try G's
# SPEF), as did the views'. Their slashes are escaped here, as the tree builder does under a kept module, so that the
# timer reads each as one name at the top; sign-off's export writes them with plain slashes again.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[string match ingest/stalls/* $name] || [string match registers/eco_* $name]} {
    $object rename [string map {/ \\/} $name]
    incr renamed
  }
}
utl::info FLW 948 "ECO report: $renamed new cells and nets named with escaped slashes"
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
