# Bad inputs of the reset ECO's own checks

ECO_CASE_DIR = $(ECO_DIR)/cases
.PHONY: eco-plan eco-start-check eco-plan-case eco-start-case

eco-plan:
	$(call run_eco_plan,$(ECO_PLAN_SYNTH),$(ECO_PLAN_DIR))

eco-start-check:
	$(call check_eco_start,$(ECO_CHECK_DIR))

# The plan must refuse a synthesis whose registers differ from the start's
eco-plan-case:
	mkdir -p $(ECO_CASE_DIR)
	sed -f tests/cases/eco_plan_renamed_register.sed $(SYNTH_DIR)/synth.v > $(ECO_CASE_DIR)/renamed_register.v
	! cmp -s $(SYNTH_DIR)/synth.v $(ECO_CASE_DIR)/renamed_register.v
	$(call expect_failure,eco-plan ECO_PLAN_SYNTH=$(ECO_CASE_DIR)/renamed_register.v \
	  ECO_PLAN_DIR=$(ECO_CASE_DIR)/renamed_register,eco_plan_renamed_register,the register sets differ)

# The start must be refused if its DEF is not release 1.2's
eco-start-case:
	mkdir -p $(ECO_CASE_DIR)/start
	cp $(ECO_START_RESULTS)/6_final.v $(ECO_CASE_DIR)/start/
	sed -f tests/cases/eco_start_moved_cell.sed $(ECO_START_RESULTS)/6_final.def > $(ECO_CASE_DIR)/start/6_final.def
	! cmp -s $(ECO_START_RESULTS)/6_final.def $(ECO_CASE_DIR)/start/6_final.def
	$(call expect_failure,eco-start-check ECO_CHECK_DIR=$(ECO_CASE_DIR)/start,eco_start_moved_cell,6_final.def: FAILED)
