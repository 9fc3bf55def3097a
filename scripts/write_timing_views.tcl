# Liberty views of the routed block at one corner, a max library of late figures and a min library of early ones.
# Sourced in a session that has linked the routed design with one corner's libraries and read constraints/views.sdc,
# with corner (ss or ff), spef (that corner's parasitics) and views (the output folder) set; with replay set to a
# figures file that an earlier session saved, it writes the libraries from that file and times nothing.

# The tables' loads: ten anchor loads from 1.25 to 80 fF, each interval between two of them split in three, 28 in all.
# Every table load is timed, and each output's tables get further loads of their own where its figure bends or
# steps (below). Run 12's views, whose tables had the ten anchor loads alone with two timed loads inside each
# interval, were up to 3.2 ps pessimistic and 0.034 ps optimistic at loads between table points.
set anchor_loads {1.25 2.5 5 10 20 30 40 50 60 80}
set model_loads {}
foreach load $anchor_loads next [lrange $anchor_loads 1 end] {
  lappend model_loads $load
  for {set step 1} {$next ne "" && $step < 3} {incr step} {
    lappend model_loads [format %.4f [expr {$load + ($next - $load) * $step / 3.0}]]
  }
}
set conditions [dict get {ss {0.63 100} ff {0.77 0}} $corner]
set generator scripts/write_timing_views.tcl

proc worst_slack {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Figures are rounded outwards by at least 5 fs, which is more than the timer's single-precision error at these
# magnitudes, so a figure read back through the model never lands on the optimistic side of flat timing.
proc round_late {value} {
  return [format %.2f [expr {ceil(($value + 0.005) * 100.0) / 100.0}]]
}

proc round_early {value} {
  return [format %.2f [expr {floor(($value - 0.005) * 100.0) / 100.0}]]
}

proc add_figure {name args} {
  upvar #0 $name figures
  set keys [lrange $args 0 end-1]
  set values {}
  if {[info exists figures] && [dict exists $figures {*}$keys]} {
    set values [dict get $figures {*}$keys]
  }
  dict set figures {*}$keys [concat $values [lrange $args end end]]
}

proc total_capacitance {port} {
  with_output_to_variable report [list report_net -digits 4 [get_full_name $port]]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
    error "no capacitance reported for [get_full_name $port]"
  }
  if {$high eq ""} {
    set high $low
  }
  return [list $low $high]
}

# Between two neighbouring timed loads h apart, with slope s between them and slopes a and b in the intervals on
# either side, the timer's figure is taken to stay within h max(|a - s|, |b - s|) of the straight line. That holds
# for one bend, or one step, anywhere in the interval with the neighbours' slopes on either side of it: the
# figure leaves the line at a rate of a - s from the left end, and meets it at a rate of b - s at the right end.
# The figure has such steps: in run 12's views the late clock to output of ref_out_data[83] at SS rose 2.3 ps
# more than its slope between 45 and 46.7 fF, and rose at 1.97 to 2.03 ps per fF elsewhere. Every output is timed
# again at the middle of its interval with the largest bound, over all its tables, while that bound is above
# refine_above and the interval wider than refine_width, in at most refine_passes further timing passes; all
# outputs take part in each pass. Each table point then moves out by the bounds of the two intervals beside it
# and by scatter_margin. The timer's figure scatters: flat timing between two table points lay beyond the bound
# by up to 0.075 ps in run 12 (SS, 15, 25 and 45 fF) and by up to 0.119 ps at SS and 0.200 ps at FF in run 13
# (ref_out_data[21], early, 45 fF), where a margin of 0.1 ps left two arcs 0.011 and 0.030 ps optimistic. The
# margin of 0.3 ps was set from those figures; make check-views also times 35.5 and 71.7 fF, which were not used
# to set it.
set refine_passes 16
set refine_above 0.4
set refine_width 0.1
set scatter_margin 0.3

# one output's timed loads in rising order, and each of its tables' figures in that order
proc sorted_series {pin} {
  global port_loads delays slews
  set loads [dict get $port_loads $pin]
  set order [lsort -real -indices $loads]
  set series {}
  if {[dict exists $delays $pin]} {
    dict for {clock sides} [dict get $delays $pin] {
      dict for {side edges} $sides {
        dict for {edge figures} $edges {
          lappend series [list delay $clock $side $edge [lmap i $order {lindex $figures $i}]]
        }
      }
    }
  }
  dict for {side edges} [dict get $slews $pin] {
    dict for {edge figures} $edges {
      lappend series [list transition {} $side $edge [lmap i $order {lindex $figures $i}]]
    }
  }
  foreach item $series {
    if {[llength [lindex $item end]] != [llength $loads]} {
      error "$pin: [lrange $item 0 3] has [llength [lindex $item end]] figures at [llength $loads] loads"
    }
  }
  return [list [lmap i $order {lindex $loads $i}] $series]
}

# the bound of each interval between two table points (all timed loads but the two beyond the table's ends)
proc bends {loads figures} {
  set count [llength $loads]
  set slopes {}
  for {set k 0} {$k < $count - 1} {incr k} {
    lappend slopes [expr {([lindex $figures [expr {$k + 1}]] - [lindex $figures $k]) /
                          ([lindex $loads [expr {$k + 1}]] - [lindex $loads $k])}]
  }
  set result {}
  for {set k 1} {$k < $count - 2} {incr k} {
    set slope [lindex $slopes $k]
    lappend result [expr {([lindex $loads [expr {$k + 1}]] - [lindex $loads $k]) *
                          max(abs([lindex $slopes [expr {$k - 1}]] - $slope), abs([lindex $slopes [expr {$k + 1}]] - $slope))}]
  }
  return $result
}

# an output's interval with the largest bound over all its tables: bound, lower load, upper load
proc widest_bend {pin} {
  lassign [sorted_series $pin] loads series
  set worst {0.0 0 0}
  foreach item $series {
    set k 1
    foreach bend [bends $loads [lindex $item end]] {
      if {$bend > [lindex $worst 0]} {
        set worst [list $bend [lindex $loads $k] [lindex $loads [expr {$k + 1}]]]
      }
      incr k
    }
  }
  return $worst
}

# Timing of the outputs with the loads of plan (output pin to load); the other outputs take the first table load,
# and only the planned outputs' figures are kept.
proc time_outputs {plan} {
  global outputs spef port_loads model_loads
  foreach port $outputs {
    set pin [get_full_name $port]
    set_load [expr {[dict exists $plan $pin] ? [dict get $plan $pin] : [lindex $model_loads 0]}] $port
  }
  read_spef $spef
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set_output_delay 0 -clock $clock $outputs
    foreach edge {rise fall} {
      foreach end [find_timing_paths -from $clock -${edge}_to $outputs -path_delay max \
                     -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $end endpoint]]
        if {[dict exists $plan $pin]} {
          add_figure delays $pin $name max $edge [expr {$period - [get_property $end slack]}]
        }
      }
      foreach end [find_timing_paths -from $clock -${edge}_to $outputs -path_delay min \
                     -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $end endpoint]]
        if {[dict exists $plan $pin]} {
          add_figure delays $pin $name min $edge [get_property $end slack]
        }
      }
    }
    unset_output_delay -clock $clock $outputs
  }
  dict for {pin load} $plan {
    set port [get_ports $pin]
    foreach edge {rise fall} {
      add_figure slews $pin max $edge [get_property $port slew_max_$edge]
      add_figure slews $pin min $edge [get_property $port slew_min_$edge]
    }
    dict lappend port_loads $pin $load
  }
}

# The figures come from the timer, or with replay set from the file that an earlier session wrote, so that the
# tables can be written again without timing the design again.
set figure_names {clock_pin tree capacitance checks timed_loads delays slews ports port_loads}
if {[info exists replay]} {
  source $replay
} else {
  # ports
  set clock_ports {}
  set clock_pin {}
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
      error "clock [get_name $clock] has [llength $sources] source pins"
    }
    lappend clock_ports [get_full_name $sources]
    dict set clock_pin [get_name $clock] [get_full_name $sources]
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  set outputs [all_outputs]

  # insertion delay, from report_clock_latency's earliest and latest register clock pins
  # with_output_to_variable runs its script at the global level, so the commands go in with their values
  proc clock_latency {clock} {
    with_output_to_variable report [list report_clock_latency -clock [get_name $clock] -digits 4]
    set latency {}
    set edge ""
    foreach line [split $report "\n"] {
      regexp {^(rise|fall) -> } $line -> edge
      if {[regexp {^\s*([0-9.]+)\s+([0-9.]+)\s+latency$} $line -> early late]} {
        dict set latency $edge [list $early $late]
      }
    }
    if {[lsort [dict keys $latency]] ne {fall rise}} {
      error "no latency of [get_name $clock] at both edges in report_clock_latency"
    }
    return $latency
  }

  set tree {}
  foreach clock [all_clocks] {
    dict set tree [dict get $clock_pin [get_name $clock]] [clock_latency $clock]
  }

  # input capacitance, wire and pins from the parasitics
  set capacitance {}
  foreach port [concat [get_ports $clock_ports] $inputs] {
    dict set capacitance [get_full_name $port] [total_capacitance $port]
  }

  # setup and hold of every input against each clock at time 0 on its pin
  set checks {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set_input_delay 0 -clock $clock $inputs
    foreach port $inputs {
      set pin [get_full_name $port]
      foreach edge {rise fall} {
        set slack [worst_slack -${edge}_from $port -to $clock -path_delay max]
        if {$slack ne ""} {
          dict set checks $pin $name setup $edge [round_late [expr {$period - $slack}]]
        }
        set slack [worst_slack -${edge}_from $port -to $clock -path_delay min]
        if {$slack ne ""} {
          dict set checks $pin $name hold $edge [round_late [expr {-$slack}]]
        }
      }
    }
    unset_input_delay -clock $clock $inputs
  }

  # Clock to output at every load of the table and at one load beyond each end, and then at further loads inside
  # the intervals where the figure bends most (see below). Each output has its own list of timed loads, which
  # becomes the load index of its tables. A load goes in ahead of the parasitics, because a load set after
  # read_spef is timed with the reduced networks of the old one.
  set timed_loads [concat [expr {2 * [lindex $model_loads 0] - [lindex $model_loads 1]}] $model_loads \
                     [expr {2 * [lindex $model_loads end] - [lindex $model_loads end-1]}]]
  set delays {}
  set slews {}
  set port_loads {}
  set plan {}
  foreach load $timed_loads {
    foreach port $outputs {
      dict set plan [get_full_name $port] $load
    }
    time_outputs $plan
  }
  set passes 0
  while {$passes < $refine_passes} {
    set plan {}
    foreach port $outputs {
      set pin [get_full_name $port]
      lassign [widest_bend $pin] need low high
      if {$need > $refine_above && $high - $low > $refine_width} {
        dict set plan $pin [format %.4f [expr {($low + $high) / 2.0}]]
      }
    }
    if {![dict size $plan]} {
      break
    }
    incr passes
    puts [format "views: refinement pass %d at %d outputs" $passes [dict size $plan]]
    time_outputs $plan
  }
  set refined [lmap port $outputs {
    expr {[llength [dict get $port_loads [get_full_name $port]]] - [llength $timed_loads]}
  }]
  puts [format "views: %d refinement passes, %d loads added at %d outputs" $passes \
          [tcl::mathop::+ 0 {*}$refined] [llength [lsearch -all -not $refined 0]]]

  # buses by name, members in falling bit order as in the netlist
  set ports {}
  foreach port [concat [get_ports $clock_ports] $inputs $outputs] {
    set pin [get_full_name $port]
    set direction [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
    if {[regexp {^(\w+)\[(\d+)\]$} $pin -> bus bit]} {
      dict set ports $bus $bit [list $pin $direction]
    } else {
      dict set ports $pin {} [list $pin $direction]
    }
  }

  set dump [open $views/logs/pamlico_cmp_${corner}_figures.tcl w]
  puts $dump "# Generated by $generator (make views): the timer's figures at [string toupper $corner], for replay. Do not edit."
  foreach name $figure_names {
    puts $dump [list set $name [set $name]]
  }
  close $dump
}

# Table values. Each interval between two table points (every timed load of the output but the two beyond the
# table's ends) has its bound h max(|a - s|, |b - s|) from bends. Where that bound is at most step_above, both of
# the interval's ends move out by it, as in run 13's views. Where it is larger, the interval holds a step or a sharp
# bend, and each end moves out by the part of the bound that its own side needs: with one bend or step at any
# point p of the interval, the figure runs at slope a from the left end to p and at slope b from p to the right end,
# so it lies above the straight line by up to h (a - s) left of p and h (s - b) right of p, and below it by up to
# h (s - a) and h (b - s). A line raised by h max(0, s - b) at the left end and h max(0, a - s) at the right end
# covers the first two, and one lowered by h max(0, b - s) and h max(0, s - a) the other two. In run 13's views
# both ends of the interval around a 4.5 ps step moved out by the whole step, and the tables stood 4.7 ps out at
# 71.7 fF. Each table point then moves out by the larger of the two intervals' needs at it and by scatter_margin.
# Where one interval needs more than step_above over the other at a point, a guard point goes into the other
# interval guard_width from it, on that interval's own moved line, so that the larger move reaches no further
# into the neighbouring interval than guard_width. The guard point's value comes from the two timed loads around
# it under the same bound as every other table point; it is not timed itself. Tables therefore have index points
# of their own, each a subset of the output's timed loads with the guard points added.
set step_above 1.0
set guard_width 0.001

# the moves that one interval needs at its left and right ends: the interval's loads, figures and the slopes on its
# left and right, for the max or min library
proc interval_moves {low high low_figure high_figure left right side} {
  global step_above
  set width [expr {$high - $low}]
  set slope [expr {($high_figure - $low_figure) / $width}]
  set bound [expr {$width * max(abs($left - $slope), abs($right - $slope))}]
  if {$bound <= $step_above} {
    return [list $bound $bound]
  }
  if {$side eq "max"} {
    return [list [expr {$width * max(0.0, $slope - $right)}] [expr {$width * max(0.0, $left - $slope)}]]
  }
  return [list [expr {$width * max(0.0, $right - $slope)}] [expr {$width * max(0.0, $slope - $left)}]]
}

proc rounded {side value} {
  return [expr {$side eq "max" ? [round_late $value] : [round_early $value]}]
}

# a table's index and values, from an output's sorted timed loads and one series of figures
proc table_values {loads figures side kind} {
  global largest_shift scatter_margin step_above guard_width
  set sign [expr {$side eq "max" ? 1.0 : -1.0}]
  set count [llength $loads]
  set slopes {}
  for {set k 0} {$k < $count - 1} {incr k} {
    lappend slopes [expr {([lindex $figures [expr {$k + 1}]] - [lindex $figures $k]) /
                          ([lindex $loads [expr {$k + 1}]] - [lindex $loads $k])}]
  }
  # moves of the intervals inside the table, k from 1 to count - 3, at their left and right ends
  set left_move [dict create]
  set right_move [dict create]
  for {set k 1} {$k < $count - 2} {incr k} {
    lassign [interval_moves [lindex $loads $k] [lindex $loads [expr {$k + 1}]] [lindex $figures $k] \
               [lindex $figures [expr {$k + 1}]] [lindex $slopes [expr {$k - 1}]] [lindex $slopes [expr {$k + 1}]] \
               $side] at_left at_right
    dict set left_move $k $at_left
    dict set right_move $k $at_right
  }
  set index {}
  set values {}
  for {set j 1} {$j < $count - 1} {incr j} {
    set from_left [expr {[dict exists $right_move [expr {$j - 1}]] ? [dict get $right_move [expr {$j - 1}]] : 0.0}]
    set from_right [expr {[dict exists $left_move $j] ? [dict get $left_move $j] : 0.0}]
    set load [lindex $loads $j]
    set shift [expr {max($from_left, $from_right) + $scatter_margin}]
    dict set largest_shift $kind $side [expr {max([dict get $largest_shift $kind $side], $shift)}]
    # a guard point in the interval on the left, on that interval's own moved line
    if {$from_right - $from_left > $step_above && [dict exists $left_move [expr {$j - 1}]]} {
      set low [lindex $loads [expr {$j - 1}]]
      if {$load - $low > 2 * $guard_width} {
        set guard [expr {$load - $guard_width}]
        set t [expr {($guard - $low) / ($load - $low)}]
        set line [expr {[lindex $figures [expr {$j - 1}]] + $t * ([lindex $figures $j] - [lindex $figures [expr {$j - 1}]])}]
        set move [expr {(1.0 - $t) * [dict get $left_move [expr {$j - 1}]] + $t * $from_left + $scatter_margin}]
        lappend index [format %.4f $guard]
        lappend values [rounded $side [expr {$line + $sign * $move}]]
      }
    }
    lappend index $load
    lappend values [rounded $side [expr {[lindex $figures $j] + $sign * $shift}]]
    # a guard point in the interval on the right
    if {$from_left - $from_right > $step_above && [dict exists $left_move $j]} {
      set high [lindex $loads [expr {$j + 1}]]
      if {$high - $load > 2 * $guard_width} {
        set guard [expr {$load + $guard_width}]
        set t [expr {($guard - $load) / ($high - $load)}]
        set line [expr {[lindex $figures $j] + $t * ([lindex $figures [expr {$j + 1}]] - [lindex $figures $j])}]
        set move [expr {(1.0 - $t) * $from_right + $t * [dict get $right_move $j] + $scatter_margin}]
        lappend index [format %.4f $guard]
        lappend values [rounded $side [expr {$line + $sign * $move}]]
      }
    }
  }
  return [list $index $values]
}

# liberty

proc write_pin {out indent pin direction side} {
  global capacitance tree checks delays slews model_loads clock_pin
  puts $out "$indent  pin(\"$pin\") \{"
  puts $out "$indent    direction : $direction;"
  if {[dict exists $tree $pin]} {
    puts $out "$indent    clock : true;"
  }
  if {[dict exists $capacitance $pin]} {
    lassign [dict get $capacitance $pin] low high
    puts $out "$indent    capacitance : [expr {$side eq "max" ? [round_late $high] : [round_early $low]}];"
  }
  if {[dict exists $tree $pin]} {
    foreach {type index} {min_clock_tree_path 0 max_clock_tree_path 1} {
      puts $out "$indent    timing() \{"
      puts $out "$indent      timing_sense : positive_unate;"
      puts $out "$indent      timing_type : $type;"
      foreach edge {rise fall} {
        set value [lindex [dict get $tree $pin $edge] $index]
        puts $out "$indent      cell_$edge\(scalar\) \{"
        puts $out "$indent        values(\"[expr {$index ? [round_late $value] : [round_early $value]}]\");"
        puts $out "$indent      \}"
      }
      puts $out "$indent    \}"
    }
  }
  if {[dict exists $checks $pin]} {
    dict for {clock kinds} [dict get $checks $pin] {
      dict for {kind edges} $kinds {
        puts $out "$indent    timing() \{"
        puts $out "$indent      related_pin : \"[dict get $clock_pin $clock]\";"
        puts $out "$indent      timing_type : ${kind}_rising;"
        dict for {edge value} $edges {
          puts $out "$indent      ${edge}_constraint(scalar) \{"
          puts $out "$indent        values(\"$value\");"
          puts $out "$indent      \}"
        }
        puts $out "$indent    \}"
      }
    }
  }
  if {[dict exists $delays $pin]} {
    lassign [sorted_series $pin] loads series
    foreach load $model_loads {
      if {[lsearch -real -exact $loads $load] < 0} {
        error "$pin: table load $load fF was not timed"
      }
    }
    set sorted {}
    foreach item $series {
      dict set sorted {*}[lrange $item 0 3] [lindex $item end]
    }
    dict for {clock sides} [dict get $delays $pin] {
      set edges [dict get $sides $side]
      if {[dict keys $edges] ne [dict keys [dict get $sides max]] || [dict keys $edges] ne [dict keys [dict get $sides min]]} {
        error "$pin from $clock: late edges [dict keys [dict get $sides max]], early [dict keys [dict get $sides min]]"
      }
      puts $out "$indent    timing() \{"
      puts $out "$indent      related_pin : \"[dict get $clock_pin $clock]\";"
      puts $out "$indent      timing_type : rising_edge;"
      dict for {edge figures} $edges {
        foreach {group kind series} [list cell_$edge delay [dict get $sorted delay $clock $side $edge] \
                                       ${edge}_transition transition [dict get $sorted transition {} $side $edge]] {
          lassign [table_values $loads $series $side $kind] index values
          puts $out "$indent      $group\(load\) \{"
          puts $out "$indent        index_1(\"[join $index {, }]\");"
          puts $out "$indent        values(\"[join $values {, }]\");"
          puts $out "$indent      \}"
        }
      }
      puts $out "$indent    \}"
    }
  }
  puts $out "$indent  \}"
}

lassign $conditions voltage temperature
set largest_shift {delay {max 0.0 min 0.0} transition {max 0.0 min 0.0}}
foreach side {max min} {
  set library pamlico_cmp_${corner}_$side
  set figures [expr {$side eq "max" ? "late" : "early"}]
  set out [open $views/$library.lib w]
  puts $out "/* Generated by $generator (make views): $figures figures at [string toupper $corner] of the routed"
  puts $out "   netlist with [file tail $spef], from OpenSTA in a session with this corner alone, with an ideal edge at"
  puts $out "   every input and clock pin. Do not edit. */"
  puts $out "library ($library) \{"
  puts $out "  delay_model : table_lookup;"
  puts $out "  time_unit : \"1ps\";"
  puts $out "  voltage_unit : \"1V\";"
  puts $out "  current_unit : \"1mA\";"
  puts $out "  pulling_resistance_unit : \"1kohm\";"
  puts $out "  leakage_power_unit : \"1pW\";"
  puts $out "  capacitive_load_unit (1, fF);"
  puts $out "  nom_process : 1;"
  puts $out "  nom_voltage : $voltage;"
  puts $out "  nom_temperature : $temperature;"
  puts $out "  voltage_map (VDD, $voltage);"
  puts $out "  voltage_map (VSS, 0);"
  foreach threshold {input_threshold_pct output_threshold_pct} {
    foreach edge {rise fall} {
      puts $out "  ${threshold}_$edge : 50;"
    }
  }
  foreach {threshold value} {slew_lower_threshold_pct 10 slew_upper_threshold_pct 90} {
    foreach edge {rise fall} {
      puts $out "  ${threshold}_$edge : $value;"
    }
  }
  puts $out "  slew_derate_from_library : 1;"
  puts $out "  lu_table_template (load) \{"
  puts $out "    variable_1 : total_output_net_capacitance;"
  puts $out "    index_1 (\"[join $model_loads {, }]\");"
  puts $out "  \}"
  dict for {name bits} $ports {
    if {[dict exists $bits {}]} {
      continue
    }
    set indices [dict keys $bits]
    set high [tcl::mathfunc::max {*}$indices]
    set low [tcl::mathfunc::min {*}$indices]
    puts $out "  type ($name) \{"
    puts $out "    base_type : array;"
    puts $out "    data_type : bit;"
    puts $out "    bit_width : [expr {$high - $low + 1}];"
    puts $out "    bit_from : $high;"
    puts $out "    bit_to : $low;"
    puts $out "    downto : true;"
    puts $out "  \}"
  }
  puts $out "  cell (pamlico_cmp) \{"
  puts $out "    interface_timing : true;"
  puts $out "    pg_pin (VDD) \{"
  puts $out "      voltage_name : VDD;"
  puts $out "      pg_type : primary_power;"
  puts $out "    \}"
  puts $out "    pg_pin (VSS) \{"
  puts $out "      voltage_name : VSS;"
  puts $out "      pg_type : primary_ground;"
  puts $out "    \}"
  dict for {name bits} $ports {
    if {[dict exists $bits {}]} {
      lassign [dict get $bits {}] pin direction
      write_pin $out "  " $pin $direction $side
      continue
    }
    set direction [lindex [dict get $bits [lindex [dict keys $bits] 0]] 1]
    puts $out "    bus ($name) \{"
    puts $out "      bus_type : $name;"
    puts $out "      direction : $direction;"
    foreach bit [lsort -integer -decreasing [dict keys $bits]] {
      write_pin $out "    " [lindex [dict get $bits $bit] 0] $direction $side
    }
    puts $out "    \}"
  }
  puts $out "  \}"
  puts $out "\}"
  close $out
}

dict for {kind sides} $largest_shift {
  dict for {side shift} $sides {
    puts [format "views: largest move of a %s table point in the %s library %.3f ps" $kind $side $shift]
  }
}
