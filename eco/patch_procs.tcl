set ::new_cells {}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 983 "ECO: no cell $name in the database"
  }
  return $inst
}

proc new_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 984 "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 985 "ECO: $name could not be created"
  }
  lappend ::new_cells $inst
  return $inst
}

proc net_named {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# a cell whose output net is named after it; a net can't share the cell's own name, which Yosys refuses in the
# netlist that sign-off writes
proc gate {name master pins} {
  set inst [new_cell $name $master]
  foreach {pin net} $pins {
    set existing [[ord::get_db_block] findNet $net]
    if {$existing eq "NULL"} {
      utl::error FLW 986 "ECO: $name.$pin names net $net, which does not exist"
    }
    [$inst findITerm $pin] connect $existing
  }
  [$inst findITerm Y] connect [net_named ${name}_net]
  return ${name}_net
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# the net after a chain of single-load buffers, such as the input and hold buffers behind a pin
proc buffered_end {net} {
  while {1} {
    set loads [net_loads $net]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc cells_center {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [location $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# of a net and its copies behind buffers, the one whose driver is nearest to a point
proc nearest_copy {net point} {
  set best $net
  set best_distance 1e18
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set here [distance [location [$iterm getInst]] $point]
        if {$here < $best_distance} {
          set best $current
          set best_distance $here
        }
      }
    }
    foreach iterm [net_loads $current] {
      if {[is_buffer [$iterm getInst]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $best
}

# Each new cell goes to the mean place of the cells that it connects to, over a few rounds, so that cells between
# new cells settle along the path. Nets of more than 40 pins (reset, scan enable) don't pull.
proc place_new_cells {} {
  set new [dict create]
  foreach inst $::new_cells {
    dict set new $inst 1
  }
  set places [dict create]
  set fallback [cells_center $::new_cells]
  for {set round 0} {$round < 40} {incr round} {
    foreach inst $::new_cells {
      set x 0
      set y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getMTerm] eq "NULL"} {
          continue
        }
        if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
          continue
        }
        set others [$net getITerms]
        if {[llength $others] > 40} {
          continue
        }
        foreach other $others {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[dict exists $new $neighbour]} {
            if {![dict exists $places $neighbour]} {
              continue
            }
            lassign [dict get $places $neighbour] nx ny
          } else {
            lassign [location $neighbour] nx ny
          }
          set x [expr {$x + $nx}]
          set y [expr {$y + $ny}]
          incr count
        }
      }
      if {$count} {
        dict set places $inst [list [expr {$x / $count}] [expr {$y / $count}]]
      }
    }
  }
  foreach inst $::new_cells {
    if {[dict exists $places $inst]} {
      lassign [dict get $places $inst] x y
    } else {
      lassign $fallback x y
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
}

# only the new cells move: every other cell is locked around the legalizer
proc legalize_new_cells {} {
  set new [dict create]
  foreach inst $::new_cells {
    dict set new $inst 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $new $inst]} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  utl::info FLW 987 "ECO: [llength $::new_cells] new cells legalized, [llength $locked] cells locked"
}

# the fillers that no new cell covers come back as they were, under their own names
proc restore_fillers {fillers file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set rows [dict create]
  foreach inst $::new_cells {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  set removed {}
  foreach filler $fillers {
    lassign $filler name master_name orient x y status
    set master [$db findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set covered 0
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
          set covered 1
          break
        }
      }
    }
    if {$covered} {
      lappend removed $name
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
  }
  set stream [open $file w]
  puts $stream [join $removed "\n"]
  close $stream
  utl::info FLW 988 "ECO: $restored fillers restored, [llength $removed] covered by new cells"
}

proc scan_flops {} {
  set flops {}
  foreach inst $::new_cells {
    if {[$inst findITerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# each new flip-flop's clock pin joins the nearest leaf net of the named clock's tree
proc connect_clock_pins {root} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp "^clknet_leaf_\[0-9\]+_${root}\$" [$net getName]]} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend leaves [list $net [location [$iterm getInst]]]
        }
      }
    }
  }
  if {![llength $leaves]} {
    utl::error FLW 989 "ECO: no leaf nets of $root"
  }
  set used [dict create]
  foreach flop [scan_flops] {
    set here [location $flop]
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
      set distance [distance $here [lindex $leaf 1]]
      if {$distance < $best_distance} {
        set best [lindex $leaf 0]
        set best_distance $distance
      }
    }
    [$flop findITerm CLK] connect $best
    dict incr used [$best getName]
  }
  utl::info FLW 990 "ECO: new clock pins on [dict size $used] leaf nets: $used"
}

# each new flip-flop's scan enable joins that of the nearest old scan flip-flop
proc connect_scan_enables {} {
  set new [dict create]
  foreach inst $::new_cells {
    dict set new $inst 1
  }
  set old {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $new $inst] && [$inst findITerm SE] ne "NULL" && [[$inst findITerm SE] getNet] ne "NULL"} {
      lappend old [list [location $inst] [[$inst findITerm SE] getNet]]
    }
  }
  set groups [dict create]
  foreach flop [scan_flops] {
    set here [location $flop]
    set best ""
    set best_distance 1e18
    foreach item $old {
      set distance [distance $here [lindex $item 0]]
      if {$distance < $best_distance} {
        set best [lindex $item 1]
        set best_distance $distance
      }
    }
    dict lappend groups $best $flop
  }
  # Each old scan-enable net takes one buffer, which drives its group of new flip-flops: with the new flip-flops
  # on the old nets, 42 pins of those nets read up to 334.8 ps of slew at SS against 320 (run 16).
  set index 0
  dict for {net flops} $groups {
    set buffer [new_cell eco_scan_enable_$index BUFx2_ASAP7_75t_R]
    set output [net_named eco_scan_enable_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach flop $flops {
      [$flop findITerm SE] connect $output
    }
    set center [cells_center $flops]
    $buffer setLocation [expr {round([lindex $center 0])}] [expr {round([lindex $center 1])}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  utl::info FLW 974 "ECO: scan enables of [llength [scan_flops]] new flip-flops through $index buffers on the nearest old scan-enable nets"
}

# The new flip-flops join the nearest chains of their clock, at most as many in one chain as keeps every chain
# within the given percentage of the shortest. In a chain a group goes between the two old flip-flops that make
# its detour shortest, and the scan input of the second one moves to the group's last output.
proc stitch_new_flops {chain_file new_file percent clock} {
  package require json
  set stream [open $chain_file]
  set map [json::json2dict [read $stream]]
  close $stream
  set chains [dict get $map chains]
  set block [ord::get_db_block]

  set lengths {}
  foreach chain $chains {
    if {[dict get $chain clock] eq $clock} {
      lappend lengths [llength [dict get $chain flops]]
    }
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest_allowed [expr {int(floor($shortest * (1.0 + $percent / 100.0)))}]
  set flops [scan_flops]
  set capacity [dict create]
  set places [dict create]
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    if {[dict get $chain clock] ne $clock} {
      continue
    }
    set extra [expr {min([llength $flops] / 2 + 1, $longest_allowed - [llength [dict get $chain flops]])}]
    dict set capacity $index $extra
    set points {}
    foreach name [dict get $chain flops] {
      lappend points [location [find_inst $name]]
    }
    dict set places $index $points
  }

  # nearest chain with room, for each new flip-flop
  set groups [dict create]
  foreach flop $flops {
    set here [location $flop]
    set choices {}
    dict for {index points} $places {
      set best 1e18
      foreach point $points {
        set best [expr {min($best, [distance $here $point])}]
      }
      lappend choices [list $best $index]
    }
    foreach choice [lsort -real -index 0 $choices] {
      set index [lindex $choice 1]
      if {[dict get $capacity $index] > 0} {
        dict lappend groups $index $flop
        dict incr capacity $index -1
        break
      }
    }
  }

  dict for {index group} $groups {
    set chain [lindex $chains $index]
    set names [dict get $chain flops]
    set points [dict get $places $index]

    # order the group as a path, nearest first
    set ordered [list [lindex $group 0]]
    set rest [lrange $group 1 end]
    while {[llength $rest]} {
      set here [location [lindex $ordered end]]
      set best 0
      set best_distance 1e18
      for {set i 0} {$i < [llength $rest]} {incr i} {
        set distance [distance $here [location [lindex $rest $i]]]
        if {$distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lappend ordered [lindex $rest $best]
      set rest [lreplace $rest $best $best]
    }
    set first [location [lindex $ordered 0]]
    set last [location [lindex $ordered end]]
    set reversed [lreverse $ordered]

    # the link between two old flip-flops with the shortest detour, in either direction of the group
    set best_link 0
    set best_cost 1e18
    set best_order $ordered
    for {set p 0} {$p < [llength $names] - 1} {incr p} {
      set a [lindex $points $p]
      set b [lindex $points [expr {$p + 1}]]
      set direct [distance $a $b]
      set forward [expr {[distance $a $first] + [distance $last $b] - $direct}]
      set backward [expr {[distance $a $last] + [distance $first $b] - $direct}]
      if {$forward < $best_cost} {
        set best_cost $forward
        set best_link $p
        set best_order $ordered
      }
      if {$backward < $best_cost} {
        set best_cost $backward
        set best_link $p
        set best_order $reversed
      }
    }

    set next [find_inst [lindex $names [expr {$best_link + 1}]]]
    set scan_input [$next findITerm SI]
    set incoming [$scan_input getNet]
    $scan_input disconnect
    foreach flop $best_order {
      [$flop findITerm SI] connect $incoming
      set incoming [[$flop findITerm QN] getNet]
    }
    $scan_input connect $incoming

    set added {}
    foreach flop $best_order {
      lappend added [$flop getName]
    }
    set names [linsert $names [expr {$best_link + 1}] {*}$added]
    dict set chain flops $names
    lset chains $index $chain
    utl::info FLW 991 "ECO: [llength $added] new flip-flops in chain $index after position $best_link, now [llength $names] long"
  }

  set lengths {}
  foreach chain $chains {
    if {[dict get $chain clock] eq $clock} {
      lappend lengths [llength [dict get $chain flops]]
    }
  }
  set spread [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::min {*}$lengths]}]
  utl::info FLW 992 [format "ECO: %s chains from %d to %d flip-flops, %.2f%% apart" $clock \
    [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $spread]
  if {$spread > $percent} {
    utl::error FLW 993 "ECO: chains of $clock more than $percent% apart"
  }

  # the chain map, in the form that flow/scan_stitch.tcl writes
  set stream [open $new_file w]
  puts $stream "\{\"chains\": \["
  set separator ""
  foreach chain $chains {
    set quoted {}
    foreach name [dict get $chain flops] {
      lappend quoted "\"[string map {\\ \\\\ \" \\\"} $name]\""
    }
    puts -nonewline $stream "$separator  \{\"index\": [dict get $chain index], \"clock\": \"[dict get $chain clock]\", \"scan_in\": \"[dict get $chain scan_in]\", \"scan_out\": \"[dict get $chain scan_out]\", \"flops\": \[[join $quoted {, }]\]\}"
    set separator ",\n"
  }
  puts $stream "\n\]\}"
  close $stream
}

# pins of every signal net, to find the nets that the patch changed
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}

proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list none none]
  }
  return [list [$wire length] [$wire count]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return [lsort $nets]
}

# execute = NOR(handshake reset, XOR(request seen, QN of the acknowledge toggle))
proc check_execute_net {net} {
  set block [ord::get_db_block]
  if {$net eq "NULL"} {
    utl::error FLW 994 "ECO: the register file's execute net is missing"
  }
  set nor [driver_of $net]
  set xor_net ""
  if {$nor ne "NULL" && [regexp {^NOR2} [[$nor getMaster] getName]]} {
    set inputs [input_nets $nor]
    if {[lsearch -exact $inputs handshake_rst] >= 0} {
      set xor_net [lindex [lsearch -all -inline -not -exact $inputs handshake_rst] 0]
    }
  }
  set expected [lsort [list registers/request_seen \
    [[[[find_inst {registers/acknowledge_toggle$_SDFFE_PP0P_}] findITerm QN] getNet] getName]]]
  if {$xor_net eq "" || [set xor [driver_of [$block findNet $xor_net]]] eq "NULL"
      || ![regexp {^XOR2} [[$xor getMaster] getName]] || [input_nets $xor] ne $expected} {
    utl::error FLW 995 "ECO: [$net getName] is not the register file's execute term"
  }
}

proc report_patch_timing {label} {
  set patch [get_cells {ingest/stalls/* registers/eco_* eco_*}]
  utl::info FLW 997 [format "ECO %s: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance violations" \
    $label [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
  report_checks -path_delay max -through [get_pins -of_objects $patch] -group_path_count 5 -format end -digits 1
  report_checks -path_delay min -through [get_pins -of_objects $patch] -group_path_count 10 -format end -digits 1
}

set ::hold_index 0

proc pin_location {iterm} {
  set box [$iterm getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# hold endpoints of paths through the patch's cells with less than the margin, from the timer's report, as a dict of
# pin and slack (ps)
proc hold_endpoints {margin} {
  set file $::env(RESULTS_DIR)/eco_hold.rpt
  report_checks -path_delay min -through [get_pins -of_objects [get_cells {ingest/stalls/* registers/eco_* eco_*}]] \
    -slack_max $margin -group_path_count 1000 -endpoint_path_count 1 -format end -digits 1 > $file
  set stream [open $file]
  set report [read $stream]
  close $stream
  set pins [dict create]
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+\(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line -> name slack]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 999 "ECO: no pin named $name in '$line'"
      }
      if {![dict exists $pins $pin] || $slack < [dict get $pins $pin]} {
        dict set pins $pin $slack
      }
    }
  }
  return $pins
}

# Whether a scan input's flip-flop and the flip-flop that drives it, through buffers, hang on different clock nets.
# Such a hook-up of a chain to the new flip-flops has one end on a leaf net that the patch changed, whose clock
# arrival session 1 only estimates: run 16's route and extraction read hold 19 to 25 ps worse than session 1's
# estimate at the four such hook-ups.
proc scan_input_crosses_leaves {iterm} {
  set load_clock [[[$iterm getInst] findITerm CLK] getNet]
  set net [$iterm getNet]
  set driver [driver_of $net]
  while {$driver ne "NULL" && [is_buffer $driver]} {
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
  if {$driver eq "NULL" || [$driver findITerm CLK] eq "NULL"} {
    return 1
  }
  return [expr {[[$driver findITerm CLK] getNet] ne $load_clock}]
}

# the session's peak resident memory (kB) and its time since the process started (s)
proc peak_memory {} {
  set stream [open /proc/self/status]
  set status [read $stream]
  close $stream
  regexp {VmHWM:\s+([0-9]+) kB} $status -> peak
  return $peak
}

proc session_end {what} {
  set elapsed [string trim [exec ps -o etimes= -p [pid]]]
  utl::info FLW 939 "$what: session $elapsed s, peak [peak_memory] kB"
}
