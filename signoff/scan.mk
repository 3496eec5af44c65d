# Scan load, capture and unload on the final netlist with the layout's delays

SCAN_CAPTURE_DIR ?= $(PART_BUILD)/dft/capture
SCAN_CAPTURE_RESULTS ?= $(RESULTS)
SCAN_CAPTURE_NETLIST ?= $(SCAN_CAPTURE_RESULTS)/6_final.v
SCAN_CAPTURE_CLASSES = signoff/scan_timing_checks.toml
SCAN_CAPTURE_SECONDS ?= 900
SCAN_CAPTURE_SEED ?= 1

# The tester moves scan_en and scan_in 0 to 10 ns after a clk edge at the pad. Pattern 0 takes
# the latest time and pattern 1 the earliest, at both edges of scan_en. The reference run moves
# them in the middle of the low phase, 10 ns from either edge.
SCAN_EN_LATEST_NS = 10.0
SCAN_EN_EARLIEST_NS = 0.0
SCAN_EN_REFERENCE_NS = 30.0
SCAN_CAPTURE_TIMING ?= +scan_en_after_0=$(SCAN_EN_LATEST_NS) +scan_in_after_0=$(SCAN_EN_LATEST_NS) \
  +scan_en_after_1=$(SCAN_EN_EARLIEST_NS) +scan_in_after_1=$(SCAN_EN_EARLIEST_NS)
SCAN_CAPTURE_ARGS = +patterns=2 +seed=$(SCAN_CAPTURE_SEED) +scan_preload=$(SCAN_CAPTURE_DIR)/preload.txt

.PHONY: scan-capture-sdf scan-capture-reference scan-capture-slow scan-capture-fast scan-capture-sdf-case \
  scan-capture-sdf-case-run scan-capture-classes-case scan-capture-classes-case-run

# Reference first, then both corners side by side
scan-capture-sdf:
	$(CHECK_MAKE) scan-capture-reference
	$(CHECK_MAKE) -k -j 2 scan-capture-slow scan-capture-fast

# Trace the chains and the registers of the macros' write-through, then capture without delays
scan-capture-reference: $(RTL_REGISTERS)
	mkdir -p $(SCAN_CAPTURE_DIR)
	python3 scripts/scan_chains.py $(SCAN_CAPTURE_NETLIST) $(RTL_REGISTERS) $(SCAN_CAPTURE_DIR)/chains \
	  > $(SCAN_CAPTURE_DIR)/chains.log || { cat $(SCAN_CAPTURE_DIR)/chains.log; exit 1; }
	grep -v ' after flop ' $(SCAN_CAPTURE_DIR)/chains.log
	python3 scripts/scan_preload.py $(SCAN_CAPTURE_NETLIST) $(SCAN_CAPTURE_DIR)/chains $(SCAN_CAPTURE_DIR)/preload.txt
	rm -f $(SCAN_CAPTURE_DIR)/reference.txt
	$(call run_scan_capture,$(SCAN_CAPTURE_NETLIST),$(SCAN_CAPTURE_DIR)/chains/scan_chains.f,$(SCAN_CAPTURE_ARGS) \
	  +scan_en_after_0=$(SCAN_EN_REFERENCE_NS) +scan_en_after_1=$(SCAN_EN_REFERENCE_NS) \
	  +scan_in_after_0=$(SCAN_EN_REFERENCE_NS) +scan_in_after_1=$(SCAN_EN_REFERENCE_NS) \
	  +capture_dump=$(SCAN_CAPTURE_DIR)/reference.txt,$(SCAN_CAPTURE_DIR)/reference.log,,,$(SCAN_CAPTURE_SECONDS))

scan-capture-slow:
	$(call write_layout_sdf,slow,$(SCAN_CAPTURE_DIR),$(SCAN_CAPTURE_RESULTS))
	$(call scan_capture_run,max,$(SCAN_CAPTURE_DIR)/slow.sdf,$(SCAN_CAPTURE_DIR)/capture_slow)

scan-capture-fast:
	$(call write_layout_sdf,fast,$(SCAN_CAPTURE_DIR),$(SCAN_CAPTURE_RESULTS))
	$(call scan_capture_run,min,$(SCAN_CAPTURE_DIR)/fast.sdf,$(SCAN_CAPTURE_DIR)/capture_fast)

# Bench run with the $(1) values of delay file $(2) into log $(3).log, checked against the
# reference, then the classes of its timing checks, which are judged even after a failed run
# and then report its verdict
define scan_capture_run
	test -s $(SCAN_CAPTURE_DIR)/reference.txt || { echo "no reference, run make scan-capture-reference first"; exit 1; }
	rm -f $(3).log $(3).log.tchk $(3).txt
	$(call run_scan_capture,$(SCAN_CAPTURE_NETLIST),$(SCAN_CAPTURE_DIR)/chains/scan_chains.f,$(SCAN_CAPTURE_ARGS) \
	  $(SCAN_CAPTURE_TIMING) +capture_expect=$(SCAN_CAPTURE_DIR)/reference.txt +capture_dump=$(3).txt,$(3).log,$(2),$(1),$(SCAN_CAPTURE_SECONDS)) \
	  || echo "the bench run failed"
	$(NETLIST_TIMING) classify --classes $(SCAN_CAPTURE_CLASSES) --sdf $(2) --corner $(1) --log $(3).log \
	  --report $(3).log.tchk --output $(3).classes.txt --scope plcrx_scan_capture_tb.dut --verdict "SCAN PASS" --no-monitor
endef

# Pattern 0 with scan_en falling 5 ns after its capture edge, so that this edge shifts and the
# next one captures, must fail on the delays of the fast corner
SCAN_CAPTURE_CASE = tests/cases/scan_capture_late_enable.f
scan-capture-sdf-case: CHECKS_FAIL_DIR = $(SCAN_CAPTURE_DIR)/cases
scan-capture-sdf-case:
	test -f $(SCAN_CAPTURE_DIR)/fast.sdf || { echo "run make scan-capture-sdf first"; exit 1; }
	$(call expect_failure,scan-capture-sdf-case-run,scan_capture_late_enable,SCAN FAIL: [0-9]* mismatches)

scan-capture-sdf-case-run: SCAN_CAPTURE_TIMING = $(shell grep -v '^#' $(SCAN_CAPTURE_CASE))
scan-capture-sdf-case-run:
	mkdir -p $(SCAN_CAPTURE_DIR)/cases
	$(call scan_capture_run,min,$(SCAN_CAPTURE_DIR)/fast.sdf,$(SCAN_CAPTURE_DIR)/cases/late_enable)

# Delays in which one register's scan enable needs more setup than the scan period leaves, so
# that every edge of scan_en is a timing check in no class, must fail the classes
SCAN_CAPTURE_CLASSES_CASE = tests/cases/scan_capture_enable_setup.sed
scan-capture-classes-case: CHECKS_FAIL_DIR = $(SCAN_CAPTURE_DIR)/cases
scan-capture-classes-case:
	test -f $(SCAN_CAPTURE_DIR)/fast.sdf || { echo "run make scan-capture-sdf first"; exit 1; }
	mkdir -p $(SCAN_CAPTURE_DIR)/cases
	sed -f $(SCAN_CAPTURE_CLASSES_CASE) $(SCAN_CAPTURE_DIR)/fast.sdf > $(SCAN_CAPTURE_DIR)/cases/enable_setup.sdf
	! cmp -s $(SCAN_CAPTURE_DIR)/fast.sdf $(SCAN_CAPTURE_DIR)/cases/enable_setup.sdf
	$(call expect_failure,scan-capture-classes-case-run,scan_capture_enable_setup,timing checks* in no class)

scan-capture-classes-case-run:
	$(call scan_capture_run,min,$(SCAN_CAPTURE_DIR)/cases/enable_setup.sdf,$(SCAN_CAPTURE_DIR)/cases/enable_setup)
