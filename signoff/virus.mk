# Power virus and MBIST on the final netlist

VIRUS_DIR ?= $(PART_BUILD)/virus$(if $(VIRUS_PHASE),_$(VIRUS_PHASE))
VIRUS_NETLIST ?= $(RESULTS)/6_final.v
VIRUS_DEF ?= $(RESULTS)/6_final.def
VIRUS_SCALES = 1.00 1.25
SRAM_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_LEF)/$(m).lef)

# The limits hold at 1.25 times the virus's power: 2% of 1.2 V on each rail, and 1.5% as
# VDD drop plus VSS rise at a clock buffer
IR_SPEC_SCALE = 1.25
IR_LIMIT_MV = 24
CLOCK_IR_LIMIT_MV = 18

.PHONY: virus-activity virus-window virus-ir virus-ir-check virus-ir-case bist-netlist bist-netlist-slow bist-netlist-fast \
  bist-netlist-sdf bist-netlist-sdf-case bist-netlist-sdf-case-run \
  bist-netlist-monitor-case

# Record the netlist's content, so that the activity follows the netlist and not its date
$(VIRUS_DIR)/netlist.sha: FORCE
	@mkdir -p $(VIRUS_DIR)
	@sha256sum < $(VIRUS_NETLIST) > $@.new || { rm -f $@.new; exit 1; }
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# The run's phases: sign-off's window in data by default, or VIRUS_PHASE=search
VIRUS_PHASE ?=
VIRUS_FIGURE = virus_$(if $(VIRUS_PHASE),$(VIRUS_PHASE)_)

# Run the virus on the final netlist for its window, then again up to the window's end
virus-activity: $(VIRUS_DIR)/virus_pins.saif

$(VIRUS_DIR)/virus.log: $(VIRUS_DIR)/netlist.sha $(BENCH_FILES)
	$(call netlist_bench,+test=virus,$(VIRUS_NETLIST),$@.new)
	mv $@.new $@

$(VIRUS_DIR)/window.saif: $(VIRUS_DIR)/virus.log
	start=$$(sed -n 's/^FIGURE $(VIRUS_FIGURE)start_ns //p' $<) && end=$$(sed -n 's/^FIGURE $(VIRUS_FIGURE)end_ns //p' $<) && \
	  test -n "$$start" -a -n "$$end" && \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) virus-window \
	    VIRUS_START_NS=$$start VIRUS_END_NS=$$end BUILD=$(BUILD) VIRUS_DIR=$(VIRUS_DIR)

virus-window:
	$(call netlist_activity,$(VIRUS_NETLIST),$(VIRUS_START_NS),$(VIRUS_END_NS),$(VIRUS_DIR)/window.saif,$(VIRUS_DIR)/window.log,$(VIRUS_FIGURE)start_ns)

# Give every cell pin the activity of its net
$(VIRUS_DIR)/virus_pins.saif: $(VIRUS_DIR)/window.saif scripts/virus_activity.py
	python3 scripts/virus_activity.py $< plcrx_tb/dut $(VIRUS_NETLIST) $@.new
	mv $@.new $@

# Power and static drop of each rail at the typical corner, at each scale of the virus's power
VIRUS_IR_RUN = $(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/ir_drop.tcl) RUN_LOG_NAME_STEM=ir \
  WORK_HOME=$(abspath $(VIRUS_DIR))/orfs RESULTS_DIR=$(abspath $(RESULTS)) CORNERS="slow fast typ"
virus-ir: $(VIRUS_DIR)/virus_pins.saif
	for scale in $(VIRUS_SCALES); do \
	  rm -rf $(VIRUS_DIR)/ir_$$scale && mkdir -p $(VIRUS_DIR)/ir_$$scale && \
	  STAGE=6_final IR_CORNER=typ IR_SAIF=$(abspath $<) IR_SAIF_SCOPE=plcrx_tb/dut IR_SCALE=$$scale \
	    $(VIRUS_IR_RUN) LOG_DIR=$(abspath $(VIRUS_DIR))/ir_$$scale REPORTS_DIR=$(abspath $(VIRUS_DIR))/ir_$$scale \
	    > $(VIRUS_DIR)/ir_$$scale.out 2>&1 || { tail -20 $(VIRUS_DIR)/ir_$$scale.out; exit 1; }; \
	  ln -sf ir_VDD.csv $(VIRUS_DIR)/ir_$$scale/VDD.voltage.csv && ln -sf ir_VSS.csv $(VIRUS_DIR)/ir_$$scale/VSS.voltage.csv; \
	done
	@status=0; \
	$(CHECK_MAKE) virus-ir-check BUILD=$(BUILD) VIRUS_DIR=$(VIRUS_DIR) SIGNOFF_OUT=$(SIGNOFF_OUT) || status=1; \
	python3 scripts/check_clock_ir.py $(VIRUS_DEF) $(VIRUS_DIR)/ir_$(IR_SPEC_SCALE) $(CLOCK_IR_LIMIT_MV) || status=1; \
	for rail in VDD VSS; do \
	  python3 scripts/ir_map.py $(VIRUS_DIR)/ir_$(IR_SPEC_SCALE)/ir_$$rail.csv 1.2 $$rail $(VIRUS_DIR)/ir_$$rail.png || status=1; \
	done; \
	exit $$status

# The drop check must fail on the 1.25 times results with one cell's VDD node 30 mV down
VIRUS_CASE_DIR = $(VIRUS_DIR)/cases/virus_ir_hot
virus-ir-case: CHECKS_FAIL_DIR = $(VIRUS_DIR)/cases
virus-ir-case:
	rm -rf $(VIRUS_CASE_DIR) && mkdir -p $(VIRUS_CASE_DIR)
	cp $(VIRUS_DIR)/ir_$(IR_SPEC_SCALE)/ir.log $(VIRUS_DIR)/ir_$(IR_SPEC_SCALE)/ir_VSS.csv $(VIRUS_CASE_DIR)/
	sed -f tests/cases/virus_ir_hot_cell.sed $(VIRUS_DIR)/ir_$(IR_SPEC_SCALE)/ir_VDD.csv > $(VIRUS_CASE_DIR)/ir_VDD.csv
	! cmp -s $(VIRUS_DIR)/ir_$(IR_SPEC_SCALE)/ir_VDD.csv $(VIRUS_CASE_DIR)/ir_VDD.csv
	$(call expect_failure,virus-ir-check VIRUS_CHECK_DIRS=$(VIRUS_CASE_DIR)=$(IR_SPEC_SCALE),virus_ir_hot_cell,over $(IR_LIMIT_MV).0 mV)

VIRUS_CHECK_DIRS ?= $(foreach s,$(VIRUS_SCALES),$(VIRUS_DIR)/ir_$(s)=$(s))
virus-ir-check:
	python3 scripts/virus_ir.py --def $(VIRUS_DEF) --lef $(SRAM_LEFS) --limit-mv $(IR_LIMIT_MV) --limit-scale $(IR_SPEC_SCALE) \
	  --signoff $(SIGNOFF_OUT)/report.json $(VIRUS_CHECK_DIRS)

# MBIST on the final netlist, four-state without delays, then with the layout's delays at the
# slow and fast corners
BISTNET_DIR ?= $(PART_BUILD)/bistnet
BISTNET_NETLIST ?= $(RESULTS)/6_final.v
bist-netlist:
	mkdir -p $(BISTNET_DIR)
	$(call netlist_bench,+test=bist,$(BISTNET_NETLIST),$(BISTNET_DIR)/bist.log)

# Write the delays of one corner, then run the bench with the larger delay of each pair at
# the slow corner and the smaller one at the fast corner, with the netlist monitor beside it,
# and place every timing check that it reports in a class of $(NETLIST_TIMING_CLASSES). The
# classes are judged even after a failed bench run, whose verdict they then report.
NETLIST_TIMING_CLASSES = signoff/netlist_timing_checks.toml
NETLIST_TIMING = python3 scripts/check_netlist_timing.py
define bist_with_delays
	$(call write_layout_sdf,$(1),$(BISTNET_DIR),$(RESULTS))
	$(call bist_delays_run,$(1),$(2),$(BISTNET_DIR)/$(1).sdf,$(BISTNET_DIR)/bist_$(1))
endef

# Write the delays of corner $(1) of the routed database in results folder $(3) to $(2)/$(1).sdf
define write_layout_sdf
	mkdir -p $(2)
	rm -f $(2)/$(1).sdf
	SDF_CORNER=$(1) SDF_FILE=$(abspath $(2))/$(1).sdf $(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/write_sdf.tcl) \
	  RUN_LOG_NAME_STEM=sdf_$(1) WORK_HOME=$(abspath $(2))/orfs RESULTS_DIR=$(abspath $(3)) \
	  LOG_DIR=$(abspath $(2)) REPORTS_DIR=$(abspath $(2)) > $(2)/sdf_$(1).out 2>&1 \
	  || { tail -20 $(2)/sdf_$(1).out; exit 1; }
	test -s $(2)/$(1).sdf
endef

# Monitor, bench run and classes of the checks with the delays of SDF file $(3), taking its
# $(2) values, into logs named $(4)
define bist_delays_run
	$(NETLIST_TIMING) monitor --sdf $(3) --classes $(NETLIST_TIMING_CLASSES) --netlist $(BISTNET_NETLIST) \
	  --registers $(RTL_REGISTERS) --output $(4).monitor.sv
	$(call netlist_bench_sdf,+test=bist,$(BISTNET_NETLIST),$(3),$(2),$(4).log,$(4).monitor.sv,netlist_timing_monitor) \
	  || echo "the bench run failed"
	$(NETLIST_TIMING) classify --classes $(NETLIST_TIMING_CLASSES) --sdf $(3) --corner $(2) --log $(4).log \
	  --report $(4).log.tchk --output $(4).classes.txt
endef

bist-netlist-slow: $(RTL_REGISTERS)
	$(call bist_with_delays,slow,max)

bist-netlist-fast: $(RTL_REGISTERS)
	$(call bist_with_delays,fast,min)

# Both corners side by side
bist-netlist-sdf:
	$(CHECK_MAKE) -j 2 bist-netlist-slow bist-netlist-fast

# Delays in which one register's setup time is raised past the clock period, so that every
# change on its D pin is a timing check of no class, must fail the check
BISTNET_CASE = tests/cases/bist_sdf_late_setup.sed
bist-netlist-sdf-case:
	test -f $(BISTNET_DIR)/fast.sdf || { echo "run make bist-netlist-fast first"; exit 1; }
	mkdir -p $(BISTNET_DIR)/cases
	sed -f $(BISTNET_CASE) $(BISTNET_DIR)/fast.sdf > $(BISTNET_DIR)/cases/late_setup.sdf
	! cmp -s $(BISTNET_DIR)/fast.sdf $(BISTNET_DIR)/cases/late_setup.sdf
	$(call expect_failure,bist-netlist-sdf-case-run,bist_sdf_late_setup,timing checks* in no class)

bist-netlist-sdf-case-run: $(RTL_REGISTERS)
	$(call bist_delays_run,fast,min,$(BISTNET_DIR)/cases/late_setup.sdf,$(BISTNET_DIR)/cases/late_setup)

# Netlists that break what the monitor holds must fail it: the registers behind lockup
# latches with their scan enable tied high, and a register that the RTL resets with its
# reset pin tied high. The case's name is the edit's name in tests/cases without its bist_
# prefix, and scripts/lockup_registers.py writes the edit's lines for the registers behind
# lockup latches of the netlist.
BISTNET_MONITOR_CASES = scan_enable_high reset_tied_enable
bist_monitor_expect.scan_enable_high = netlist monitor: scan enable 1 at
bist_monitor_expect.reset_tied_enable = netlist monitor: u_core.u_det_sync.men_q.* not in reset
bist-netlist-monitor-case: $(addprefix bist-netlist-monitor-case-,$(BISTNET_MONITOR_CASES))
bist-netlist-monitor-case-%:
	test -f $(BISTNET_DIR)/fast.sdf || { echo "run make bist-netlist-fast first"; exit 1; }
	mkdir -p $(BISTNET_DIR)/cases
	python3 scripts/lockup_registers.py $(BISTNET_NETLIST) tests/cases/bist_$*.sed > $(BISTNET_DIR)/cases/$*.sed
	sed -f $(BISTNET_DIR)/cases/$*.sed $(BISTNET_NETLIST) > $(BISTNET_DIR)/cases/$*.v
	! cmp -s $(BISTNET_NETLIST) $(BISTNET_DIR)/cases/$*.v
	$(call expect_failure,bist-netlist-monitor-run-$*,bist_$*,$(bist_monitor_expect.$*))

bist-netlist-monitor-run-%: BISTNET_NETLIST = $(BISTNET_DIR)/cases/$*.v
bist-netlist-monitor-run-%: $(RTL_REGISTERS)
	$(call bist_delays_run,fast,min,$(BISTNET_DIR)/fast.sdf,$(BISTNET_DIR)/cases/$*)
