# The first constant-high net of the reset ECO taken from a spare buffer instead of a spare
# NAND: a buffer with its input tied low drives its reset pins low
s/^\( *- eco_reset_high_0 ( \)spare_7_nand2 Y )/\1spare_7_buf X )/
