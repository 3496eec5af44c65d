# Receiver chip: synthesis, layout and sign-off

TOP = plcrx_chip
# The release's layout: a metal-only ECO on layout r13 of release 1.2 (eco), or the flow's own
# layout of the RTL (flow), which CI takes to global placement
LAYOUT ?= eco
BUILD ?= $(if $(filter eco,$(LAYOUT)),build/flow,build/rtl-flow)
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SYNTH_SDC ?= constraints/plcrx_func.sdc
FLOW_SDC ?= flow/flow.sdc
SYNTH_DIR = $(BUILD)/synth
FLOW_WORK = $(BUILD)/orfs
RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/plcrx/base
REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/plcrx/base
LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/plcrx/base
STAMPS = $(BUILD)/stamps
SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SRAM_MACROS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
comma = ,
space = $(subst x,,x x)

include $(wildcard tools/*.mk signoff/*.mk)

.DEFAULT_GOAL := all
.PHONY: eco-start-sums all synth floorplan gp place cts route gds picture equiv ir figures handoff signoff clean FORCE
all: gds picture

# Record the content of a stage's inputs, and touch the record only when it changes. Each
# record follows the stage before, whose record it reads, and a missing input stops make.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2) && echo '$(3)'; } > $(1).new || { rm -f $(1).new; exit 1; }
	@cmp -s $(1).new $(1) || mv $(1).new $(1)
	@rm -f $(1).new
endef

FLOW_SCRIPTS = flow/config.mk flow/queries.tcl

# Synthesis
synth: $(SYNTH_DIR)/synth.v
$(STAMPS)/synth.sha: FORCE
	$(call stamp,$@,$(RTL_FILES) $(SYNTH_SDC) $(wildcard constraints/*.sdc) tools/synth.tcl,$(TOP) $(RTL_FILES))
$(SYNTH_DIR)/synth.v: $(STAMPS)/synth.sha
	$(run_synthesis)
	cat $(SYNTH_DIR)/synth_units.txt

# The reset ECO of release 1.3: its start, and a plan of the reset pins that it moves
ECO_START_COMMIT = ecc59cf9f4a74891d1f46356bb8332c6f2dc62d6
ECO_START_DIR = $(BUILD)/eco_start
ECO_START_RESULTS = $(ECO_START_DIR)/src/build/flow/orfs/results/ihp-sg13g2/plcrx/base
ECO_START_LOGS = $(ECO_START_DIR)/src/build/flow/orfs/logs/ihp-sg13g2/plcrx/base
ECO_DIR = $(BUILD)/eco
ECO_FANOUT = 8

# Plan of the ECO from the synthesis $(1) into folder $(2)
define run_eco_plan
	mkdir -p $(2)
	python3 scripts/eco_reset_plan.py --synth $(1) --def $(ECO_START_RESULTS)/6_final.def \
	  --fanout $(ECO_FANOUT) --output $(2)/plan.txt --report $(2)/plan_report.txt
endef

# The start's DEF and netlist in folder $(1) against release 1.2's checksums
define check_eco_start
	cd $(1) && sha256sum --strict -c $(abspath flow/eco_start.sha256)
endef

ifeq ($(LAYOUT),eco)
# The ECO's start: layout r13, rebuilt from the release 1.2 commit by its own make, in a
# folder of its own. Its DEF and netlist must be byte for byte those of release 1.2's sign-off
# run, whose checksums flow/eco_start.sha256 holds (written by make eco-start-sums from that
# run's layout).
$(STAMPS)/eco_start.sha: FORCE
	$(call stamp,$@,flow/eco_start.sha256,$(ECO_START_COMMIT))
$(STAMPS)/eco_start.done: $(STAMPS)/eco_start.sha
	rm -rf $(ECO_START_DIR) && mkdir -p $(ECO_START_DIR)/src
	git cat-file -e $(ECO_START_COMMIT)^{commit} || { echo "this checkout lacks commit $(ECO_START_COMMIT) of release 1.2"; exit 1; }
	git archive $(ECO_START_COMMIT) | tar -x -C $(ECO_START_DIR)/src
	env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL $(MAKE) --no-print-directory -C $(ECO_START_DIR)/src gds \
	  TOOL_THREADS=$(TOOL_THREADS) > $(ECO_START_DIR)/build.log 2>&1 || { tail -20 $(ECO_START_DIR)/build.log; exit 1; }
	$(call check_eco_start,$(ECO_START_RESULTS))
	touch $@
ECO_SUMS_RESULTS ?= $(ECO_START_RESULTS)
eco-start-sums:
	cd $(ECO_SUMS_RESULTS) && sha256sum 6_final.def 6_final.v > $(abspath flow/eco_start.sha256)

# The start's stages stand for this layout's up to routing
$(STAMPS)/floorplan.done $(STAMPS)/gp.done $(STAMPS)/place.done $(STAMPS)/cts.done &: $(STAMPS)/eco_start.done
	mkdir -p $(RESULTS)
	cd $(ECO_START_RESULTS) && cp die_size_um.txt 1_2_yosys.v 1_2_yosys.sdc [1-4]_*.odb [1-4]_*.sdc $(abspath $(RESULTS))/
	mkdir -p $(LOGS) && cp $(ECO_START_LOGS)/[1-5]_*.log $(LOGS)/
	touch $(STAMPS)/floorplan.done $(STAMPS)/gp.done $(STAMPS)/place.done $(STAMPS)/cts.done
floorplan: $(STAMPS)/floorplan.done
gp: $(STAMPS)/gp.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done

# Reset ECO: the registers that the RTL no longer resets leave the reset tree for
# constant-high nets, and only the nets whose pins changed are routed again
route: $(STAMPS)/route.done
$(STAMPS)/route.sha: $(SYNTH_DIR)/synth.v FORCE | $(STAMPS)/cts.done
	$(call stamp,$@,$(STAMPS)/eco_start.sha $(SYNTH_DIR)/synth.v $(FLOW_SCRIPTS) scripts/eco_reset_plan.py flow/eco_reset.tcl,$(ECO_FANOUT))
$(STAMPS)/route.done: $(STAMPS)/route.sha $(STAMPS)/cts.done
	mkdir -p $(ECO_DIR)
	cp $(ECO_START_RESULTS)/5_route.odb $(RESULTS)/eco_start.odb
	cp $(ECO_START_RESULTS)/5_route.sdc $(RESULTS)/eco_start.sdc
	$(call run_eco_plan,$(SYNTH_DIR)/synth.v,$(ECO_DIR))
	ECO_START_ODB=eco_start.odb ECO_START_SDC=eco_start.sdc ECO_PLAN=$(abspath $(ECO_DIR)/plan.txt) \
	  ECO_NETS=$(abspath $(ECO_DIR)/nets.txt) $(call run_layout_script,flow/eco_reset.tcl,5_4_eco)
	cp $(RESULTS)/eco_start.sdc $(RESULTS)/5_route.sdc
	touch $@

else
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
	$(call stamp,$@,$(STAMPS)/place.sha $(FLOW_SCRIPTS) flow/post_cts.tcl scripts/report_clock_tree.tcl,)
$(STAMPS)/cts.done: $(STAMPS)/cts.sha $(STAMPS)/place.done
	$(FLOW_MAKE) do-cts
	touch $@

# Global and detailed routing, antenna repair, fill cells
route: $(STAMPS)/route.done
$(STAMPS)/route.sha: FORCE | $(STAMPS)/cts.done
	$(call stamp,$@,$(STAMPS)/cts.sha $(FLOW_SCRIPTS) flow/global_route.tcl flow/antenna.tcl flow/route_eco.tcl,)
$(STAMPS)/route.done: $(STAMPS)/route.sha $(STAMPS)/cts.done
	$(FLOW_MAKE) do-route
	touch $@

endif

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
picture: $(BUILD)/picture/plcrx_layout.png
$(BUILD)/picture/plcrx_layout.png: FORCE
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
	@status=0; signoff run signoff/plcrx.toml $(SIGNOFF_FLAGS) || status=$$?; \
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
