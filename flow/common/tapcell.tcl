# Taps 14 um apart in a checkerboard keep every cell within the PDK's 15 um
# of a tap along both wells.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME)
