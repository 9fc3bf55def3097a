# Revision 2, session 2 of 3: detailed routing of the patch's nets only
# The router is set up without iterating and then stepped. Its first step runs in incremental mode, which routes
# only the nets that have no wires (the patch's nets, whose wires session 1 removed) and leaves every routed net as
# it stands. The workers of that step still cover the die, so their size (in global-route cells) sets the
# session's memory: release 1.1's flow uses 7, which took 49 GB in a whole-die ECO step (run 12). The later steps
# repair violations, and a worker that holds none skips routing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_patched.odb eco_patched.sdc
set block [ord::get_db_block]

proc peak_memory {} {
  set stream [open /proc/self/status]
  set status [read $stream]
  close $stream
  regexp {VmHWM:\s+([0-9]+) kB} $status -> peak
  return $peak
}

set stream [open $::env(RESULTS_DIR)/eco_touched.txt]
set touched [split [string trim [read $stream]] "\n"]
close $stream
set keep [dict create]
foreach name $touched {
  dict set keep $name 1
}

# A worker of the first step can stop on an old pin for which the router finds no access point in the routed
# design (DRT-1231, 40% into step 0 of run 15's first attempt, on a net far from the patch). Such a net is named in
# eco/access_nets.txt, or by a failed attempt in eco_access_nets.txt, loses its wires in the next attempt and is
# routed again from the flow's own guides, and session 3 lists it apart.
set access_file $::env(RESULTS_DIR)/eco_access_nets.txt
set access {}
foreach file [list $::env(PROJECT_DIR)/eco/access_nets.txt $access_file] {
  if {[file exists $file]} {
    set stream [open $file]
    set access [concat $access [split [string trim [read $stream]] "\n"]]
    close $stream
  }
}
set access [lsort -unique $access]
set stream [open $access_file w]
puts $stream [join $access "\n"]
close $stream
foreach name $access {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 974 "ECO route: $name, named in eco_access_nets.txt, is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set keep $name 1
}
utl::info FLW 963 "ECO route: [llength $touched] patch nets and [llength $access] nets with a blocked pin to route"

set grid [$block getGCellGrid]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
proc workers {size offset} {
  global columns rows
  if {$offset >= $columns} {
    return 0
  }
  return [expr {(($columns - $offset + $size - 1) / $size) * (($rows - $offset + $size - 1) / $size)}]
}

# More access points on each pin make it likelier that a small worker's box holds one of them (run 15, third
# attempt).
set size $::env(ECO_WORKER_SIZE)
set access_args {}
if {[info exists ::env(ECO_MIN_ACCESS_POINTS)] && $::env(ECO_MIN_ACCESS_POINTS) ne ""} {
  set access_args [list -min_access_points $::env(ECO_MIN_ACCESS_POINTS)]
}
set started [clock seconds]
detailed_route -single_step_dr -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}$access_args
utl::info FLW 964 "ECO route: router set up in [expr {[clock seconds] - $started}] s, peak [peak_memory] kB"

# Step 0 routes the patch's nets in incremental mode (ripup mode 3) with small workers over the die. The router
# checks every worker in its first two iterations, so step 1 is given an offset beyond the die, which builds no
# worker. From step 2 on, only the workers that hold a violation route, with the flow's worker size and the router's
# own costs (shape 8, marker 32). Every step stays incremental, since that mode never rips up a net that came in
# with wires, so the repair moves only the patch's nets.
set shape 8
set marker 32
set steps [list \
  [list $size 0 3 $shape 0 $shape 3] \
  [list $size 1000000 3 $shape 0 $shape 3]]
foreach row {
  {0 8 1 1 2} {-2 8 1 1 2} {-5 8 1 1 2} {0 8 2 1 3} {-3 8 2 1 3} {-1 8 2 1 4} {-4 8 2 1 4} {-6 8 2 1 4}
  {0 16 4 2 4} {-2 16 4 2 4} {-5 16 4 2 4} {-1 32 8 4 8} {-3 32 8 4 8} {-6 32 8 4 8}
} {
  lassign $row offset maze_end drc marker_weight fixed
  lappend steps [list 7 $offset $maze_end [expr {$drc * $shape}] [expr {$marker_weight * $marker}] \
    [expr {$fixed * $shape}] 3]
}
set iteration 0
foreach step $steps {
  lassign $step worker_size offset maze_end drc_cost marker_cost fixed_cost ripup
  set started [clock seconds]
  if {[catch {drt::step_dr $worker_size $offset $maze_end $drc_cost $marker_cost $fixed_cost 0.95 $ripup 0} message]} {
    if {[regexp {Pin (\S+) does not have access point} $message -> pin]} {
      set iterm [[ord::get_db_block] findITerm $pin]
      if {$iterm eq "NULL"} {
        error $message
      }
      set net [$iterm getNet]
      set stream [open $access_file a]
      puts $stream [$net getName]
      close $stream
      utl::error FLW 975 "ECO route: $pin has no access point; [$net getName] is added to eco_access_nets.txt for the next attempt"
    }
    error $message
  }
  set violations [drt::detailed_route_num_drvs]
  utl::info FLW 965 [format "ECO route: step %d, worker size %d, offset %d, %d workers in the grid (after step 1 only those with a violation route), ripup mode %d, %d violations, %d s, peak %d kB" \
    $iteration $worker_size $offset [workers $worker_size $offset] $ripup $violations [expr {[clock seconds] - $started}] \
    [peak_memory]]
  incr iteration
  if {$violations == 0 && $iteration >= 2} {
    break
  }
}
drt::step_end
set violations [drt::detailed_route_num_drvs]
utl::info FLW 966 "ECO route: $violations violations after $iteration steps, session peak [peak_memory] kB"
if {$violations != 0} {
  utl::error FLW 967 "ECO route: $violations violations remain"
}
write_db $::env(RESULTS_DIR)/eco_routed.odb
