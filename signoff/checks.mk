# Own sign-off checks and the CI steps

CHECKS_DIR = $(PART_BUILD)/sdc
CI_DIR = $(PART_BUILD)/ci
CHECKS_FAIL_DIR = $(CHECKS_DIR)/cases
SIGNOFF_CONFIG = signoff/$(PART).toml
SIGNOFF_OUT ?= build/signoff/$(PART)
KIT_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
LAYOUT_LEFS = $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(KIT_LEF)/sg13g2_io.lef \
  $(KIT_LEF)/bondpad_70x70.lef $(foreach m,$(SRAM_MACROS),$(SRAM_LEF)/$(m).lef)
CELL_GROWTH_SETTING = $(shell sed -n 's/^export CELL_GROWTH *= *//p' flow/common.mk $(FLOW_CONFIG) | tail -1)
OPENROAD_CHECK = openroad -no_init -no_splash -exit
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Run a check that must fail, and show that it failed with the expected message
define expect_failure
	@mkdir -p $(CHECKS_FAIL_DIR)
	@$(CHECK_MAKE) $(1) > $(CHECKS_FAIL_DIR)/$(2).log 2>&1; status=$$?; \
	grep -v '^\[' $(CHECKS_FAIL_DIR)/$(2).log | tail -8; \
	if [ $$status -ne 0 ] && grep -q '$(3)' $(CHECKS_FAIL_DIR)/$(2).log; then echo "$(2): failed as it must"; \
	else echo "$(2): the check did not fail with '$(3)'"; exit 1; fi
endef
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

PLACED_STAGE ?= 3_3_place_gp
PLACED_DEF = $(CHECKS_DIR)/$(PLACED_STAGE).def
FINAL_DEF ?= $(SIGNOFF_OUT)/layout/final.def
FINAL_GDS ?= $(RESULTS)/6_final.gds

.PHONY: check-floorplan check-floorplan-final check-floorplan-lanes-case floorplan-tall-channel-case tie-nets tie-nets-case check-floorplan-final-case check-floorplan-spare-case check-floorplan-case check-tm2 check-tm2-case check-clock-ir check-clock-ir-case \
  check-clock-slew check-clock-slew-case check-clock-report check-clock-report-case check-clock-report-skew-case report-scan-enable report-scan-enable-case scan-shift scan-shift-case scan-spare-case \
  scan-reset-case scan-reset-tied-case check-reset check-reset-case check-reset-noise-case checks-cases own-checks ci ci-bench ci-mutants ci-gp ci-equiv ci-early ci-floorplan

# Placed layout as DEF, for the checks that read it
$(PLACED_DEF): $(STAMPS)/gp.done
	mkdir -p $(CHECKS_DIR)
	ODB_FILE=$(abspath $(RESULTS)/$(PLACED_STAGE).odb) DEF_FILE=$(abspath $@) \
	  $(call run_layout_script,flow/write_def.tcl,$(PLACED_STAGE)_def)

# Floorplan and scan targets on the placed layout, or on any DEF given as FLOORPLAN_DEF
FLOORPLAN_DEF ?= $(PLACED_DEF)
FLOORPLAN_GROWTH ?= $(if $(filter $(PLACED_DEF),$(FLOORPLAN_DEF)),$(CELL_GROWTH_SETTING),1.0)
check-floorplan: $(FLOORPLAN_DEF)
	DEF_FILE=$(FLOORPLAN_DEF) SPEC_FILE=doc/interface.rst FLOW_CONFIG="flow/common.mk $(FLOW_CONFIG)" NUM_LANES=$(NUM_LANES) \
	  CELL_GROWTH=$(FLOORPLAN_GROWTH) LEF_FILES="$(LAYOUT_LEFS)" \
	  $(OPENROAD_CHECK) scripts/check_floorplan.tcl

# The same targets on the routed layout, where the layer test reads every signal wire
check-floorplan-final:
	$(CHECK_MAKE) check-floorplan FLOORPLAN_DEF=$(FINAL_DEF)

# The floorplan check must fail on a placed layout with a rotated east macro
check-floorplan-case: $(PLACED_DEF)
	mkdir -p $(CHECKS_FAIL_DIR)
	sed -f tests/cases/floorplan_rotated_macro.sed $(PLACED_DEF) > $(CHECKS_FAIL_DIR)/rotated_macro.def
	$(call expect_failure,check-floorplan FLOORPLAN_DEF=$(CHECKS_FAIL_DIR)/rotated_macro.def \
	  FLOORPLAN_GROWTH=$(CELL_GROWTH_SETTING),floorplan_rotated_macro,is placed R90)

# The floorplan check must fail where the layout's lane count is not the part's
check-floorplan-lanes-case: $(PLACED_DEF)
	$(call expect_failure,check-floorplan NUM_LANES=$(shell echo $$(($(NUM_LANES) - 2))),floorplan_lane_count,lane macros and the ID register reports)

# The floorplan must stop, with the column's figures, where a lane channel makes the column
# taller than the core's rows: 69 rows (260.82 um) for plcrx8, 95 rows (359.10 um) for plcrx
TALL_CHANNEL_UM = $(if $(filter plcrx,$(PART)),359.10,260.82)
floorplan-tall-channel-case:
	rm -rf $(CHECKS_FAIL_DIR)/tall_channel
	$(call expect_failure,floorplan BUILD=$(CHECKS_FAIL_DIR)/tall_channel LANE_CHANNEL_UM=$(TALL_CHANNEL_UM),floorplan_tall_channel,FLW-0045)

# The chain trace must fail on a routed layout whose first scan output gate has no select
check-floorplan-final-case:
	mkdir -p $(CHECKS_FAIL_DIR)
	sed -f tests/cases/floorplan_ungated_scan_out.sed $(FINAL_DEF) > $(CHECKS_FAIL_DIR)/ungated_scan_out.def
	! cmp -s $(FINAL_DEF) $(CHECKS_FAIL_DIR)/ungated_scan_out.def
	$(call expect_failure,check-floorplan FLOORPLAN_DEF=$(CHECKS_FAIL_DIR)/ungated_scan_out.def,floorplan_ungated_scan_out,chain 0 branches or stops)

# The spare cell check must fail on a routed layout whose spare buffer drives a reset pin's
# constant
check-floorplan-spare-case:
	mkdir -p $(CHECKS_FAIL_DIR)
	sed -f tests/cases/floorplan_spare_buffer_used.sed $(FINAL_DEF) > $(CHECKS_FAIL_DIR)/spare_buffer_used.def
	! cmp -s $(FINAL_DEF) $(CHECKS_FAIL_DIR)/spare_buffer_used.def
	$(call expect_failure,check-floorplan FLOORPLAN_DEF=$(CHECKS_FAIL_DIR)/spare_buffer_used.def,floorplan_spare_buffer_used,spare_7_buf/X drives)

# Routed length of the tie nets at the reset pins of registers that the RTL does not reset
tie-nets:
	python3 scripts/tie_nets.py $(FINAL_DEF) 5

# The report must fail on a layout whose reset pins take no tie cell
tie-nets-case:
	mkdir -p $(CHECKS_FAIL_DIR)
	sed -f tests/cases/tie_nets_no_tie.sed $(FINAL_DEF) > $(CHECKS_FAIL_DIR)/no_tie.def
	! cmp -s $(FINAL_DEF) $(CHECKS_FAIL_DIR)/no_tie.def
	$(call expect_failure,tie-nets FINAL_DEF=$(CHECKS_FAIL_DIR)/no_tie.def,tie_nets_no_tie,has no tie-high net at a reset pin)

# TopMetal2 spacing of wide lines on the GDS
TM2_GDS ?= $(FINAL_GDS)
check-tm2:
	$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py $(TM2_GDS)

check-tm2-case:
	$(call expect_failure,check-tm2 TM2_GDS=tests/cases/tm2_close_straps.cif,tm2_close_straps,places under 5 um)

# Supply drop at the clock buffers, from the sign-off run's node voltages
CLOCK_IR_DIR ?= $(SIGNOFF_OUT)
check-clock-ir:
	python3 scripts/check_clock_ir.py $(CLOCK_IR_DIR)/layout/final.def $(CLOCK_IR_DIR)/ir

check-clock-ir-case:
	$(call expect_failure,check-clock-ir CLOCK_IR_DIR=tests/cases/clock_ir_hot_buffer,clock_ir_hot_buffer,tree cells over 14.4 mV)

# Clock slew at every pin of the tree, and skew and insertion delay, at each mode and corner
CLOCK_MODES = func shift capture bist
CLOCK_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CLOCK_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
define each_mode_and_corner
	rm -f $(2)
	@failed=0; for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  MODE=$$mode CORNER=$$corner LAYOUT_DEF=$(FINAL_DEF) SPEF_DIR=$(CLOCK_SPEF_DIR) LEF_FILES="$(LAYOUT_LEFS)" \
	    EXTRA_SDC=$(EXTRA_SDC) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
	    SCAN_ENABLE_SLACK_LIMIT=$(SCAN_ENABLE_SLACK_LIMIT) \
	    REPORT=$(2) $(OPENROAD_CHECK) $(1) > $(CHECKS_DIR)/$$mode.$$corner.$(notdir $(1)).log 2>&1; \
	  status=$$?; grep -v '^\[' $(CHECKS_DIR)/$$mode.$$corner.$(notdir $(1)).log | tail -12; \
	  test $$status -eq 0 || failed=1; \
	done; done; test $$failed -eq 0
endef

check-clock-slew:
	mkdir -p $(CHECKS_DIR)
	$(call each_mode_and_corner,scripts/check_clock_slew.tcl,$(CHECKS_DIR)/clock_slew.txt)

# The slew check must fail under a clock path limit that no tree meets
check-clock-slew-case:
	$(call expect_failure,check-clock-slew EXTRA_SDC=tests/cases/clock_slew_limit.sdc CLOCK_MODES=func \
	  CLOCK_CORNERS=typ_1p20V_25C,clock_slew_limit,limit 0.010 ns)

# Skew over every register and macro clock pin, and insertion from the clock port, at slow
CLOCK_SKEW_LIMIT ?= 0.35
CLOCK_INSERTION_LIMIT ?= 3.0
check-clock-report:
	mkdir -p $(CHECKS_DIR)
	$(call each_mode_and_corner,scripts/report_clocks.tcl,$(CHECKS_DIR)/clock_report.txt)

# The report must fail on a layout without parasitics
check-clock-report-case:
	mkdir -p $(CHECKS_FAIL_DIR)/no_parasitics
	$(call expect_failure,check-clock-report CLOCK_SPEF_DIR=$(CHECKS_FAIL_DIR)/no_parasitics \
	  CLOCK_MODES=func CLOCK_CORNERS=typ_1p20V_25C,clock_report_no_parasitics,typ_1p20V_25C.spef is missing)

# The report must fail on a skew limit that no tree meets
check-clock-report-skew-case:
	$(call expect_failure,check-clock-report CLOCK_SKEW_LIMIT=0.010 CLOCK_MODES=func \
	  CLOCK_CORNERS=slow_1p08V_125C,clock_report_skew_limit,over the limit of 0.010 ns)

# Setup and hold of scan_en at every pin it reaches, in capture, where it is free
SCAN_ENABLE_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SCAN_ENABLE_REPORT ?= $(CHECKS_DIR)/scan_enable.txt
SCAN_ENABLE_SLACK_LIMIT ?= 0.10
report-scan-enable: CLOCK_MODES = capture
report-scan-enable: CLOCK_CORNERS = $(SCAN_ENABLE_CORNERS)
report-scan-enable:
	mkdir -p $(CHECKS_DIR)
	$(call each_mode_and_corner,scripts/report_scan_enable.tcl,$(SCAN_ENABLE_REPORT))

# The report must fail when scan_en may change 3 ns before the clock edge
report-scan-enable-case:
	$(call expect_failure,report-scan-enable EXTRA_SDC=tests/cases/scan_enable_early.sdc SCAN_ENABLE_CORNERS=fast_1p32V_m40C \
	  SCAN_ENABLE_REPORT=$(CHECKS_FAIL_DIR)/scan_enable.txt,scan_enable_early,hold slack .* under 0.100 ns)

# Register bits of the RTL by their names in the netlist, each with its reset (async or none).
# The scan reset test and the netlist monitor take from it the registers that rst_n resets.
RTL_REGISTERS ?= $(BUILD)/rtl/registers.tsv
$(RTL_REGISTERS): $(RTL_FILES) scripts/rtl_registers.py
	mkdir -p $(dir $@)
	yosys -q -l $(basename $@).log -p "$(foreach lib,$(CELL_SLOW_LIB) $(IO_SLOW_LIB) $(SRAM_SLOW_LIBS),read_liberty -lib $(lib);) \
	  read_slang -D SYNTHESIS --ignore-assertions --top $(TOP) $(RTL_FILES); hierarchy -top $(TOP); proc; flatten; \
	  write_json $(basename $@).json"
	python3 scripts/rtl_registers.py $(basename $@).json $(TOP) $@

# Scan shift through every chain of the routed netlist at 25 MHz. The chains are traced in
# SCAN_NETLIST, and SCAN_SIM_NETLIST, the same netlist unless given, is simulated.
SCAN_DIR = $(PART_BUILD)/dft/scan
SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_SIM_NETLIST ?= $(SCAN_NETLIST)
scan-shift: $(RTL_REGISTERS)
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) $(RTL_REGISTERS) $(SCAN_DIR)
	$(call run_scan_shift,$(SCAN_SIM_NETLIST),$(SCAN_DIR)/scan_chains.f,$(SCAN_DIR)/$(basename $(notdir $(SCAN_SIM_NETLIST))).log)

# The shift must fail on a copy of the netlist whose first lockup latch takes a constant
SCAN_CASE_DIR = $(PART_BUILD)/dft/cases
scan-shift-case: CHECKS_FAIL_DIR = $(SCAN_CASE_DIR)
scan-shift-case:
	mkdir -p $(SCAN_CASE_DIR)
	sed -f tests/cases/scan_broken_lockup.sed $(SCAN_NETLIST) > $(SCAN_CASE_DIR)/broken_lockup.v
	! cmp -s $(SCAN_NETLIST) $(SCAN_CASE_DIR)/broken_lockup.v
	$(call expect_failure,scan-shift SCAN_SIM_NETLIST=$(SCAN_CASE_DIR)/broken_lockup.v,scan_broken_lockup,SCAN FAIL)

# The reset test must fail on a copy whose ADC domain reset mux ignores rst_n in test mode
scan-reset-case: CHECKS_FAIL_DIR = $(SCAN_CASE_DIR)
scan-reset-case:
	mkdir -p $(SCAN_CASE_DIR)
	sed -f tests/cases/scan_reset_tied_adc_mux.sed $(SCAN_NETLIST) > $(SCAN_CASE_DIR)/tied_adc_mux.v
	! cmp -s $(SCAN_NETLIST) $(SCAN_CASE_DIR)/tied_adc_mux.v
	$(call expect_failure,scan-shift SCAN_SIM_NETLIST=$(SCAN_CASE_DIR)/tied_adc_mux.v \
	  SCAN_DIR=$(SCAN_CASE_DIR)/tied_adc_mux,scan_reset_tied_adc_mux,did not reset from rst_n)

# The reset test must fail on a copy in which a register that the RTL resets has its reset pin
# tied high
scan-reset-tied-case: CHECKS_FAIL_DIR = $(SCAN_CASE_DIR)
scan-reset-tied-case:
	mkdir -p $(SCAN_CASE_DIR)
	sed -f tests/cases/scan_reset_tied_flop.sed $(SCAN_NETLIST) > $(SCAN_CASE_DIR)/tied_flop.v
	! cmp -s $(SCAN_NETLIST) $(SCAN_CASE_DIR)/tied_flop.v
	$(call expect_failure,scan-shift SCAN_NETLIST=$(SCAN_CASE_DIR)/tied_flop.v \
	  SCAN_DIR=$(SCAN_CASE_DIR)/tied_flop,scan_reset_tied_flop,u_det_sync.wen_q.* gave .* after rst_n)

# The chain trace must fail on a copy in which a flop on a chain is named as a spare cell
scan-spare-case: CHECKS_FAIL_DIR = $(SCAN_CASE_DIR)
scan-spare-case:
	mkdir -p $(SCAN_CASE_DIR)
	sed -f tests/cases/scan_spare_on_chain.sed $(SCAN_NETLIST) > $(SCAN_CASE_DIR)/spare_on_chain.v
	! cmp -s $(SCAN_NETLIST) $(SCAN_CASE_DIR)/spare_on_chain.v
	$(call expect_failure,scan-shift SCAN_NETLIST=$(SCAN_CASE_DIR)/spare_on_chain.v \
	  SCAN_DIR=$(SCAN_CASE_DIR)/spare_on_chain,scan_spare_on_chain,spare flops on chain)

# Reset network of the routed layout: depth from the pad, arrival at slow in every mode, and
# noise on its nets from the extracted parasitics at every corner, against the edges of every
# mode. The layout tool's noise figures are reported beside it.
RESET_DIR ?= $(CHECKS_DIR)/reset
RESET_REPORT ?= $(CHECKS_DIR)/reset_report.txt
RESET_PORT = rst_n
RESET_MODES ?= func shift capture bist
RESET_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
RESET_RUNS = $(foreach corner,$(RESET_CORNERS),$(addsuffix :$(corner),$(RESET_MODES)))
RESET_JOBS ?= 4
RESET_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
RESET_LOGS ?= $(LOGS)
RESET_STAGES = 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 5_2_route 5_3_fillcell 6_1_fill 6_report
check-reset:
	rm -rf $(RESET_DIR)
	mkdir -p $(RESET_DIR)
	@echo "tracing the reset network in $(words $(RESET_RUNS)) runs, $(RESET_JOBS) at a time"
	@echo $(RESET_RUNS) | tr ' ' '\n' | xargs -n 1 -P $(RESET_JOBS) sh -c 'mode=$${1%%:*}; corner=$${1#*:}; \
	  MODE=$$mode CORNER=$$corner RESET_PORT=$(RESET_PORT) RESET_DATA=$(RESET_DIR)/$$mode.$$corner.tsv \
	    LAYOUT_DEF=$(FINAL_DEF) SPEF_DIR=$(RESET_SPEF_DIR) LEF_FILES="$(LAYOUT_LEFS)" EXTRA_SDC=$(EXTRA_SDC) \
	    $(OPENROAD_CHECK) scripts/check_reset.tcl > $(RESET_DIR)/$$mode.$$corner.log 2>&1; \
	  grep -v "^\[" $(RESET_DIR)/$$mode.$$corner.log | tail -7' sh
	-$(call stage_noise_figures,$(RESET_LOGS),$(RESET_STAGES),$(RESET_DIR)/stages.tsv)
	python3 scripts/check_reset.py --layout $(FINAL_DEF) --data $(RESET_DIR) --modes $(RESET_MODES) \
	  --corners $(RESET_CORNERS) --spef $(RESET_SPEF_DIR) --stages $(RESET_DIR)/stages.tsv --report $(RESET_REPORT)

# The reset check must fail on a reset port that settles 20 ns after the clock edge
check-reset-case:
	$(call expect_failure,check-reset EXTRA_SDC=tests/cases/reset_late_port.sdc RESET_MODES=func \
	  RESET_CORNERS=slow_1p08V_125C RESET_DIR=$(CHECKS_FAIL_DIR)/reset RESET_REPORT=$(CHECKS_FAIL_DIR)/reset_report.txt,reset_late_port,func arrival)

# The noise estimate must fail on parasitics in which the worst reset net at slow, as the
# last reset check of the layout reports it, couples four times as much
RESET_NOISE_DIR = $(CHECKS_FAIL_DIR)/reset_coupled_net
RESET_NOISE_NET = $(shell awk '$$1 == "slow_1p08V_125C" && NF == 9 { print $$9; exit }' $(RESET_REPORT) 2>/dev/null)
check-reset-noise-case:
	@test -n "$(RESET_NOISE_NET)" || { echo "no worst reset net at slow in $(RESET_REPORT): run make check-reset first"; exit 1; }
	mkdir -p $(RESET_NOISE_DIR)/parasitics
	awk -v net=$(RESET_NOISE_NET) -v scale=4 -f tests/cases/reset_coupled_net.awk \
	  $(RESET_SPEF_DIR)/slow_1p08V_125C.spef > $(RESET_NOISE_DIR)/parasitics/slow_1p08V_125C.spef
	! cmp -s $(RESET_SPEF_DIR)/slow_1p08V_125C.spef $(RESET_NOISE_DIR)/parasitics/slow_1p08V_125C.spef
	$(call expect_failure,check-reset RESET_CORNERS=slow_1p08V_125C RESET_SPEF_DIR=$(RESET_NOISE_DIR)/parasitics \
	  RESET_DIR=$(RESET_NOISE_DIR)/reset RESET_REPORT=$(RESET_NOISE_DIR)/reset_report.txt,reset_coupled_net,own estimate [0-9.]* on $(RESET_NOISE_NET))

# Every own check on the final layout, after a whole sign-off run
own-checks: check-floorplan check-floorplan-final tie-nets check-tm2 check-clock-ir check-clock-slew check-clock-report report-scan-enable scan-shift xcheck \
  xcheck-netlist handoff pinout-check virus-ir bist-netlist bist-netlist-sdf scan-capture-sdf reset-write mutant-proofs check-reset

checks-cases: check-floorplan-case check-floorplan-lanes-case floorplan-tall-channel-case check-floorplan-final-case check-floorplan-spare-case check-tm2-case check-clock-ir-case check-clock-slew-case check-clock-report-case \
  check-clock-report-skew-case report-scan-enable-case scan-shift-case scan-reset-case scan-reset-tied-case scan-spare-case xcheck-broken handoff-case pinout-case virus-ir-case mutant-proofs-case \
  check-reset-case check-reset-noise-case bist-netlist-sdf-case bist-netlist-monitor-case scan-capture-sdf-case scan-capture-classes-case reset-write-case \
  reset-write-lanes-case reset-write-bench-lanes-case power-table-case enable-duty-case enable-duty-lanes-case tie-nets-case bench-virus-case

# CI: bench, flow through global placement, equivalence, early sign-off and floorplan, for both
# parts. Each step is PART:TARGET and prints its time. plcrx8's bench step leaves out coverage
# and mutants to keep CI near its 20 minutes.
CI_TARGETS = ci-bench ci-gp ci-equiv ci-early ci-floorplan
CI_STEPS ?= $(addprefix plcrx:,$(CI_TARGETS)) $(addprefix plcrx8:,$(CI_TARGETS))
CI_BENCH_CHECKS_plcrx = lock,design,bench,coverage,mutants
CI_BENCH_CHECKS_plcrx8 = lock,design,bench
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  part=$${step%%:*}; target=$${step#*:}; start=$$(date +%s); \
	  echo "=== $$step"; \
	  if $(CHECK_MAKE) PART=$$part $$target; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); result=failed; fi; \
	  echo "=== $$step $$result after $$(($$(date +%s) - start)) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_BENCH_CHECKS_$(PART)) --out $(CI_DIR)/bench

ci-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(CI_DIR)/mutants

ci-gp: $(STAMPS)/gp.done

ci-equiv:
	$(CHECK_MAKE) equiv

ci-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(CI_DIR)/early

ci-floorplan: check-floorplan check-floorplan-case

# Maps of the static drop on both rails from the sign-off run, kept in runs/
ir-maps:
	mkdir -p $(PART_RUNS)
	python3 scripts/ir_map.py $(SIGNOFF_OUT)/ir/VDD.voltage.csv 1.2 VDD $(PART_RUNS)/ir_vdd.png
	python3 scripts/ir_map.py $(SIGNOFF_OUT)/ir/VSS.voltage.csv 1.2 VSS $(PART_RUNS)/ir_vss.png
