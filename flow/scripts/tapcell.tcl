# TAP AND END CAP CELLS
# Taps every 25 um in a row and staggered between rows keep every cell well
# inside the 30 um tap rule, short rows beside the macros included.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
