# row pieces left in a narrow channel cannot hold their two end caps, so they are dropped
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) -row_min_width $::env(ROW_MIN_WIDTH)

tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)
