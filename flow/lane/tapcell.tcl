# Taps every 25 um in each row, staggered row by row, keep every cell within 13 um of a tap on
# both wells. The lane has no macros, so no halo is needed.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)
