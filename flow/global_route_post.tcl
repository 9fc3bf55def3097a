# routing congestion map, drawn for the run records by flow/heatmap_image.py
gui::dump_heatmap Routing $::env(REPORTS_DIR)/congestion_map.csv
