# Well taps and end caps

# A tap every 25 um keeps every cell well inside the kit's 30 um. Rows are cut one halo clear of
# every macro, and the macros sit flush with the core edges or in one another's halo, so every
# row segment is long enough for its end caps.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
