# scan chains
# Chains 0 to 14 take the clk flip-flops and chain 15 the cfg_clk ones. Hold on a shift path depends on the skew
# between its two flip-flops, and the clock-gate branches differ by tens of picoseconds, so the chains keep to one
# branch as far as they can. The largest branch is cut by height into 15 bands, one for each chain, and each band is
# walked west and back, so that the chain starts and ends at the east edge, where scan_in and scan_out leave. That
# branch holds most of the flip-flops and so sets the mean clock arrival, which the scan_in budget counts from. The
# other branches, each walked as a serpentine of its own, are taken from south to north and shared out between the
# chains at the far end of their bands. A chain never ends on a synchronizer's first stage, whose output may change
# near the capture edge. The map of every chain is written beside the database for the shift simulation.

# global placement as it stands, so that a failure below costs no placement run
write_db $::env(RESULTS_DIR)/3_3_place_gp_unstitched.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set chain_count $::env(SCAN_CHAINS)
set core_chains [expr {$chain_count - 1}]

# clock root of a flip-flop, through clock gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set upstream "NULL"
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} {
          set upstream [$input getNet]
          break
        }
      }
    }
    if {$upstream eq "NULL"} {
      return ""
    }
    set net $upstream
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine through one band: sub-rows of equal count, the first from east to west
proc serpentine {insts rows} {
  set by_height [lsort -integer -index 2 $insts]
  set size [llength $by_height]
  set order {}
  for {set row 0} {$row < $rows} {incr row} {
    set first [expr {$row * $size / $rows}]
    set last [expr {($row + 1) * $size / $rows - 1}]
    set slice [lrange $by_height $first $last]
    if {$row % 2 == 0} {
      lappend order {*}[lsort -integer -decreasing -index 1 $slice]
    } else {
      lappend order {*}[lsort -integer -index 1 $slice]
    }
  }
  return $order
}

proc first_stage {inst} {
  return [string match *_sync*first_stage* [$inst getName]]
}

# a net left without loads goes, with the tie cell or buffers that drove it
proc remove_unloaded {net} {
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set inputs {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

proc place_at_port {inst port core} {
  set box [$port getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - 2000, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - 2000, ([$box yMin] + [$box yMax]) / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# clock-gate branch of a flip-flop: the gate, or the port, that drives its clock pin before the tree is built
proc clock_branch {inst} {
  global branch_of_net
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {[info exists branch_of_net($name)]} {
    return $branch_of_net($name)
  }
  set branch_of_net($name) ""
  foreach port [$net getBTerms] {
    set branch_of_net($name) [$port getName]
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set branch_of_net($name) [[$term getInst] getName]
    }
  }
  return $branch_of_net($name)
}

# flip-flops by clock, and the clk ones by branch
set branches [dict create]
set roots [dict create]
set config_flops {}
set first_stages 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[first_stage $inst]} {
    incr first_stages
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $roots [$clock_net getName]]} {
    dict set roots [$clock_net getName] [clock_root $clock_net]
  }
  set root [dict get $roots [$clock_net getName]]
  set entry [list $inst {*}[location $inst]]
  if {$root eq "clk"} {
    dict lappend branches [clock_branch $inst] $entry
  } elseif {$root eq "cfg_clk"} {
    lappend config_flops $entry
  } else {
    utl::error FLW 922 "[$inst getName] is clocked from '$root', neither clk nor cfg_clk"
  }
}
# six two-stage synchronizers: four for the resets, one each for the request and acknowledge toggles
if {$first_stages != 6} {
  utl::error FLW 923 "found $first_stages synchronizer first stages, expected 6"
}

# the largest branch, and the rest in order of mean height
set lead ""
set others {}
dict for {branch entries} $branches {
  set sum 0
  foreach entry $entries {
    incr sum [lindex $entry 2]
  }
  lappend others [list $branch [expr {$sum / [llength $entries]}] [llength $entries]]
  if {$lead eq "" || [llength $entries] > [llength [dict get $branches $lead]]} {
    set lead $branch
  }
}
set other_flops {}
foreach other [lsort -integer -index 1 $others] {
  lassign $other branch height size
  utl::info FLW 925 "clk branch $branch: $size flip-flops"
  if {$branch ne $lead} {
    lappend other_flops {*}[serpentine [dict get $branches $branch] [expr {max(1, ($size + 329) / 330)}]]
  }
}
set lead_flops [lsort -integer -index 2 [dict get $branches $lead]]
utl::info FLW 926 "clk branch $lead leads every chain"

# chains in order: lead bands from south to north, each band's return leg after the other branches' share, then
# the cfg_clk chain
set chains {}
set lead_size [llength $lead_flops]
set other_size [llength $other_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set band [serpentine [lrange $lead_flops [expr {$chain * $lead_size / $core_chains}] \
    [expr {($chain + 1) * $lead_size / $core_chains - 1}]] 2]
  set half [expr {[llength $band] / 2}]
  set share [lrange $other_flops [expr {$chain * $other_size / $core_chains}] \
    [expr {($chain + 1) * $other_size / $core_chains - 1}]]
  lappend chains [concat [lrange $band 0 [expr {$half - 1}]] $share [lrange $band $half end]]
}
lappend chains [serpentine $config_flops 2]

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set map [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $map "\{\"chains\": \["
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops {}
  foreach entry [lindex $chains $chain] {
    lappend flops [lindex $entry 0]
  }

  # the chain must not end on a synchronizer's first stage
  set tail [lindex $flops end]
  if {[first_stage $tail]} {
    set flops [lreplace $flops end-1 end $tail [lindex $flops end-1]]
  }

  # scan input through a port buffer, added here where the port had no load to buffer
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set input_net [$input_port getNet]
  set chain_net ""
  foreach term [$input_net getITerms] {
    set output [[$term getInst] findITerm Y]
    if {[$term isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      set chain_net [$output getNet]
    }
  }
  if {$chain_net eq ""} {
    set input_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    place_at_port $input_buffer $input_port $core
    set chain_net [odb::dbNet_create $block scan_chain_in_$chain]
    [$input_buffer findITerm A] connect $input_net
    [$input_buffer findITerm Y] connect $chain_net
  }

  set previous $chain_net
  set names {}
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    lappend names "\"[string map {\\ \\\\ \" \\\"} [$inst getName]]\""
  }

  # scan output: a port buffer driven from the last QN, in place of the RTL's tie
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set output_buffer ""
  foreach term [[$output_port getNet] getITerms] {
    if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
      set output_buffer [$term getInst]
    }
  }
  if {$output_buffer ne ""} {
    set buffer_input [$output_buffer findITerm A]
    set tied [$buffer_input getNet]
    $buffer_input disconnect
  } else {
    set tied [$output_port getNet]
    $output_port disconnect
    set output_net [odb::dbNet_create $block scan_chain_out_$chain]
    $output_port connect $output_net
    set output_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    place_at_port $output_buffer $output_port $core
    [$output_buffer findITerm Y] connect $output_net
    set buffer_input [$output_buffer findITerm A]
  }
  $buffer_input connect $previous
  remove_unloaded $tied

  if {$chain < $core_chains} {
    set clock clk
  } else {
    set clock cfg_clk
  }
  set separator [expr {$chain < $chain_count - 1 ? "," : ""}]
  puts $map "  \{\"index\": $chain, \"clock\": \"$clock\", \"scan_in\": \"scan_in\[$chain\]\", \"scan_out\": \"scan_out\[$chain\]\","
  puts $map "   \"flops\": \[[join $names {, }]\]\}$separator"
  set changes 0
  set previous_branch ""
  foreach inst $flops {
    set branch [clock_branch $inst]
    if {$previous_branch ne "" && $branch ne $previous_branch} {
      incr changes
    }
    set previous_branch $branch
  }
  utl::info FLW 924 "scan chain $chain on $clock: [llength $flops] flip-flops, $changes changes of clock branch"
}
puts $map "\]\}"
close $map

# the new port buffers join the supplies
global_connect
