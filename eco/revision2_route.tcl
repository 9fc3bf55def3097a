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

# the guides of the flow's own global route stay in the database; only the patch's nets keep theirs
set cleared 0
foreach net [$block getNets] {
  if {![dict exists $keep [$net getName]] && [llength [$net getGuides]]} {
    $net clearGuides
    incr cleared
  }
}
utl::info FLW 963 "ECO route: [llength $touched] nets to route, guides of $cleared routed nets cleared"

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

set size $::env(ECO_WORKER_SIZE)
set started [clock seconds]
detailed_route -single_step_dr -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
utl::info FLW 964 "ECO route: router set up in [expr {[clock seconds] - $started}] s, peak [peak_memory] kB"

# Step 0 routes the patch's nets in incremental mode with small workers over the die. The router checks every
# worker in its first two iterations, so step 1 is given an offset beyond the die, which builds no worker. From
# step 2 on, only the workers that hold a violation route, with the flow's worker size and the router's own costs
# (shape 8, marker 32); ripup mode 3 is incremental and 0 repairs violations.
set shape 8
set marker 32
set steps [list \
  [list $size 0 3 $shape 0 $shape 3] \
  [list $size 1000000 3 $shape 0 $shape 3] \
  [list 7 0 8 $shape $marker [expr {2 * $shape}] 0] \
  [list 7 -2 8 $shape $marker [expr {2 * $shape}] 0] \
  [list 7 -5 8 $shape $marker [expr {2 * $shape}] 0] \
  [list 7 0 8 [expr {2 * $shape}] $marker [expr {3 * $shape}] 0] \
  [list 7 -3 8 [expr {2 * $shape}] $marker [expr {3 * $shape}] 0] \
  [list 7 -1 16 [expr {4 * $shape}] [expr {2 * $marker}] [expr {4 * $shape}] 0] \
  [list 7 -4 16 [expr {4 * $shape}] [expr {2 * $marker}] [expr {4 * $shape}] 0] \
  [list 7 -6 32 [expr {8 * $shape}] [expr {4 * $marker}] [expr {8 * $shape}] 0]]
set iteration 0
foreach step $steps {
  lassign $step worker_size offset maze_end drc_cost marker_cost fixed_cost ripup
  set started [clock seconds]
  drt::step_dr $worker_size $offset $maze_end $drc_cost $marker_cost $fixed_cost 0.95 $ripup 0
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
