# Testbench runs on the routed netlist: Poppy with the kit's cell and SRAM models

NETLIST_SIM = poppy sim -DFUNCTIONAL --threads $(SIM_THREADS)
NETLIST_SCOPE = plcrx_tb.dut

# Run the testbench with plusargs $(1) on netlist $(2), four-state and without delays, into
# log $(3). The run passes on exit 0 with BENCH PASS as its last line.
define netlist_bench
	@echo "simulating $(2) with $(1)"
	@$(NETLIST_SIM) -nospecify $(KIT_MODELS_4STATE) $(2) $(BENCH_FILES) --top plcrx_tb $(1) +period_ns=$(PERIOD_NS) \
	  > $(3) 2>&1; status=$$?; grep -v 'has no time unit' $(3) | tail -8; echo "simulator exit $$status"; \
	  test $$status -eq 0 && grep -v '^\s*$$' $(3) | tail -1 | grep -q '^BENCH PASS$$'
endef

# The same run of +test=virus stopped at $(3) ns, with the activity of the chip from $(2) ns
# written to SAIF $(4) and the log to $(5), where FIGURE $(6) (virus_start_ns if not given)
# must name $(2) as the window's start. The simulator counts time in ps, the testbench's
# precision. A run stopped by -timeout exits 1 and names its last time step in its status
# file, which must lie within the last half clk period before the stop, the longest time
# without an event while clk runs.
define netlist_activity
	@echo "recording the activity of $(1) from $(2) to $(3) ns"
	@rm -f $(4) $(4).new $(4).status
	@$(NETLIST_SIM) -nospecify $(KIT_MODELS_4STATE) $(1) $(BENCH_FILES) --top plcrx_tb +test=virus +period_ns=$(PERIOD_NS) \
	  --activity $(4).new --activity-scope $(NETLIST_SCOPE) --activity-from $$(($(2) * 1000)) -timeout $$(($(3) * 1000)) \
	  --status $(4).status --status-ended > $(5) 2>&1; echo "simulator exit $$?"; cat $(4).status
	@awk -v quiet=$$(echo "$(PERIOD_NS) * 500" | bc) '$$1 == "timeout" && $$2 > $(3)000 - quiet && $$2 <= $(3)000 { found = 1 } END { exit !found }' $(4).status \
	  || { echo "the run did not stop at $(3) ns"; exit 1; }
	@grep -qx 'FIGURE $(or $(6),virus_start_ns) $(2)' $(5) || { echo "the window of this run does not start at $(2) ns"; exit 1; }
	@mv $(4).new $(4)
endef

# Run the testbench with plusargs $(1) on netlist $(2) with the delays of SDF file $(3),
# taking its $(4) values (min or max), into log $(5), with monitor module $(7) of file $(6)
# beside the bench. Timing checks are reported to $(5).tchk without notifiers, so that a
# violation is listed instead of making a register unknown, and the simulator's count of them
# and the monitor's summary follow the bench's verdict in the log.
define netlist_bench_sdf
	@echo "simulating $(2) with $(1) and the $(4) delays of $(3)"
	@$(NETLIST_SIM) $(KIT_MODELS_4STATE) $(2) $(BENCH_FILES) $(6) --top plcrx_tb --top $(7) $(1) +period_ns=$(PERIOD_NS) \
	  -sdf $(4):$(NETLIST_SCOPE)=$(3) +neg_tchk +no_notifier -tchk_report $(5).tchk \
	  > $(5) 2>&1; status=$$?; grep -v 'has no time unit' $(5) | tail -8; echo "simulator exit $$status"; \
	  test $$status -eq 0 && grep -v '^\s*$$' $(5) | grep -v '^\[tchk\] timing checks\|^netlist monitor: ' | tail -1 \
	  | grep -q '^BENCH PASS$$'
endef

# The same run without a monitor, compiled with PLCRX_NETLIST so that the bench takes the
# netlist's instance names, with the bench's include folder $(7), and stopped after $(6) s of
# wall time. A stopped run fails.
define netlist_bench_sdf_timed
	@echo "simulating $(2) with $(1) and the $(4) delays of $(3), at most $(6) s"
	@timeout $(6) $(NETLIST_SIM) -DPLCRX_NETLIST $(if $(7),+incdir+$(7)) $(KIT_MODELS_4STATE) $(2) $(BENCH_FILES) --top plcrx_tb $(1) \
	  +period_ns=$(PERIOD_NS) -sdf $(4):$(NETLIST_SCOPE)=$(3) +neg_tchk +no_notifier -tchk_report $(5).tchk \
	  > $(5) 2>&1; status=$$?; grep -v 'has no time unit' $(5) | tail -8; echo "simulator exit $$status"; \
	  if [ $$status -eq 124 ]; then echo "the run was stopped after $(6) s"; fi; \
	  test $$status -eq 0 && grep -v '^\s*$$' $(5) | grep -v '^\[tchk\] timing checks' | tail -1 | grep -q '^BENCH PASS$$'
endef
