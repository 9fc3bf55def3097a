# bank macro clocks on the register tree
# Each macro's clock pin joins the leaf net of its own clock that is driven from nearest the pin, so the macro is
# clocked with the flip-flops of its bank pipeline.

proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set master [[$term getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        foreach output [[$term getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[string match SDFH* [$master getName]]} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set box [[$term getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

set block [ord::get_db_block]
foreach entry $::macro_clocks {
  lassign $entry name root_name
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach leaf [clock_leaves [$block findNet $root_name]] {
    set location [driver_location $leaf]
    if {![llength $location]} {
      continue
    }
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 933 "no register leaf found under $root_name for $name"
  }
  $pin connect $nearest
  utl::info FLW 934 "$name clock on [$nearest getName], driven [expr {$best / 1000.0}] um from its pin"
}

# registers that the tree builder left on a trunk net go to the nearest leaf net (flow/clock_sinks.tcl)
source [file join [file dirname [info script]] clock_sinks.tcl]
move_trunk_registers $block

# constraints again with the tree built, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set worst_clock_slew 0
set worst_clock_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew > $worst_clock_slew} {
    set worst_clock_slew $slew
    set worst_clock_pin [get_full_name $pin]
  }
}
utl::info FLW 939 [format "worst register clock slew %.1f ps at %s (estimated wires, worst of the flow's corners)" \
  $worst_clock_slew $worst_clock_pin]

# setup and hold at both corners, then legal placement for the new buffers
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -min
report_worst_slack -max
