# Layout settings shared by both parts

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = plcrx_chip
export FLOW_VARIANT ?= base
export FLOW_DIR

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/synth.v
export SDC_FILE ?= $(FLOW_DIR)/flow.sdc
export FLOW_SDC = $(SDC_FILE)
export NUM_CORES = 8

# Macros and pads, in both corners
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# Floorplan: die from the cell area, pad ring, scan flops
# The clock tree and timing repair added 8% to the synthesized cells with scan in run r05
# (1.18 had left the routed core at 50.6%). The pads' inner edge lies 320 um inside the die
# edge, and the core ring with the pad straps takes 45 um.
export CORE_UTILIZATION_TARGET = 53
export CELL_GROWTH = 1.08
export CORE_MARGIN_UM = 365

export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pad_ring.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export DONT_BUFFER_PORTS = 1

# Macros and blockages
# The first synthesis gave at most 66,000 um2 of cells to a lane with scan and growth, so
# two lanes at 60% fill a channel of 784 um by 287 um between two facing macros.
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export LANE_CHANNEL_DENSITY = 0.60
export PAIR_GAP_UM = 15
export WEST_STRIP_UM = 130
export KEEPOUT_UM = 250
# Four rows between the south core edge and the macros, so that the south pads' buffers and
# the reset driver stand right at their pads' core-side pins. With the lowest lane macro on
# the core edge, layout r12 had to put the reset pad's buffer 300 um away, round its end.
export PAD_CHANNEL_UM = 15

# Power grid
# Straps of 4 um on a 40 um pitch put a TopMetal1 strap of each net over the lane channels
# every 20 um, and the Metal5 straps cross every 8 um of each macro's supply pins.
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pad_straps.tcl
export PDN_TM1_WIDTH = 4.0
export PDN_TM1_PITCH = 40.0
export PDN_TM2_WIDTH = 4.5
export PDN_TM2_PITCH = 40.0
export PDN_M5_WIDTH = 2.5
export PDN_M5_PITCH = 16.0

# Placement and scan chains
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 2

# Reset tree and spare cells, on the global placement
# Timing-driven placement strung the 5,000 reset pins of the clk domain on chains of up to 50
# buffers in layout r12, in slack order, since the functional constraints time that net only
# from its synchronizer at 8.68 ns. The tree script takes those buffers out again.
export PRE_RESIZE_TCL = $(FLOW_DIR)/reset_tree.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/spare_cells.tcl
export SPARE_PITCH_UM = 150

# Clock tree
# The tree builder roots the tree in a 16x buffer at the clk pad and balances one tree over
# every register and macro clock pin, the test clock muxes and the clock gate included. Its
# own spacing of buffers sets the levels: a forced buffer every 160 um (layouts r07 to r10)
# gave 28 levels and 3.2 ns of insertion, against 11 levels and 2.1 ns without.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_MAX_SKEW = 0.25
export CTS_MAX_SLEW = 0.20
export CTS_ROOT_BUFFER = sg13g2_buf_16
# Tree branches, nets that feed only tree cells, whose driver's estimated slew exceeds this are
# sized up one step after the tree (flow/post_cts.tcl)
export CLOCK_BRANCH_SLEW = 0.16
export CLOCK_LEAF_SLEW = 0.18
# Spend no skew on purpose, so that the SRAM clock pins are balanced with the registers
# instead of clocked 1.8 ns early. The tree is built by flow/clock_tree.tcl, without regard
# to the data paths (0.35 ns of skew at placement against 0.26 with them), and of buffers
# alone: the flow clones the tree's inverters next to their loads after the hook, which left
# a root with 21 loads where the limit is 8.
export CLOCK_TREE_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -max_skew $(CTS_MAX_SKEW) -useful_skew 0 -max_slew $(CTS_MAX_SLEW) -root_buf $(CTS_ROOT_BUFFER) -no_timing -no_inverters
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
# Registers that one clone of a clock gate drives. Clones of 8 doubled the gates' and the
# tree's power (8.8 mW against 4.5 mW), and at 24 the tree builder puts one level of
# buffers behind each clone.
export GATE_CLUSTER_SIZE = 24
export CTS_ARGS = -keep_tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# The SRAMs need 1 ns of hold on their inputs at the slow corner.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# The stock final report's drop analysis feeds the grid at every strap, so it is left to the
# project's own drop analysis from the supply pads (make ir)
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antenna.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_eco.tcl
# Constant macro pins share a tie cell after the repair on extracted wires, up to 8 pins
# within 25 um along the pin edge (flow/tie_groups.tcl): the lane macros' bit mask pins stand
# 11.4 um apart and a bit's two mask pins 1 um apart, so a group takes two to three bits
export TIE_GROUP_PINS = 8
export TIE_GROUP_SPAN_UM = 25
# Sign-off reads the slow corner at 1.12 times the extracted capacitance and the fast one at
# 0.88 times: a lane macro's read path that met setup by 0.239 ns here read 0.085 ns there
# (run tim28), and a scan input that met hold by 0.1 ns missed by 0.012 ns (tim19).
export ROUTE_SETUP_MARGIN = 0.30
export ROUTE_HOLD_MARGIN = 0.15
export SKIP_INCREMENTAL_REPAIR = 0

# Finishing: fill cells without decaps, metal fill, seal ring
# The router fills Metal5 and the top metals. Metal1 to Metal4 are filled in the GDS
# (fill.drc), closer to the wires, because the router's fill left Metal2 under 25% in
# the 800 um windows over the lane column.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export USE_FILL = 1
override export FILL_CONFIG = $(FLOW_DIR)/fill.json
export SEAL_GDS = $(FLOW_BUILD)/seal/sealring.gds
