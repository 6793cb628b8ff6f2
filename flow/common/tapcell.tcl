# taps at most 25 um apart in each row, so every cell lies well inside the
# kit's 30 um from a tap along both of its wells
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)
