# The first tie-high net of a reset pin driven by a spare buffer instead of its tie cell: a
# buffer with its input tied low drives the reset pins low
0,/( [^ ]* L_HI ) ( [^ ]* RESET_B )/s/( [^ ]* L_HI ) ( \([^ ]*\) RESET_B )/( spare_7_buf X ) ( \1 RESET_B )/
