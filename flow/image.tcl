read_db $::env(RESULTS_DIR)/$::env(IMAGE_STAGE).odb
write_def $::env(OBJECTS_DIR)/$::env(IMAGE_STAGE).def
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] image.py] $::env(OBJECTS_DIR)/$::env(IMAGE_STAGE).def \
  $::env(REPORTS_DIR)/$::env(IMAGE_STAGE).png $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)
