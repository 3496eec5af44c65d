# Power by unit and enable duty of the register banks

POWER_DIR = $(PART_BUILD)/power
POWER_RUN ?=
POWER_DUTY ?=
POWER_TABLE ?= $(POWER_DIR)/power_table.rst

.PHONY: power-table power-table-case enable-duty enable-duty-run enable-duty-table enable-duty-case enable-duty-lanes-case

# Power of a sign-off run folder by unit, with the duty of the register banks if given
power-table:
	@test -n "$(POWER_RUN)" || { echo "power-table needs POWER_RUN, the folder of a sign-off run"; exit 1; }
	mkdir -p $(dir $(POWER_TABLE))
	python3 scripts/power_table.py $(POWER_RUN) $(if $(POWER_DUTY),--duty $(POWER_DUTY)) --output $(POWER_TABLE)

# The table must fail on a run that holds an instance of a unit that no rule takes
power-table-case:
	$(call expect_failure,power-table POWER_RUN=tests/cases/power_unknown_unit \
	  POWER_TABLE=$(CHECKS_FAIL_DIR)/power_unknown_unit.rst,power_unknown_unit,no rule takes instance u_core.u_decimator._0412_)

# Banks whose duty the monitor must report, as unit:bank, for every lane of the part
DUTY_LANES = $(shell seq 0 $$(($(NUM_LANES) - 1)))
DUTY_LANE_BANKS = oldest taps sample product acc segment_low segment_high rdata result port
DUTY_BANKS = $(foreach lane,$(DUTY_LANES),$(addprefix lane$(lane):,$(DUTY_LANE_BANKS))) \
  $(addprefix det_energy:,sum_up sum_down energy mask host_rdata pipeline) \
  $(addprefix det_sync:,up_down old_value aged new_value search peak host_rdata) \
  $(addprefix comb:,metric old_value total push queue host_rdata)
DUTY_DIR ?= $(POWER_DIR)/duty
DUTY_TSV ?= $(DUTY_DIR)/enable_duty.tsv
DUTY_LOG ?= $(DUTY_DIR)/duty.log
DUTY_MONITOR = scripts/enable_duty.sv

# Run the virus on the RTL for its window, then again with the monitor counting in it
enable-duty: $(DUTY_DIR)/virus.log
	start=$$(sed -n 's/^FIGURE virus_start_ns //p' $<) && end=$$(sed -n 's/^FIGURE virus_end_ns //p' $<) && \
	  test -n "$$start" -a -n "$$end" && \
	  $(CHECK_MAKE) enable-duty-run DUTY_FROM_NS=$$start DUTY_TO_NS=$$end DUTY_DIR=$(DUTY_DIR) DUTY_TSV=$(DUTY_TSV)

# Find the window in a plain run
$(DUTY_DIR)/virus.log: $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(DUTY_DIR)
	$(call rtl_bench_monitor,+test=virus,$@.new)
	mv $@.new $@

# Count in the window with the monitor beside the testbench
enable-duty-run:
	rm -f $(DUTY_LOG) $(DUTY_TSV)
	$(call rtl_bench_monitor,+test=virus +duty_from_ns=$(DUTY_FROM_NS) +duty_to_ns=$(DUTY_TO_NS),$(DUTY_LOG),$(DUTY_MONITOR),enable_duty,^DUTY \|^enable_duty: )
	$(CHECK_MAKE) enable-duty-table DUTY_LOG=$(DUTY_LOG) DUTY_FROM_NS=$(DUTY_FROM_NS) DUTY_TO_NS=$(DUTY_TO_NS) DUTY_TSV=$(DUTY_TSV)

# Check the monitor's lines against the banks and the window, and write the duty of each bank
enable-duty-table:
	python3 scripts/enable_duty.py $(DUTY_LOG) --from-ns $(DUTY_FROM_NS) --to-ns $(DUTY_TO_NS) --period-ns $(PERIOD_NS) \
	  --banks $(DUTY_BANKS) --lanes $(NUM_LANES) --output $(DUTY_TSV)

# The table must fail on a monitor log that lacks one bank's line. The log is of a six-lane
# run, which the case gives as its lane count.
DUTY_CASE_ARGS = DUTY_LOG=tests/cases/duty_missing_bank.log DUTY_FROM_NS=1207852 DUTY_TO_NS=1274132
enable-duty-case:
	$(call expect_failure,enable-duty-table $(DUTY_CASE_ARGS) NUM_LANES=6 \
	  DUTY_TSV=$(CHECKS_FAIL_DIR)/duty_missing_bank.tsv,duty_missing_bank,no DUTY line for lane3 acc)

# The same log read as a run of eight lanes must fail on its lane count
enable-duty-lanes-case:
	$(call expect_failure,enable-duty-table $(DUTY_CASE_ARGS) NUM_LANES=8 \
	  DUTY_TSV=$(CHECKS_FAIL_DIR)/duty_lanes.tsv,duty_lanes,reports 6 lanes and the ID register reports 8 lanes)
