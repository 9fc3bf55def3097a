# rows and taps
# Rows are cut 2 um around each macro. Taps stand 25 um apart in a checkerboard, so no cell is more than about
# 13 um from a tap along either of its wells, within the kit's 30 um.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO_UM) \
  -halo_width_y $::env(MACRO_HALO_UM)
