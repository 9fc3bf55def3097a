# Registers on the clock tree's trunk
# The tree builder can leave a register's clock pin on a trunk net, one that also drives the next level's buffers. In
# run 12 one register (crossbar/update[202]) hung on such a net, 39 um from its BUFx12 driver, and its clock slew
# at TT was 69.8 ps against sign-off's limit of 60 ps; every register on a leaf net was at 33 ps or less, and each
# bank macro at 48 ps or less. Each register found on a trunk net is moved here to the leaf net of the same tree
# whose driver is nearest to it, ahead of setup and hold repair, so that repair sees its new clock arrival.

proc clock_tree_instance {inst} {
  regexp {^clk(buf|load)} [$inst getName]
}

proc clock_register {inst} {
  regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]
}

# nets driven by a tree buffer, grouped by the tree's root net (one that feeds tree buffers and is not driven by one)
proc clock_trees {block} {
  set trees [dict create]
  foreach net [$block getNets] {
    set feeds 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [clock_tree_instance [$term getInst]]} {
        set feeds 1
        break
      }
    }
    if {!$feeds} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [clock_tree_instance [$driver getInst]]} {
      continue
    }
    set nets {}
    set pending [list $net]
    while {[llength $pending]} {
      set current [lindex $pending 0]
      set pending [lrange $pending 1 end]
      lappend nets $current
      foreach term [$current getITerms] {
        if {![$term isInputSignal] || ![clock_tree_instance [$term getInst]]} {
          continue
        }
        foreach output [[$term getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    dict set trees [$net getName] $nets
  }
  return $trees
}

proc term_location {term} {
  set box [[$term getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Moves each register clock pin on a trunk net to the nearest leaf net of its tree; returns the number moved.
proc move_trunk_registers {block} {
  set moved 0
  dict for {root nets} [clock_trees $block] {
    set leaves {}
    set trunk_sinks {}
    foreach net $nets {
      set buffers 0
      set registers {}
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set inst [$term getInst]
        if {[clock_tree_instance $inst]} {
          # a dummy load (clkload*) drives nothing and does not make a net a trunk
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              incr buffers
            }
          }
        } elseif {[clock_register $inst]} {
          lappend registers $term
        }
      }
      if {$buffers == 0 && [llength $registers]} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
          lappend leaves [list $net [term_location $driver]]
        }
      } elseif {$buffers > 0} {
        lappend trunk_sinks {*}$registers
      }
    }
    foreach term $trunk_sinks {
      if {![llength $leaves]} {
        utl::error FLW 936 "[[$term getInst] getName] is on a trunk net of $root, which has no leaf net"
      }
      lassign [term_location $term] x y
      set nearest ""
      set best 0
      foreach leaf $leaves {
        lassign $leaf net location
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $net
          set best $distance
        }
      }
      set from [[$term getNet] getName]
      $term disconnect
      $term connect $nearest
      incr moved
      utl::info FLW 937 "[[$term getInst] getName] clock moved from trunk net $from to leaf net [$nearest getName],\
 driven [expr {$best / 1000.0}] um from it"
    }
  }
  utl::info FLW 938 "$moved register clock pins moved from trunk nets to leaf nets"
  return $moved
}
