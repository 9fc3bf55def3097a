# pin placement
# The west and east pins sit in the middle band between the macro rows, alternating between M4 and M6. The
# reference bus enters north and leaves south inside the central gap, alternating between M5 and M7 at two
# tracks, with each ref_out bit straight below its ref_in bit.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc ports {pattern} {
  set names {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$port getName]]} {
      lappend names [$port getName]
    }
  }
  return [lsort -dictionary $names]
}

proc on_track {layer position horizontal} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$horizontal} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  return [expr {$origin + round(double($position - $origin) / $step) * $step}]
}

proc pin_size {layer} {
  set width [[[[ord::get_db] getTech] findLayer $layer] getWidth]
  return [expr {max($width, 0.3 * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# pins down one side edge, from the top of the list at the top
proc place_column {names x top pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    set y [on_track $layer [expr {round($top - $index * $pitch)}] 1]
    set width [[[[ord::get_db] getTech] findLayer $layer] getWidth]
    place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -pin_size [list [expr {double([pin_size $layer]) / $dbu}] [expr {double($width) / $dbu}]] -force_to_die_boundary
    incr index
  }
}

# pins along the top or bottom edge, M5 on even and M7 on odd positions, centred on the middle
proc place_row {names y middle} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  set count(M5) [expr {([llength $names] + 1) / 2}]
  set count(M7) [expr {[llength $names] / 2}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "M7" : "M5"}]
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set pitch [expr {2 * [lindex [$grid getGridPatternX 0] 2]}]
    set slot [expr {$index / 2}]
    set x [on_track $layer [expr {round($middle + ($slot - ($count($layer) - 1) / 2.0) * $pitch)}] 0]
    set width [[$tech findLayer $layer] getWidth]
    place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -pin_size [list [expr {double($width) / $dbu}] [expr {double([pin_size $layer]) / $dbu}]] -force_to_die_boundary
    incr index
  }
}

set macro_height 0
foreach lib [[ord::get_db] getLibs] {
  set master [$lib findMaster fakeram7_64x256]
  if {$master ne "NULL"} {
    set macro_height [$master getHeight]
  }
}
set band_bottom [expr {[$core yMin] + $macro_height + round($::env(MACRO_HALO_UM) * $dbu)}]
set band_top [expr {[$core yMax] - $macro_height - round($::env(MACRO_HALO_UM) * $dbu)}]
set band_middle [expr {($band_bottom + $band_top) / 2}]
set band [expr {$band_top - $band_bottom}]

# west: samples, with clk and rst_n at the middle of the band
set west [concat {sample_valid sample_ready sample_last} [lrange [ports sample_data*] 0 53] {clk rst_n} \
  [lrange [ports sample_data*] 54 end]]
set west_pitch [expr {min(round(0.576 * $dbu), $band * 0.8 / [llength $west])}]
place_column $west [$die xMin] [expr {$band_middle + $west_pitch * ([lsearch $west clk] + 0.5)}] $west_pitch

# east: results at the top, the register port with its clock and reset in the middle, scan at the bottom
set east [concat {result_valid result_ready result_last} [ports result_data*] {cfg_clk cfg_rst_n reg_req reg_write} \
  [ports reg_addr*] [ports reg_wdata*] {reg_ack} [ports reg_rdata*] {scan_en} [ports scan_in*] [ports scan_out*]]
set east_pitch [expr {min(round(0.576 * $dbu), $band * 0.9 / [llength $east])}]
place_column $east [$die xMax] [expr {$band_middle + $east_pitch * ([llength $east] - 1) / 2.0}] $east_pitch

# north and south: the reference bus in the central gap
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
place_row [concat {ref_in_valid} [ports ref_in_data*]] [$die yMax] $middle
place_row [concat {ref_out_valid} [ports ref_out_data*]] [$die yMin] $middle

set unplaced {}
foreach port [$block getBTerms] {
  if {![llength [$port getBPins]] || [[lindex [$port getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$port getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 921 "ports without a side: [join $unplaced {, }]"
}
