source [file join [file dirname [info script]] scan_swap.tcl]

# reference bus stages
# Stage 1 is kept at the north edge and stage 2 at the south edge, both inside the central gap between the macro
# rows. Their flip-flops are found by connectivity: stage 1 loads the ref_in pins, stage 2 drives the ref_out pins,
# each through buffers or inverters at most. The clock gates of those flip-flops go with them.

proc stage_cell {inst} {
  return [regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]
}

proc passes_through {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc stage_loads {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[stage_cell $inst]} {
      lappend found $inst
    } elseif {[passes_through $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[stage_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc stage_driver {net} {
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[stage_cell $inst]} {
      return [list $inst]
    }
    if {[passes_through $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [stage_driver [$input getNet]]
        }
      }
    }
  }
  return {}
}

proc with_clock_gates {insts} {
  set all $insts
  foreach inst $insts {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
      continue
    }
    foreach term [$clock getITerms] {
      if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
        lappend all [$term getInst]
      }
    }
  }
  return [lsort -unique $all]
}

proc keep_in_region {name insts x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  foreach inst $insts {
    $region addInst $inst
  }
  utl::info FLW 911 "$name: [llength $insts] instances in ([expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}]) ([expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]) um"
}

set block [ord::get_db_block]
set stage1 {}
set stage2 {}
foreach port [$block getBTerms] {
  if {[string match ref_in_* [$port getName]]} {
    lappend stage1 {*}[stage_loads [$port getNet]]
  } elseif {[string match ref_out_* [$port getName]]} {
    lappend stage2 {*}[stage_driver [$port getNet]]
  }
}
set stage1 [with_clock_gates [lsort -unique $stage1]]
set stage2 [with_clock_gates [lsort -unique $stage2]]
if {[llength $stage1] < 289 || [llength $stage2] < 289} {
  utl::error FLW 912 "reference bus stages not found: [llength $stage1] and [llength $stage2] instances"
}

set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set half_width [expr {round(($::env(REFERENCE_GAP_UM) / 2.0 - $::env(MACRO_HALO_UM)) * $dbu)}]
set depth [expr {round(24 * $dbu)}]
keep_in_region reference_stage1 $stage1 [expr {$middle - $half_width}] [expr {[$core yMax] - $depth}] \
  [expr {$middle + $half_width}] [$core yMax]
keep_in_region reference_stage2 $stage2 [expr {$middle - $half_width}] [$core yMin] \
  [expr {$middle + $half_width}] [expr {[$core yMin] + $depth}]
