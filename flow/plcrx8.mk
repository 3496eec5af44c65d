# Layout settings of part plcrx8

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export DESIGN_NICKNAME = plcrx8

# Floorplan
# Layout p04, sized with the shared growth of 1.08, routed 817,756 um2 of cells against the
# 675,470 um2 that synthesis gives with scan flops, 1.21 times as much, and its core ended at
# 56.6%. Sized with that growth, the core at 53% is 1,643 um wide, and its 433 rows
# (1,636.7 um) take a column of 68-row lane channels (257.04 um) in
# 1,633.1 um with rooms of four rows at both ends. 69 rows would need 1,648.2 um. Two lanes at
# that growth fill such a channel at 62%, and the east channels are sized at 63% too: the
# channels of p04 held their routed lanes at about 66% and routed without a violation.
export CELL_GROWTH = 1.21
export LANE_CHANNEL_DENSITY = 0.63
export LANE_CHANNEL_UM = 257.04

# Repair
# Sign-off reads the slow corner at 1.12 times the extracted capacitance, and the routed
# repair leaves loads alone, so the repairs before routing keep 15% of each pin's limit in
# hand: layout p02 left a buf_1 (load_slew9275) at 324 fF of its 300 fF.
export CAP_MARGIN = 15
