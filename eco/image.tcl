read_db $::env(RESULTS_DIR)/$::env(IMAGE_STAGE).odb
write_def $::env(OBJECTS_DIR)/rev2_$::env(IMAGE_STAGE).def
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] image_marked.py] \
  $::env(OBJECTS_DIR)/rev2_$::env(IMAGE_STAGE).def $::env(REPORTS_DIR)/rev2_$::env(IMAGE_STAGE)_marked.png \
  $::env(RESULTS_DIR)/eco_cells.txt $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)
