# Grebe taps and end caps

# Cut the rows 2 um clear of the SRAMs, which is their halo, and tap every
# 25 um so that each cell lies well within ASAP7's 30 um of a tap
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
