# clock tree figures of a built tree, one corner at a time: insertion delay and skew at the registers, at the
# registers on port paths and at the macros' clock pins, and the hold buffers that repair added
# run through the flow: make clock-report (REPORT_STAGE defaults to 6_final)

source $::env(SCRIPTS_DIR)/load.tcl
if {[info exists ::env(REPORT_STAGE)]} {
  set stage $::env(REPORT_STAGE)
} else {
  set stage 6_final
}
load_design $stage.odb $stage.sdc
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ($stage.spef)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]
report_worst_slack -max
puts "clock report on $stage, parasitics $parasitics"

# late arrivals at the slow corner, early ones at the fast corner
proc arrival {pin} {
  set value [get_property $pin $::arrival_property]
  if {$value eq "" || ![string is double -strict $value]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc spread {name pins} {
  if {![llength $pins]} {
    error "$name: no clock pins found"
  }
  set values {}
  foreach pin $pins {
    lappend values [arrival $pin]
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $values]}]
  set low [lindex $values 0]
  set high [lindex $values end]
  puts [format "  %-34s %6d pins  insertion min %7.1f mean %7.1f max %7.1f ps  skew %6.1f ps  from mean %+6.1f %+6.1f ps" \
    $name [llength $values] $low $mean $high [expr {$high - $low}] [expr {$low - $mean}] [expr {$high - $mean}]]
  return [list $mean $low $high]
}

# registers that capture from or launch to a functional port with a budget; the scan ports reach every flip-flop
proc port_register_clock_pins {clock} {
  set inputs [get_ports {sample_valid sample_last sample_data[*] result_ready ref_in_* reg_req reg_write reg_addr[*]
    reg_wdata[*]}]
  set outputs [get_ports {sample_ready result_valid result_last result_data[*] ref_out_* reg_ack reg_rdata[*]}]
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set registers [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set found {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $cell]} {
      dict set found $cell [dict get $registers $cell]
    }
  }
  return [dict values $found]
}

set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins [get_pins [$inst getName]/clk]
  }
}

# clk registers by clock-gate branch: the gate above each register's clock buffers, or the port
proc clock_branch {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      error "no driver above [get_full_name $pin]"
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$driver getName]
    }
    set net [$input getNet]
  }
  error "no clock branch found for [get_full_name $pin]"
}
set branches [dict create]
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  dict lappend branches [clock_branch $pin] $pin
}

foreach {corner ::arrival_property} {slow arrival_max_rise fast arrival_min_rise} {
  puts "corner $corner ($::arrival_property)"
  foreach clock {clk cfg_clk} {
    spread "$clock registers" [all_registers -clock $clock -clock_pins -edge_triggered]
    spread "$clock registers on port paths" [port_register_clock_pins $clock]
  }
  spread "bank macro clock pins" $macro_pins
  dict for {branch pins} $branches {
    spread "branch $branch" $pins
  }
}

# hold buffers: repair names them holdN, under the path of the module that holds the buffer's net, and the ECO of
# revision 2 names its own eco_hold_R_N; a buffer whose loads, through further buffers, are all scan inputs serves
# only the shift paths
proc scan_only {net depth} {
  if {$depth > 64} {
    return 0
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[[$term getMTerm] getName] eq "SI"} {
      continue
    }
    set output [$inst findITerm Y]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
      return 0
    }
    if {![scan_only [$output getNet] [expr {$depth + 1}]]} {
      return 0
    }
  }
  return [expr {[llength [$net getBTerms]] == 0}]
}
set hold_buffers 0
set scan_hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(hold[0-9]+|eco_hold_[0-9]+_[0-9]+)$} [lindex [split [$inst getName] /] end]]} {
    incr hold_buffers
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [scan_only [$output getNet] 0]} {
      incr scan_hold_buffers
    }
  }
}
puts "hold buffers: $hold_buffers, of which $scan_hold_buffers feed only scan inputs"
report_clock_skew
