# Scan shift simulation: Poppy runs the routed netlist with the kit's cell models

SCAN_SIM = poppy sim -nospecify
SCAN_BENCH = tb/plcrx_scan_tb.sv

# Shift through the chains of netlist $(1), with the chains listed in $(2), into log $(3).
# The kit's cells carry zero delays, so the run needs no specify blocks.
define run_scan_shift
	@(echo "simulating $(1)"; $(SCAN_SIM) $(KIT_MODELS_4STATE) $(1) $(SCAN_BENCH) -f $(2) --top plcrx_scan_tb \
	  --threads $(SIM_THREADS) 2>&1; echo "simulator exit $$?") | grep -v 'has no time unit' | tee $(3)
	@tail -1 $(3) | grep -q '^simulator exit 0$$' && tail -2 $(3) | head -1 | grep -q '^SCAN PASS$$'
endef

# Scan capture on netlist $(1) with the chains and plusargs of file $(2) and plusargs $(3), into
# log $(4), stopped after $(7) s of wall time: four-state without delays, or with the $(6)
# values (min or max) of SDF file $(5), whose timing checks are reported to $(4).tchk without
# notifiers. It passes on exit 0 with SCAN PASS as its last line, and a stopped run fails.
SCAN_CAPTURE_BENCH = tb/plcrx_scan_capture_tb.sv
define run_scan_capture
	@echo "simulating $(1) with $(3)$(if $(5), and the $(6) delays of $(5)), at most $(7) s"
	@timeout $(7) poppy sim -DFUNCTIONAL $(if $(5),,-nospecify) $(KIT_MODELS_4STATE) $(1) $(SCAN_CAPTURE_BENCH) -f $(2) \
	  --top plcrx_scan_capture_tb --threads $(SIM_THREADS) $(3) \
	  $(if $(5),-sdf $(6):plcrx_scan_capture_tb.dut=$(5) +neg_tchk +no_notifier -tchk_report $(4).tchk) \
	  > $(4) 2>&1; status=$$?; grep -v 'has no time unit' $(4) | grep -v ' of [0-9]* shifts' | tail -14; \
	  echo "simulator exit $$status"; if [ $$status -eq 124 ]; then echo "the run was stopped after $(7) s"; fi; \
	  test $$status -eq 0 && grep -v '^\s*$$' $(4) | grep -v '^\[tchk\] timing checks' | tail -1 | grep -q '^SCAN PASS$$'
endef
