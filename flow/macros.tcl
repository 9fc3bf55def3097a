# bank macros
# Four macros stand flush with the north core edge and four with the south edge. Each row is split at the middle
# by the reference bus gap, and in each half row two macros face each other with their pins across the channel
# that holds both banks' update logic: north MY then R0, south R180 then MX, west to east.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend macros $inst
  }
}
set macros [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != 8} {
  utl::error FLW 931 "expected 8 fakeram7_64x256 instances, found [llength $macros]"
}

set master [[lindex $macros 0] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set left [expr {double([$core xMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu - $width}]
set middle [expr {double([$core xMin] + [$core xMax]) / 2 / $dbu}]
set gap_left [expr {$middle - $::env(REFERENCE_GAP_UM) / 2.0 - $width}]
set gap_right [expr {$middle + $::env(REFERENCE_GAP_UM) / 2.0}]
set north [expr {double([$core yMax]) / $dbu - $height}]
set south [expr {double([$core yMin]) / $dbu}]

set slots [list \
  $left $north MY   $gap_left $north R0   $gap_right $north MY   $right $north R0 \
  $left $south R180 $gap_left $south MX   $gap_right $south R180 $right $south MX]
# place_macro puts the pins on the M4 tracks, which can push a macro up to half a track past the core edge;
# such a macro is moved one track inward
set pitch [lindex [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridPatternY 0] 2]
foreach inst $macros {x y orientation} $slots {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  lassign [$inst getLocation] origin_x origin_y
  if {[[$inst getBBox] yMax] > [$core yMax]} {
    $inst setPlacementStatus PLACED
    $inst setLocation $origin_x [expr {$origin_y - $pitch}]
  } elseif {[[$inst getBBox] yMin] < [$core yMin]} {
    $inst setPlacementStatus PLACED
    $inst setLocation $origin_x [expr {$origin_y + $pitch}]
  }
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  utl::info FLW 932 "[$inst getName] $orientation at ([expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}])"
}
