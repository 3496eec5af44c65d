# Noise figures that laypnr prints for reset nets after its repairs

# Command that reads the figures of stages $(2) from the logs in folder $(1) into $(3). It ends
# with 2 where a log is missing, unfinished or holds a warning that it cannot read.
stage_noise_figures = python3 tools/stage_noise.py $(1) $(3) $(2)

# Probes of the figure on a copy of the clock-tree database of $(BUILD), one laypnr session each
# in $(NOISE_DIR), at most $(NOISE_JOBS) side by side. The warning stays silent in a session
# whose flagged nets have not changed since it last printed, so no probe shares a session.
NOISE_DIR ?= $(PART_BUILD)/probeA
NOISE_JOBS ?= 3
NOISE_THREADS ?= 4
NOISE_PROBES = baseline driver_buf_1 driver_buf_4 driver_buf_16 spacing_2 spacing_4 spacing_6 \
  width_spacing_2 leaf_170um leaf_short
NOISE_LOGS = $(NOISE_DIR)/orfs/logs/ihp-sg13g2/$(PART)/base

.PHONY: noise-probes
noise-probes:
	@test "$(abspath $(NOISE_DIR))" != "$(abspath $(BUILD))" || { echo "NOISE_DIR must not be the layout's own folder"; exit 1; }
	rm -rf $(NOISE_DIR)/orfs
	mkdir -p $(NOISE_DIR)/orfs/results/ihp-sg13g2/$(PART)/base
	cp $(RESULTS)/4_1_cts.odb $(RESULTS)/4_cts.sdc $(NOISE_DIR)/orfs/results/ihp-sg13g2/$(PART)/base/
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(NOISE_JOBS) $(addprefix noise-probe-,$(NOISE_PROBES)) BUILD=$(NOISE_DIR) || status=1; \
	python3 -B tools/noise_probes.py $(NOISE_LOGS) $(NOISE_DIR)/probes.txt $(NOISE_PROBES) || status=2; \
	exit $$status

noise-probe-%:
	@echo "Probe $*: started"
	@NOISE_PROBE=$* $(call run_layout_script,tools/noise_probes.tcl,probe_$*) NUM_CORES=$(NOISE_THREADS) \
	  > /dev/null 2>&1 || { tail -3 $(LOGS)/probe_$*.log; exit 1; }
	@grep '^Probe $*:' $(LOGS)/probe_$*.log
