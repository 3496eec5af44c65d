# Team tools: synthesis, layout and equivalence commands

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
TOOL_THREADS ?= 8

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

# Synthesis: gatesyn runs tools/synth.tcl into $(SYNTH_DIR)
define run_synthesis
	mkdir -p $(SYNTH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT=$(abspath $(SYNTH_DIR)) SYNTH_TOP=$(TOP) \
	SYNTH_SOURCES="$(abspath $(RTL_FILES))" SYNTH_SDC=$(abspath $(SYNTH_SDC)) SYNTH_THREADS=$(TOOL_THREADS) \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-042' $(SYNTH_DIR)/synth.log || true
endef

# Layout: the stock flow with laypnr in place of openroad
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(FLOW_WORK)) \
	FLOW_BUILD=$(abspath $(BUILD)) SDC_FILE=$(abspath $(FLOW_SDC)) \
	OPENROAD_EXE=$(LAYPNR)

# A layout script in the flow's environment, with its log under the flow's logs
define run_layout_script
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)
endef

# Equivalence: the RTL against a flow netlist with scan_en held low. eqcheck refuses paths
# through a symbolic link and inputs in its working folder, so it runs in the real folder
# with its inputs in in/.
SRAM_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(m)_slow_1p08V_125C.lib)
CELL_SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IO_SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
define run_equivalence
	rm -rf $(BUILD)/equiv && mkdir -p $(BUILD)/equiv/in
	$(GATESYN) ref --top $(TOP) --all-boxes --lib $(CELL_SLOW_LIB) $(foreach l,$(SRAM_SLOW_LIBS),--lib $(l)) \
	  --lib $(IO_SLOW_LIB) --remove-port scan_out --findings $(BUILD)/equiv/in/findings.txt \
	  -o $(BUILD)/equiv/in/reference.v $(RTL_FILES) > $(BUILD)/equiv/reference.log 2>&1
	python3 tools/remove_ports.py scan_out < $(1) > $(BUILD)/equiv/in/netlist.v
	cp tools/pad_models.v $(BUILD)/equiv/in/
	cp -r $(SYNTH_DIR)/stages $(BUILD)/equiv/in/stages
	sed -e 's#@CELL_LIB@#$(CELL_SLOW_LIB)#' -e 's#@SRAM_LIBS@#$(subst $(space),$(comma) ,$(SRAM_SLOW_LIBS))#' \
	  -e 's#@THREADS@#$(TOOL_THREADS)#' tools/equiv.yaml.in > $(BUILD)/equiv/job.yaml
	cd $$(realpath $(BUILD)/equiv) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -E 'Verdict' eqcheck.out; exit $$status
endef
