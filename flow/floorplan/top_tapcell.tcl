# Taps and macro keep-outs

# The rows are cut back by TOP_MACRO_HALO around every macro. Hard blockages
# in place of the cut left the taps that tapcell put under them outside any row.

tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(TOP_MACRO_HALO) -halo_width_y $::env(TOP_MACRO_HALO)
