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
