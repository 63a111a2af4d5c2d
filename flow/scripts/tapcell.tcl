# tapcell cuts the rows 2 um short of every macro, which keeps cells off the macro pins
set halo 2
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo
