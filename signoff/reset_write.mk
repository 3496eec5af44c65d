# Falls of rst_n during macro writes, on the final netlist with the layout's delays

RESETWR_DIR ?= $(PART_BUILD)/resetwr
RESETWR_RESULTS ?= $(RESULTS)
RESETWR_NETLIST ?= $(RESETWR_RESULTS)/6_final.v
RESETWR_SECONDS ?= 600
RESETWR_KINDS = lane mask preamble combiner
RESETWR_WATCH_DIR ?= $(RESETWR_DIR)

.PHONY: reset-write reset-write-slow reset-write-fast reset-write-watch reset-write-case reset-write-case-run \
  reset-write-lanes-case reset-write-lanes-windows-run reset-write-bench-lanes-case reset-write-bench-lanes-case-run

# Both corners side by side, each with three simulator threads
reset-write:
	$(CHECK_MAKE) -k -j 2 reset-write-slow reset-write-fast BUILD=$(BUILD) RESETWR_DIR=$(RESETWR_DIR) \
	  RESETWR_RESULTS=$(RESETWR_RESULTS) RESETWR_NETLIST=$(RESETWR_NETLIST)

reset-write-slow reset-write-fast reset-write-case-run reset-write-bench-lanes-case-run: SIM_THREADS = 3

reset-write-slow: reset-write-watch
	$(call write_layout_sdf,slow,$(RESETWR_DIR),$(RESETWR_RESULTS))
	$(call reset_write_run,slow,max,$(RESETWR_DIR)/slow.sdf,$(RESETWR_DIR)/reset_write_slow)

reset-write-fast: reset-write-watch
	$(call write_layout_sdf,fast,$(RESETWR_DIR),$(RESETWR_RESULTS))
	$(call reset_write_run,fast,min,$(RESETWR_DIR)/fast.sdf,$(RESETWR_DIR)/reset_write_fast)

# The bench's watch list: every macro of the netlist, numbered from the part's lane count
reset-write-watch:
	python3 scripts/reset_write_watch.py $(RESETWR_NETLIST) --lanes $(NUM_LANES) \
	  --output $(RESETWR_WATCH_DIR)/reset_write_watch.svh


# Macro windows from delay file $(3), the bench run at corner $(1) with its $(2) values into
# $(4).log, then one summary line for every kind of port. The bench's verdict counts only
# once every line is there.
define reset_write_run
	python3 scripts/reset_write_windows.py $(3) --corner $(2) --lanes $(NUM_LANES) --plusargs $(4).windows
	rm -f $(4).log $(4).status
	$(call netlist_bench_sdf_timed,+test=reset_write +corner=$(1) $$(cat $(4).windows),$(RESETWR_NETLIST),$(3),$(2),$(4).log,$(RESETWR_SECONDS),$(RESETWR_WATCH_DIR)); \
	  echo $$? > $(4).status
	@test -f $(4).log || { echo "no log $(4).log"; exit 1; }; \
	status=$$(cat $(4).status); \
	grep -m 6 'changed from' $(4).log; \
	grep -m 6 'may land on another word' $(4).log; \
	grep '^RESET_WRITE ' $(4).log; \
	for kind in $(RESETWR_KINDS); do \
	  grep -q "^RESET_WRITE $(1) $$kind: [0-9]* steps" $(4).log || { echo "no summary line for $$kind in $(4).log"; status=1; }; \
	done; \
	if [ "$$status" = 0 ]; then echo "reset_write $(1): PASS"; else echo "reset_write $(1): FAIL"; exit 1; fi
endef

# A netlist whose mask macro takes address bit 7 from the rst_n pad must show changed words:
# the bit clears well ahead of the enables, so a write at the last node lands on node 127
RESETWR_CASE = tests/cases/reset_write_mask_address_reset.sed
reset-write-case: CHECKS_FAIL_DIR = $(RESETWR_DIR)/cases
reset-write-case:
	test -f $(RESETWR_DIR)/fast.sdf || { echo "run make reset-write-fast first"; exit 1; }
	mkdir -p $(RESETWR_DIR)/cases
	sed -f $(RESETWR_CASE) $(RESETWR_NETLIST) > $(RESETWR_DIR)/cases/mask_address_reset.v
	! cmp -s $(RESETWR_NETLIST) $(RESETWR_DIR)/cases/mask_address_reset.v
	$(call expect_failure,reset-write-case-run BUILD=$(BUILD) RESETWR_DIR=$(RESETWR_DIR) \
	  RESETWR_NETLIST=$(RESETWR_DIR)/cases/mask_address_reset.v,reset_write_mask_address_reset,mask word 127 changed from)

reset-write-case-run: reset-write-watch
	$(call reset_write_run,fast,min,$(RESETWR_DIR)/fast.sdf,$(RESETWR_DIR)/cases/mask_address_reset)

# The watch list must fail on a netlist, and the windows on a delay file, in which lane 0's
# macro is missing, and the bench on a lane count of the delay file one below the part's
RESETWR_CASE_LANES = $(shell echo $$(($(NUM_LANES) - 1)))
RESETWR_LANES_MESSAGE = has $(RESETWR_CASE_LANES) lane macros and the ID register reports $(NUM_LANES) lanes
reset-write-lanes-case: CHECKS_FAIL_DIR = $(RESETWR_DIR)/cases
reset-write-lanes-case:
	test -f $(RESETWR_DIR)/fast.sdf || { echo "run make reset-write-fast first"; exit 1; }
	mkdir -p $(RESETWR_DIR)/cases
	sed -f tests/cases/reset_write_lane_missing.sed $(RESETWR_NETLIST) > $(RESETWR_DIR)/cases/lane_missing.v
	! cmp -s $(RESETWR_NETLIST) $(RESETWR_DIR)/cases/lane_missing.v
	sed -f tests/cases/reset_write_lane_missing.sed $(RESETWR_DIR)/fast.sdf > $(RESETWR_DIR)/cases/lane_missing.sdf
	! cmp -s $(RESETWR_DIR)/fast.sdf $(RESETWR_DIR)/cases/lane_missing.sdf
	$(call expect_failure,reset-write-watch RESETWR_NETLIST=$(RESETWR_DIR)/cases/lane_missing.v \
	  RESETWR_WATCH_DIR=$(RESETWR_DIR)/cases/lane_missing,reset_write_watch_lane_missing,the netlist $(RESETWR_LANES_MESSAGE))
	$(call expect_failure,reset-write-lanes-windows-run BUILD=$(BUILD) RESETWR_DIR=$(RESETWR_DIR),reset_write_lane_missing,the delay file $(RESETWR_LANES_MESSAGE))

reset-write-lanes-windows-run:
	python3 scripts/reset_write_windows.py $(RESETWR_DIR)/cases/lane_missing.sdf --corner min --lanes $(NUM_LANES) \
	  --plusargs $(RESETWR_DIR)/cases/lane_missing.windows

reset-write-bench-lanes-case: CHECKS_FAIL_DIR = $(RESETWR_DIR)/cases
reset-write-bench-lanes-case:
	test -f $(RESETWR_DIR)/reset_write_fast.windows || { echo "run make reset-write-fast first"; exit 1; }
	mkdir -p $(RESETWR_DIR)/cases
	awk -v lanes=$(RESETWR_CASE_LANES) -f tests/cases/reset_write_lane_count.awk $(RESETWR_DIR)/reset_write_fast.windows \
	  > $(RESETWR_DIR)/cases/lane_count.windows
	! cmp -s $(RESETWR_DIR)/reset_write_fast.windows $(RESETWR_DIR)/cases/lane_count.windows
	$(call expect_failure,reset-write-bench-lanes-case-run BUILD=$(BUILD) RESETWR_DIR=$(RESETWR_DIR) \
	  RESETWR_NETLIST=$(RESETWR_NETLIST),reset_write_lane_count,reset_write: the delay file $(RESETWR_LANES_MESSAGE))

reset-write-bench-lanes-case-run: reset-write-watch
	$(call netlist_bench_sdf_timed,+test=reset_write +corner=fast $$(cat $(RESETWR_DIR)/cases/lane_count.windows),$(RESETWR_NETLIST),$(RESETWR_DIR)/fast.sdf,min,$(RESETWR_DIR)/cases/lane_count.log,$(RESETWR_SECONDS),$(RESETWR_WATCH_DIR))
