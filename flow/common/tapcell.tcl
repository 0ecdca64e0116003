# Taps every 25 um, so that no cell is more than 12.5 um from one, and an endcap
# tap on both ends of every row, which also covers the short rows beside the arrays.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
