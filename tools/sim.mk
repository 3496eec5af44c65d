# Simulation with Verilator and Poppy

SIM_BUILD := $(PART_BUILD)/tb
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
KIT_MODELS := $(SRAM_MODELS) $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v tb/kit_cells.sv
KIT_MODELS_4STATE := $(SRAM_MODELS) $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
BENCH_FILES := tb/plcrx_model_pkg.sv tb/plcrx_tb.sv
BENCH_RUNS := $(shell python3 -c 'import json; print("\n".join(a.replace(" ", "%") for a in json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]))')
PERIOD_NS := 8.68
SIM_THREADS := 4

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -DFUNCTIONAL --top plcrx_tb \
	-j $(SIM_THREADS) --build-jobs $(SIM_THREADS)

.PHONY: bench bench-build bench-lanes9 bench-poppy xcheck xcheck-netlist xcheck-broken bench-virus-case bench-virus-case-run

# Run a bench binary once for each plusargs entry: $(1) binary, $(2) runs, $(3) log folder
define run_bench
	@passed=0; failed=0; \
	for run in $(2); do \
	  args=$$(echo $$run | tr '%' ' '); \
	  name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  $(1) $$args +period_ns=$(PERIOD_NS) > $(3)/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(3)/$$name.log | grep -v '^\s*$$' | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $(3)/$$name.log; then \
	    passed=$$((passed + 1)); echo "PASS $$name ($$seconds s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name ($$seconds s)"; grep -m 8 'ERROR\|%Error\|BENCH FAIL' $(3)/$$name.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# Build once, then run every plusargs entry as sign-off does
$(SIM_BUILD)/obj/plcrx_tb: $(RTL_FILES) $(BENCH_FILES) $(DESIGN_FILE)
	mkdir -p $(SIM_BUILD)
	verilator $(VERILATOR_FLAGS) -Mdir $(SIM_BUILD)/obj -o plcrx_tb $(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES) \
		> $(SIM_BUILD)/verilator_build.log 2>&1 || (tail -30 $(SIM_BUILD)/verilator_build.log; exit 1)

bench-build: $(SIM_BUILD)/obj/plcrx_tb

bench: $(SIM_BUILD)/obj/plcrx_tb
	$(call run_bench,$(SIM_BUILD)/obj/plcrx_tb,$(BENCH_RUNS),$(SIM_BUILD))

# The virus run must fail when its data phase holds less than a whole chirp
BENCH_CASE_DIR := $(SIM_BUILD)/cases
bench-virus-case:
	mkdir -p $(BENCH_CASE_DIR)
	sed -f tests/cases/virus_short_window.sed tb/plcrx_tb.sv > $(BENCH_CASE_DIR)/plcrx_tb.sv
	! cmp -s tb/plcrx_tb.sv $(BENCH_CASE_DIR)/plcrx_tb.sv
	$(call expect_failure,bench-virus-case-run,virus_short_window,virus data phase: 100 lane passes)

bench-virus-case-run:
	verilator $(VERILATOR_FLAGS) -Mdir $(BENCH_CASE_DIR)/obj -o plcrx_tb $(KIT_MODELS) $(RTL_FILES) tb/plcrx_model_pkg.sv \
		$(BENCH_CASE_DIR)/plcrx_tb.sv > $(BENCH_CASE_DIR)/verilator_build.log 2>&1 || (tail -30 $(BENCH_CASE_DIR)/verilator_build.log; exit 1)
	$(call run_bench,$(BENCH_CASE_DIR)/obj/plcrx_tb,+test=virus,$(BENCH_CASE_DIR))

# The reception runs at nine lanes. Verilator's -G reaches only the top module, which is the
# bench, and the bench may not override the chip's parameters, so this build compiles a copy
# of the part's package with the lane count changed. The bench reads the count from ID.
LANES9_BUILD := $(SIM_BUILD)/lanes9
LANES9_RUNS := +test=rx_frame +test=full_scale +test=blanking +test=preamble_age +test=sync_timeout +test=access \
	+test=virus

$(LANES9_BUILD)/obj/plcrx_tb: $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(LANES9_BUILD)
	sed 's/localparam int NUM_LANES = [0-9]*;$$/localparam int NUM_LANES = 9;/' $(PART_PACKAGE) > $(LANES9_BUILD)/part_lanes9.sv
	grep -q 'localparam int NUM_LANES = 9;$$' $(LANES9_BUILD)/part_lanes9.sv
	verilator $(VERILATOR_FLAGS) -Mdir $(LANES9_BUILD)/obj -o plcrx_tb $(KIT_MODELS) \
		$(LANES9_BUILD)/part_lanes9.sv $(filter-out $(PART_PACKAGE),$(RTL_FILES)) $(BENCH_FILES) \
		> $(LANES9_BUILD)/verilator_build.log 2>&1 || (tail -30 $(LANES9_BUILD)/verilator_build.log; exit 1)

bench-lanes9: $(LANES9_BUILD)/obj/plcrx_tb
	$(call run_bench,$(LANES9_BUILD)/obj/plcrx_tb,$(LANES9_RUNS),$(LANES9_BUILD))

# Every run in Poppy, four-state
bench-poppy:
	@mkdir -p $(SIM_BUILD)/poppy
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr '%' ' '); \
	  name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
	  if poppy sim -DFUNCTIONAL $(KIT_MODELS_4STATE) $(RTL_FILES) $(BENCH_FILES) --top plcrx_tb --threads $(SIM_THREADS) \
	       $$args +period_ns=$(PERIOD_NS) > $(SIM_BUILD)/poppy/$$name.log 2>&1 && \
	     grep -v '^\s*$$' $(SIM_BUILD)/poppy/$$name.log | tail -1 | grep -q '^BENCH PASS$$'; then \
	    passed=$$((passed + 1)); echo "PASS $$name"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Run the testbench with plusargs $(1) on the RTL, four-state as bench-poppy runs it, into
# log $(2), with monitor module $(4) of file $(3) beside the bench if one is given. The
# monitor reports after $finish, so its lines, those that match $(5), are left out where the
# verdict is read.
define rtl_bench_monitor
	@echo "simulating the RTL with $(1)$(if $(4), and monitor $(4))"
	@poppy sim -DFUNCTIONAL $(KIT_MODELS_4STATE) $(RTL_FILES) $(BENCH_FILES) $(3) --top plcrx_tb $(if $(4),--top $(4)) \
	  --threads $(SIM_THREADS) $(1) +period_ns=$(PERIOD_NS) > $(2) 2>&1; status=$$?; \
	  grep -v 'has no time unit' $(2) $(if $(5),| grep -v '$(5)') | tail -8; echo "simulator exit $$status"; \
	  test $$status -eq 0 && grep -v '^\s*$$' $(2) $(if $(5),| grep -v '$(5)') | tail -1 | grep -q '^BENCH PASS$$'
endef

# Four-state check that no control output is unknown after reset
xcheck:
	@mkdir -p $(SIM_BUILD)/xcheck
	poppy sim -DFUNCTIONAL -nospecify $(KIT_MODELS_4STATE) $(RTL_FILES) tb/plcrx_xcheck_tb.sv --top plcrx_xcheck_tb \
		--threads $(SIM_THREADS) > $(SIM_BUILD)/xcheck/xcheck.log 2>&1; status=$$?; \
	tail -5 $(SIM_BUILD)/xcheck/xcheck.log; \
	test $$status -eq 0 && tail -1 $(SIM_BUILD)/xcheck/xcheck.log | grep -q '^XCHECK PASS$$'

# The same check on the final netlist
XCHECK_NETLIST ?= $(RESULTS)/6_final.v
xcheck-netlist:
	@test -f "$(XCHECK_NETLIST)" || { echo "no final netlist at '$(XCHECK_NETLIST)'"; exit 1; }
	@mkdir -p $(SIM_BUILD)/xcheck
	poppy sim -DFUNCTIONAL -nospecify $(KIT_MODELS_4STATE) $(XCHECK_NETLIST) tb/plcrx_xcheck_tb.sv --top plcrx_xcheck_tb \
		--threads $(SIM_THREADS) > $(SIM_BUILD)/xcheck/netlist.log 2>&1; status=$$?; \
	tail -5 $(SIM_BUILD)/xcheck/netlist.log; \
	test $$status -eq 0 && tail -1 $(SIM_BUILD)/xcheck/netlist.log | grep -q '^XCHECK PASS$$'

# The same check on a chip that leaves sts_irq unknown must fail
xcheck-broken:
	@mkdir -p $(SIM_BUILD)/xcheck
	if poppy sim -DFUNCTIONAL tests/cases/xcheck_broken_chip.sv tb/plcrx_xcheck_tb.sv --top plcrx_xcheck_tb \
		> $(SIM_BUILD)/xcheck/broken.log 2>&1 && tail -1 $(SIM_BUILD)/xcheck/broken.log | grep -q '^XCHECK PASS$$'; then \
	  echo "xcheck passed a broken chip"; exit 1; \
	else \
	  tail -3 $(SIM_BUILD)/xcheck/broken.log; echo "xcheck failed the broken chip as it should"; \
	fi
