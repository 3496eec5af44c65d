# Falls of rst_n during macro writes, on the final netlist with the layout's delays

RESETWR_DIR ?= build/resetwr
RESETWR_RESULTS ?= $(RESULTS)
RESETWR_NETLIST ?= $(RESETWR_RESULTS)/6_final.v
RESETWR_SECONDS ?= 600
RESETWR_KINDS = lane mask preamble combiner

.PHONY: reset-write reset-write-slow reset-write-fast reset-write-case reset-write-case-run

# Both corners side by side, each with three simulator threads
reset-write:
	$(CHECK_MAKE) -k -j 2 reset-write-slow reset-write-fast BUILD=$(BUILD) RESETWR_DIR=$(RESETWR_DIR) \
	  RESETWR_RESULTS=$(RESETWR_RESULTS) RESETWR_NETLIST=$(RESETWR_NETLIST)

reset-write-slow reset-write-fast reset-write-case-run: SIM_THREADS = 3

reset-write-slow:
	$(call write_layout_sdf,slow,$(RESETWR_DIR),$(RESETWR_RESULTS))
	$(call reset_write_run,slow,max,$(RESETWR_DIR)/slow.sdf,$(RESETWR_DIR)/reset_write_slow)

reset-write-fast:
	$(call write_layout_sdf,fast,$(RESETWR_DIR),$(RESETWR_RESULTS))
	$(call reset_write_run,fast,min,$(RESETWR_DIR)/fast.sdf,$(RESETWR_DIR)/reset_write_fast)


# Macro windows from delay file $(3), the bench run at corner $(1) with its $(2) values into
# $(4).log, then one summary line for every kind of port. The bench's verdict counts only
# once every line is there.
define reset_write_run
	python3 scripts/reset_write_windows.py $(3) --corner $(2) --plusargs $(4).windows
	rm -f $(4).log $(4).status
	$(call netlist_bench_sdf_timed,+test=reset_write +corner=$(1) $$(cat $(4).windows),$(RESETWR_NETLIST),$(3),$(2),$(4).log,$(RESETWR_SECONDS)); \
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

reset-write-case-run:
	$(call reset_write_run,fast,min,$(RESETWR_DIR)/fast.sdf,$(RESETWR_DIR)/cases/mask_address_reset)
