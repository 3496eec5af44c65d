# Receiver chip: synthesis, layout and sign-off

TOP = plcrx_chip

# Part: plcrx with six lanes, or plcrx8 with eight. The part selects its design file, its
# layout settings and its folders for builds, sign-off and run records.
PART ?= plcrx
PART_PACKAGE = rtl/part_$(PART).sv
ifeq ($(wildcard $(PART_PACKAGE)),)
$(error No part $(PART): $(PART_PACKAGE) is missing)
endif
DESIGN_FILE = $(if $(filter plcrx,$(PART)),design.json,design_$(PART).json)
PART_BUILD = $(if $(filter plcrx,$(PART)),build,build/$(PART))
PART_RUNS = $(if $(filter plcrx,$(PART)),runs,runs/$(PART))
FLOW_CONFIG = flow/$(PART).mk
NUM_LANES := $(shell sed -n 's/^ *localparam int NUM_LANES = \([0-9]*\);/\1/p' $(PART_PACKAGE))
NUM_MACROS = $(shell echo $$(($(NUM_LANES) + 3)))
BUILD ?= $(PART_BUILD)/flow
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_FILE)'))['files']))")
SYNTH_SDC ?= constraints/plcrx_func.sdc
FLOW_SDC ?= flow/flow.sdc
SYNTH_DIR = $(BUILD)/synth
FLOW_WORK = $(BUILD)/orfs
RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/$(PART)/base
REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/$(PART)/base
LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/$(PART)/base
STAMPS = $(BUILD)/stamps
SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SRAM_MACROS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
comma = ,
space = $(subst x,,x x)

include $(wildcard tools/*.mk signoff/*.mk)

.DEFAULT_GOAL := all
.PHONY: all synth floorplan gp place cts route gds picture equiv ir figures handoff signoff clean FORCE
all: gds picture

# Record the content of a stage's inputs, and touch the record only when it changes. Each
# record follows the stage before, whose record it reads, and a missing input stops make.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2) && echo '$(3)'; } > $(1).new || { rm -f $(1).new; exit 1; }
	@cmp -s $(1).new $(1) || mv $(1).new $(1)
	@rm -f $(1).new
endef

FLOW_SCRIPTS = flow/common.mk $(FLOW_CONFIG) flow/queries.tcl

# Synthesis
synth: $(SYNTH_DIR)/synth.v
$(STAMPS)/synth.sha: FORCE
	$(call stamp,$@,$(RTL_FILES) $(SYNTH_SDC) $(wildcard constraints/*.sdc) tools/synth.tcl,$(TOP) $(RTL_FILES))
$(SYNTH_DIR)/synth.v: $(STAMPS)/synth.sha
	$(run_synthesis)
	cat $(SYNTH_DIR)/synth_units.txt

# Floorplan: die, pad ring, scan flops, macros, power grid
floorplan: $(STAMPS)/floorplan.done
$(STAMPS)/floorplan.sha: $(SYNTH_DIR)/synth.v FORCE
	$(call stamp,$@,$(SYNTH_DIR)/synth.v $(FLOW_SCRIPTS) $(FLOW_SDC) $(wildcard constraints/*.sdc) \
	  flow/floorplan.tcl flow/pad_ring.tcl flow/scan_swap.tcl flow/tracks.tcl flow/fastroute.tcl \
	  flow/macro_place.tcl flow/pdn.tcl flow/pad_straps.tcl,)
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sha
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/synth.v $(RESULTS)/1_2_yosys.v
	echo "source $(abspath $(FLOW_SDC))" > $(RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-floorplan
	touch $@

# Global placement with scan chains, then the checks that CI holds the flow to
gp: $(STAMPS)/gp.done
$(STAMPS)/gp.sha: FORCE | $(STAMPS)/floorplan.done
	$(call stamp,$@,$(STAMPS)/floorplan.sha $(FLOW_SCRIPTS) flow/scan_stitch.tcl flow/check_place.tcl,)
$(STAMPS)/gp.done: $(STAMPS)/gp.sha $(STAMPS)/floorplan.done
	$(FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call run_layout_script,flow/check_place.tcl,3_3_check)
	touch $@

# Detailed placement
place: $(STAMPS)/place.done
$(STAMPS)/place.sha: FORCE | $(STAMPS)/gp.done
	$(call stamp,$@,$(STAMPS)/gp.sha $(FLOW_SCRIPTS) flow/reset_tree.tcl flow/spare_cells.tcl,)
$(STAMPS)/place.done: $(STAMPS)/place.sha $(STAMPS)/gp.done
	$(FLOW_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# Clock tree and timing repair
cts: $(STAMPS)/cts.done
$(STAMPS)/cts.sha: FORCE | $(STAMPS)/place.done
	$(call stamp,$@,$(STAMPS)/place.sha $(FLOW_SCRIPTS) flow/clock_tree.tcl flow/post_cts.tcl scripts/report_clock_tree.tcl,)
$(STAMPS)/cts.done: $(STAMPS)/cts.sha $(STAMPS)/place.done
	$(FLOW_MAKE) do-cts
	touch $@

# Global and detailed routing, antenna repair, fill cells
route: $(STAMPS)/route.done
$(STAMPS)/route.sha: FORCE | $(STAMPS)/cts.done
	$(call stamp,$@,$(STAMPS)/cts.sha $(FLOW_SCRIPTS) flow/global_route.tcl flow/antenna.tcl flow/route_eco.tcl flow/tie_groups.tcl,)
$(STAMPS)/route.done: $(STAMPS)/route.sha $(STAMPS)/cts.done
	$(FLOW_MAKE) do-route
	touch $@

# Seal ring from the kit's generator, as large as the die
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
SEAL_GDS = $(BUILD)/seal/sealring.gds
SEAL_OFFSET_UM = 70
$(SEAL_GDS): $(STAMPS)/floorplan.done
	mkdir -p $(dir $@)
	die=$$(cat $(RESULTS)/die_size_um.txt) && $(KIT_KLAYOUT) -zz -r $(KIT_SCRIPTS)/sealring.py \
	  -rd width=$$die -rd height=$$die -rd output=$(abspath $@) > $(BUILD)/seal/sealring.log 2>&1

# Final report and GDS with the seal ring, then Activ, GatPoly and lower metal fill
FILL_DIR = $(BUILD)/fill
gds: $(STAMPS)/gds.done
$(STAMPS)/gds.sha: FORCE | $(STAMPS)/route.done
	$(call stamp,$@,$(STAMPS)/route.sha $(FLOW_SCRIPTS) flow/fill.drc flow/merge_fill.py,)
$(STAMPS)/gds.done: $(STAMPS)/gds.sha $(STAMPS)/route.done $(SEAL_GDS)
	$(FLOW_MAKE) do-finish do-gds
	mkdir -p $(FILL_DIR)
	klayout -b -r flow/fill.drc -rd input=$(abspath $(RESULTS)/6_1_merged.gds) \
	  -rd output=$(abspath $(FILL_DIR)/fill.gds) -rd threads=$(TOOL_THREADS) -rd inset=$(SEAL_OFFSET_UM) \
	  > $(FILL_DIR)/fill.log 2>&1
	python3 flow/merge_fill.py $(RESULTS)/6_1_merged.gds $(FILL_DIR)/fill.gds $(RESULTS)/6_final.gds
	touch $@

# Layout picture, drawn by openroad from a DEF since the router draws none
PICTURE_STAGE ?= $(if $(wildcard $(STAMPS)/gds.done),6_final,3_place)
picture: $(BUILD)/picture/$(PART)_layout.png
$(BUILD)/picture/$(PART)_layout.png: FORCE
	mkdir -p $(BUILD)/picture
	ODB_FILE=$(abspath $(RESULTS)/$(PICTURE_STAGE).odb) DEF_FILE=$(abspath $(BUILD)/picture/layout.def) \
	  $(call run_layout_script,flow/write_def.tcl,picture_def)
	DEF_FILE=$(abspath $(BUILD)/picture/layout.def) PNG_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(BUILD)/picture/picture.log 2>&1

# Static IR drop fed at the core supply pads, with the activity scaled by IR_ACTIVITY if given
ir: $(STAMPS)/gds.done
	STAGE=6_final $(call run_layout_script,flow/ir_drop.tcl,6_ir)

# Figures of a stage for the runs table
FIGURES_STAGE ?= 6_final
figures:
	STAGE=$(FIGURES_STAGE) STAGE_SDC=$(FIGURES_STAGE).sdc \
	  $(call run_layout_script,flow/report_stage.tcl,$(FIGURES_STAGE)_figures)

# Equivalence of the last flow netlist with the RTL
EQUIV_STAGE ?= 3_3_place_gp
equiv: $(STAMPS)/gp.done
	ODB_FILE=$(abspath $(RESULTS)/$(EQUIV_STAGE).odb) VERILOG_FILE=$(abspath $(BUILD)/$(EQUIV_STAGE).v) \
	  $(call run_layout_script,flow/write_netlist.tcl,$(EQUIV_STAGE)_netlist)
	$(call run_equivalence,$(BUILD)/$(EQUIV_STAGE).v)

# Sign-off: the locked limits, then every one of the project's own checks, even after a miss.
# SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=
signoff: gds
	@status=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# Testbench runs, where the testbench's make include gives them as variables
ifdef BENCH_RUN
bench:
	$(BENCH_RUN)
endif
ifdef SIM_RUN
sim:
	$(SIM_RUN)
endif

clean:
	rm -rf $(BUILD)

FORCE:
