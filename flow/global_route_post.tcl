# routing congestion map for the run records, drawn by flow/heatmap_image.py; the map is a picture, not a check,
# so a failure to dump it is reported and the stage goes on
if {[catch {gui::dump_heatmap Routing $::env(REPORTS_DIR)/congestion_map.csv} message]} {
  utl::warn FLW 941 "routing congestion map not written: $message"
}
