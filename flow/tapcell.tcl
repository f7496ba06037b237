# Well taps and end caps
# Taps stand 20 um apart, inside the 30 um that ASAP7 allows along each well, and rows are cut
# back from every macro by its halo.

tapcell \
  -distance 20 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
