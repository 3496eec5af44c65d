# Equivalence proofs of the surviving mutants

MUTANT_DIR = $(PART_BUILD)/mut
MUTANT_RTL = $(PART_PACKAGE) rtl/sync_2ff.sv rtl/clk_gate.sv rtl/mbist.sv rtl/sram_512x32.sv rtl/det_sync.sv \
  rtl/corr_seq.sv rtl/comb.sv
MUTANT_PROOFS = mul_step preamble_bist_read bist_abort_element search_offset comb_old_value

# For each proof: the file that the mutant edits, the top that both designs are seen
# through, the registers that the mutant may change, and the engine. Every other register
# of the two designs must hold the same value in every cycle, which keeps the induction short.
# Proofs through the preamble search, whose banks sit behind clock gates, model each gate's
# latch (multiclock), where induction at depth 12 did not close.
mul_step.file = rtl/corr_seq.sv
mul_step.top = corr_seq
mul_step.free =
mul_step.engine = abc pdr

preamble_bist_read.file = rtl/det_sync.sv
preamble_bist_read.top = det_sync_seen
preamble_bist_read.free = u_sync.u_pre_sram.u_macro.dout u_sync.host_rdata
preamble_bist_read.engine = abc pdr
preamble_bist_read.multiclock = on

bist_abort_element.file = rtl/mbist.sv
bist_abort_element.top = mbist_seen
bist_abort_element.free = u_mbist.element u_mbist.expect_value u_mbist.lane_bist_data u_mbist.lane_bist_expect
bist_abort_element.engine = abc pdr

search_offset.file = rtl/det_sync.sv
search_offset.top = det_sync_seen
search_offset.free = u_sync.max_offset
search_offset.engine = abc pdr
search_offset.multiclock = on

comb_old_value.file = rtl/comb.sv
comb_old_value.top = comb_seen
comb_old_value.free = u_comb.old_value
comb_old_value.engine = abc pdr
comb_old_value.multiclock = on

MUTANT_EDIT = tests/cases/mutant_$*.sed
MUTANT_OUT = $(MUTANT_DIR)/$*
MUTANT_DEPTH = 12
MUTANT_TIMEOUT = 1200

# Yosys commands that read one design: $(1) RTL files, $(2) its name, $(3) proof. The macro
# and bridge models are read first and keep their assumptions, the RTL and the harness are
# read without assertions.
define mutant_design
read_slang tests/cases/mutant_models.sv --top RM_IHPSG13_1P_512x32_c2_bm_bist --top mutant_host_rules \
  --top mutant_bist_rules --top sg13g2_slgcp_1; \
read_slang --ignore-assertions --top $($(3).top) $(1) tests/cases/mutant_harness.sv; \
hierarchy -top $($(3).top); proc; flatten; \
expose -input w:*read_word; expose w:*seen_*; expose -dff w:* $(foreach r,$($(3).free),w:$(r) %d); \
rename $($(3).top) $(2); design -stash $(2);
endef

# Prove the RTL equal to a copy with one mutant, at the outputs of the proof's top
mutant-proof-%:
	@test -n "$($*.top)" || { echo "no proof named $*"; exit 1; }
	rm -rf $(MUTANT_OUT) && mkdir -p $(MUTANT_OUT)/gate
	sed -f $(MUTANT_EDIT) $($*.file) > $(MUTANT_OUT)/gate/$(notdir $($*.file))
	! cmp -s $($*.file) $(MUTANT_OUT)/gate/$(notdir $($*.file))
	yosys -q -l $(MUTANT_OUT)/miter.log -p "$(call mutant_design,$(MUTANT_RTL),gold,$*) \
	  $(call mutant_design,$(patsubst $($*.file),$(MUTANT_OUT)/gate/$(notdir $($*.file)),$(MUTANT_RTL)),gate,$*) \
	  design -copy-from gold -as gold gold; design -copy-from gate -as gate gate; \
	  miter -equiv -flatten -make_assert -make_outcmp gold gate miter; hierarchy -top miter; \
	  setundef -zero -init; write_rtlil $(MUTANT_OUT)/miter.il"
	printf '[options]\nmode prove\ndepth %s\ntimeout %s\nmulticlock %s\n\n[engines]\n%s\n\n[script]\nread_rtlil miter.il\n\n[files]\nmiter.il\n' \
	  $(MUTANT_DEPTH) $(MUTANT_TIMEOUT) $(or $($*.multiclock),off) "$($*.engine)" > $(MUTANT_OUT)/proof.sby
	@cd $(MUTANT_OUT) && sby -f proof.sby > proof.log 2>&1; status=$$?; \
	grep -E 'summary: (engine|successful|counterexample|  failed)|DONE' proof.log | sed 's/^SBY *[0-9:]* //'; \
	if [ $$status -eq 0 ] && grep -q 'DONE (PASS' proof.log; then echo "PROOF PASS $*: $(MUTANT_EDIT)"; \
	else echo "PROOF FAIL $*: $(MUTANT_EDIT)"; exit 1; fi

# Every surviving mutant of the mutation run
mutant-proofs:
	@failed=0; for proof in $(MUTANT_PROOFS); do \
	  echo "=== $$proof"; $(MAKE) --no-print-directory mutant-proof-$$proof || failed=$$((failed + 1)); \
	done; echo "$$failed of $(words $(MUTANT_PROOFS)) proofs failed"; test $$failed -eq 0

# Each proof must fail on a nearby mutant that does change the outputs
mutant-proofs-case: CHECKS_FAIL_DIR = $(MUTANT_DIR)/cases
mutant-proofs-case:
	$(call expect_failure,mutant-proof-mul_step MUTANT_EDIT=tests/cases/mutant_mul_step_bad.sed \
	  MUTANT_OUT=$(MUTANT_DIR)/cases/mul_step,mutant_mul_step_bad,PROOF FAIL mul_step)
	$(call expect_failure,mutant-proof-preamble_bist_read MUTANT_EDIT=tests/cases/mutant_preamble_bist_read_bad.sed \
	  MUTANT_OUT=$(MUTANT_DIR)/cases/preamble_bist_read,mutant_preamble_bist_read_bad,PROOF FAIL preamble_bist_read)
	$(call expect_failure,mutant-proof-bist_abort_element MUTANT_EDIT=tests/cases/mutant_bist_abort_element_bad.sed \
	  MUTANT_OUT=$(MUTANT_DIR)/cases/bist_abort_element,mutant_bist_abort_element_bad,PROOF FAIL bist_abort_element)
	$(call expect_failure,mutant-proof-search_offset MUTANT_EDIT=tests/cases/mutant_search_offset_bad.sed \
	  MUTANT_OUT=$(MUTANT_DIR)/cases/search_offset,mutant_search_offset_bad,PROOF FAIL search_offset)
	$(call expect_failure,mutant-proof-comb_old_value MUTANT_EDIT=tests/cases/mutant_comb_old_value_bad.sed \
	  MUTANT_OUT=$(MUTANT_DIR)/cases/comb_old_value,mutant_comb_old_value_bad,PROOF FAIL comb_old_value)

.PHONY: mutant-proofs mutant-proofs-case
