# Revision 2, session 1 of 4: the gate-level patch on release 1.1's routed database
# The stall counter comes from synthesis of the patched RTL, cell for cell (eco/module_cells.py). The register
# file's read of 0x09 and the new ID are built here as a few gates in front of the read data flip-flops, since the
# rest of its read path is unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source $::env(ECO_CELLS)
source $::env(PROJECT_DIR)/eco/patch_procs.tcl

# pins of every net before the patch
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set pins_inst_before [dict create]
foreach inst [$block getInsts] {
  dict set pins_inst_before [$inst getName] 1
}

global_route -start_incremental -allow_congestion

# fillers
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation] \
      [$inst getPlacementStatus]]
  }
}
remove_fillers
utl::info FLW 980 "ECO: [llength $fillers] fillers taken out"

# stall counter
set ::new_cells {}
set ::port_pins {}
set ::clock_pins {}
foreach cell $module_cells {
  lassign $cell name master pins
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} $master -> drive flavor]} {
    set master SDFHx${drive}_ASAP7_75t_$flavor
  }
  set inst [new_cell $name $master]
  foreach {pin net} $pins {
    if {$pin eq "CLK"} {
      lappend ::clock_pins [$inst findITerm CLK]
    } elseif {[string match port:* $net]} {
      lappend ::port_pins [list [$inst findITerm $pin] [string range $net 5 end]]
    } else {
      [$inst findITerm $pin] connect [net_named $net]
    }
  }
}

# ports of the stall counter
set open_flop [find_inst {ingest/open$_SDFF_PP0_}]
set frame_open [new_cell ingest/stalls/eco_open_inverter INVx1_ASAP7_75t_R]
[$frame_open findITerm A] connect [[$open_flop findITerm QN] getNet]
[$frame_open findITerm Y] connect [net_named ingest/stalls/eco_frame_open]
set port_nets [dict create \
  frame_open [net_named ingest/stalls/eco_frame_open] \
  sample_valid [buffered_end [$block findNet sample_valid]] \
  sample_last [buffered_end [$block findNet sample_last]] \
  sample_ready [[[find_inst output2658] findITerm A] getNet]]
for {set bit 0} {$bit < 32} {incr bit} {
  dict set port_nets "stall_count\[$bit\]" [net_named "stall_count\\\[$bit\\\]"]
}
set reset_pins {}
foreach item $::port_pins {
  lassign $item iterm port
  if {$port eq "rst"} {
    lappend reset_pins $iterm
  } elseif {[dict exists $port_nets $port]} {
    $iterm connect [dict get $port_nets $port]
  } else {
    utl::error FLW 981 "ECO: no net for the stall counter's port $port"
  }
}

# read of 0x09 and ID version 2, in front of the read data flip-flops
# The register file's execute term (a request seen and not yet acknowledged, outside the handshake reset) drives
# the read data's enable as registers/_1010_ in release 1.1's netlist; the check below holds the name to it.
check_execute_net [$block findNet registers/_1010_]
set select_low [gate registers/eco_select_low NOR3x1_ASAP7_75t_R {A request_write B request_address\\[1\\] C request_address\\[2\\]}]
set select_high [gate registers/eco_select_high NOR2x1_ASAP7_75t_R {A request_address\\[4\\] B request_address\\[5\\]}]
set read_stall [gate registers/eco_read_stall AND5x1_ASAP7_75t_R \
  [list A registers/_1010_ B {request_address\[0\]} C {request_address\[3\]} D $select_low E $select_high]]
set id_low [gate registers/eco_id_low OR4x1_ASAP7_75t_R {A request_write B request_address\\[0\\] C request_address\\[1\\] D request_address\\[2\\]}]
set id_high [gate registers/eco_id_high OR3x1_ASAP7_75t_R {A request_address\\[3\\] B request_address\\[4\\] C request_address\\[5\\]}]
set id_address [gate registers/eco_id_address NOR2x1_ASAP7_75t_R [list A $id_low B $id_high]]
set read_id [gate registers/eco_read_id AND2x2_ASAP7_75t_R [list A registers/_1010_ B $id_address]]
set read_id_n [gate registers/eco_read_id_n NAND2x1_ASAP7_75t_R [list A registers/_1010_ B $id_address]]
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [find_inst "registers/read_data\\\[$bit\\\]\$_SDFFCE_PP0P_"]
  set data_pin [$flop findITerm D]
  set old_data [[$data_pin getNet] getName]
  $data_pin disconnect
  set stall "stall_count\\\[$bit\\\]"
  if {$bit == 0} {
    set kept [gate registers/eco_id_clear NAND2x1_ASAP7_75t_R [list A $old_data B $read_id_n]]
    set kept [gate registers/eco_id_keep INVx1_ASAP7_75t_R [list A $kept]]
    set data [gate "registers/eco_read_data\\\[$bit\\\]" AO21x1_ASAP7_75t_R [list A1 $read_stall A2 $stall B $kept]]
  } elseif {$bit == 1} {
    set data [gate "registers/eco_read_data\\\[$bit\\\]" AO211x2_ASAP7_75t_R [list A1 $read_stall A2 $stall B $read_id C $old_data]]
  } else {
    set data [gate "registers/eco_read_data\\\[$bit\\\]" AO21x1_ASAP7_75t_R [list A1 $read_stall A2 $stall B $old_data]]
  }
  $data_pin connect [$block findNet $data]
}

# places: each new cell at the mean of the cells it connects to, then legalized with every other cell locked
place_new_cells
set reset [nearest_copy [$block findNet rst] [cells_center $::new_cells]]
foreach iterm $reset_pins {
  $iterm connect $reset
}
place_new_cells
legalize_new_cells

# clock, scan enable and chains
connect_clock_pins ingest_clk
connect_scan_enables
stitch_new_flops $::env(ECO_SOURCE_DIR)/scan_chains.json $::env(RESULTS_DIR)/scan_chains.json 5.0 clk

# Repair touches only the new cells and nets and the old scan nets that now feed a new flip-flop; every other
# cell and net is dont_touch. Old nets are timed on release 1.1's extracted wires, read after the placement estimate.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SOURCE_SPEF)
}
report_patch_timing "patch, before repair"
set new_names [dict create]
foreach inst $::new_cells {
  dict set new_names [$inst getName] 1
}
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $::new_cells {
  unset_dont_touch [get_cells [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {![dict exists $pins_before [$net getName]] || [[$iterm getMTerm] getName] eq "SI"} {
      unset_dont_touch [get_nets [$net getName]]
    }
  }
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
# The setup margin covers the routed design's reading of the new logic's paths from the sample ports, 18 ps worse
# than this session's estimate after repair with a margin of 5 ps (run 16).
repair_timing -setup -setup_margin 25 -skip_pin_swap
# A hold buffer in front of each endpoint of the patch within 10 ps of hold, as the flow's own hold buffers, since
# the resizer can't insert in front of the dont_touch flip-flops that the patch feeds. A scan input whose chain
# crosses from one clock net to another at a new flip-flop gets buffers up to 40 ps of estimated hold, since its
# estimate read up to 25 ps better than the routed, extracted design in run 16 (scan_input_crosses_leaves).
for {set round 0} {$round < 3} {incr round} {
  set endpoints {}
  set hookups 0
  dict for {pin slack} [hold_endpoints 40] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$slack < 10} {
      lappend endpoints $pin
    } elseif {[[$iterm getMTerm] getName] eq "SI" && [scan_input_crosses_leaves $iterm]} {
      lappend endpoints $pin
      incr hookups
    }
  }
  utl::info FLW 998 "ECO: hold round $round, [llength $endpoints] endpoints within 10 ps, or within 40 ps at a scan hook-up across clock nets ($hookups)"
  if {![llength $endpoints]} {
    break
  }
  foreach pin $endpoints {
    set iterm [sta::sta_to_db_pin $pin]
    set load [get_cells -of_objects $pin]
    set old_load [dict exists $pins_inst_before [[$iterm getInst] getName]]
    if {$old_load} {
      unset_dont_touch $load
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -location [pin_location $iterm] \
      -buffer_name eco_hold_${round}_[incr ::hold_index] -net_name eco_hold_net_${round}_$::hold_index
    if {$old_load} {
      set_dont_touch $load
    }
  }
}
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
set known [dict create]
foreach inst $::new_cells {
  dict set known $inst 1
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $known $inst] && ![dict exists $pins_inst_before [$inst getName]]} {
    if {![string match eco_hold_* [$inst getName]]} {
      $inst rename "eco_repair_$added"
    }
    lappend ::new_cells $inst
    incr added
  }
}
utl::info FLW 996 "ECO: repair added $added cells, the hold buffers named eco_hold_* and the others eco_repair_*"
report_patch_timing "patch, after repair"
legalize_new_cells
restore_fillers $fillers $::env(RESULTS_DIR)/eco_fillers_removed.txt
global_connect

# Every net whose pins changed loses its wires and is routed again, the new nets among them; the others keep their
# wires, which session 3 compares with this record.
set touched {}
set stream [open $::env(RESULTS_DIR)/eco_kept_wires.txt w]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend touched $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  } else {
    puts $stream [list $name {*}[wire_signature $net]]
  }
}
close $stream
set stream [open $::env(RESULTS_DIR)/eco_touched.txt w]
puts $stream [join $touched "\n"]
close $stream

# old cells with a pin moved to another net, for the frozen table
set reconnected [dict create]
foreach name $touched {
  if {![dict exists $pins_before $name]} {
    continue
  }
  set now [net_pins [$block findNet $name]]
  foreach pin [dict get $pins_before $name] {
    set cell [file dirname $pin]
    if {[lsearch -exact -sorted $now $pin] < 0 && [dict exists $pins_inst_before $cell]} {
      dict set reconnected $cell 1
    }
  }
}
set stream [open $::env(RESULTS_DIR)/eco_reconnected.txt w]
puts $stream [join [lsort [dict keys $reconnected]] "\n"]
close $stream
set stream [open $::env(RESULTS_DIR)/eco_cells.txt w]
foreach inst $::new_cells {
  puts $stream [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
}
close $stream
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
set old 0
foreach name $touched {
  if {[dict exists $pins_before $name]} {
    incr old
  }
}
utl::info FLW 982 "ECO: [llength $::new_cells] cells added, [llength $touched] nets to route, $old of them old nets whose pins changed"

write_db $::env(RESULTS_DIR)/eco_patched.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/eco_patched.sdc
session_end "ECO patch"
