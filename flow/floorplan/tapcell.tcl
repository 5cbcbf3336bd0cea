# ============================================================================
# tapcell.tcl : cut rows around macros, place taps and end caps
# ============================================================================

# The end caps are tap cells too, so the 9 um rows in the bank pin channels
# are tapped at both ends. Taps every 25 um keep every other cell within
# 12.5 um of one, against the kit's 30 um.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
