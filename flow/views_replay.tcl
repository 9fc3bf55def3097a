# The max and min libraries of one corner written again from the figures that make views saved, without timing the
# design again (make views-replay); the extraction, the LEF and the other files stay as make views wrote them.
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set spef $views/pamlico_cmp_$corner.spef
set replay $views/logs/pamlico_cmp_${corner}_figures.tcl
if {![file exists $replay]} {
  error "no saved figures $replay: run make views first"
}
source $::env(PROJECT_DIR)/scripts/write_timing_views.tcl
