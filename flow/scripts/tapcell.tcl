# Well taps and end caps

# ASAP7 wants a tap within 25 um along each well. Rows are cut one halo clear of every macro,
# and the macros sit flush with the core edges, so no row is too short to hold a tap.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
