# Probe: the flow's detailed route of release 1.1 with a smaller router worker, stepped from its global route
# Each step is one iteration of the router's own schedule (shape cost 8, marker cost 32), with the worker size
# given in global-route cells instead of 7 and the offsets taken within the worker. The log gives each step's
# violations, time and the session's peak resident memory.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc peak_memory {} {
  set stream [open /proc/self/status]
  set status [read $stream]
  close $stream
  regexp {VmHWM:\s+([0-9]+) kB} $status -> peak
  return $peak
}

set size $::env(PROBE_WORKER_SIZE)
set grid [$block getGCellGrid]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]

set started [clock seconds]
detailed_route -single_step_dr -output_drc $::env(REPORTS_DIR)/probe_route_drc.rpt -verbose 1
utl::info FLW 971 "probe: router set up in [expr {[clock seconds] - $started}] s, peak [peak_memory] kB"

# offset, maze end, DRC cost, marker cost, fixed shape cost and ripup mode (1 all, 0 markers), in the router's order
set shape 8
set marker 32
set steps {}
foreach row {
  {0 3 1 0 1 1} {-2 3 1 1 1 1} {-5 3 1 1 1 1}
  {0 8 1 1 2 0} {-1 8 1 1 2 0} {-2 8 1 1 2 0} {-3 8 1 1 2 0} {-4 8 1 1 2 0} {-5 8 1 1 2 0} {-6 8 1 1 2 0}
  {0 8 2 1 3 0} {-1 8 2 1 3 0} {-2 8 2 1 3 0} {-3 8 2 1 3 0} {-4 8 2 1 3 0} {-5 8 2 1 4 0} {-6 8 2 1 4 0}
  {-3 8 1 1 4 1}
  {0 8 4 1 4 0} {-1 8 4 1 4 0} {-2 8 4 1 4 0} {-3 8 4 1 4 0} {-4 8 4 1 4 0} {-5 8 4 1 4 0} {-6 8 4 1 4 0}
} {
  lassign $row offset maze_end drc marker_weight fixed ripup
  lappend steps [list $offset $maze_end [expr {$drc * $shape}] [expr {$marker_weight * $marker}] \
    [expr {$fixed * $shape}] $ripup]
}

set iteration 0
foreach step $steps {
  lassign $step offset maze_end drc_cost marker_cost fixed_cost ripup
  set offset [expr {-((-$offset) % $size)}]
  set workers [expr {(($columns - $offset + $size - 1) / $size) * (($rows - $offset + $size - 1) / $size)}]
  set started [clock seconds]
  drt::step_dr $size $offset $maze_end $drc_cost $marker_cost $fixed_cost 0.95 $ripup 0
  set violations [drt::detailed_route_num_drvs]
  utl::info FLW 972 [format "probe: step %d, worker size %d, offset %d, %d workers over the die, ripup mode %d, %d violations, %d s, peak %d kB" \
    $iteration $size $offset $workers $ripup $violations [expr {[clock seconds] - $started}] [peak_memory]]
  incr iteration
  if {$violations == 0} {
    break
  }
}
drt::step_end
utl::info FLW 973 "probe: [drt::detailed_route_num_drvs] violations after $iteration steps, session peak [peak_memory] kB"
write_db $::env(RESULTS_DIR)/probe_route.odb
