# Hand-off views and pinout

.PHONY: handoff handoff-read handoff-case pinout pinout-check pinout-case

# Hand-off views: GDS, abstract, a timing view per corner, netlist, parasitics per corner and
# constraints per mode
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_MODES = func shift bist capture
HANDOFF_THREADS ?= 4
IO_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib

# Corners: cell, pad and SRAM views, and the factor on the extracted capacitance. The kit gives
# one extraction model, so the slow and fast corners scale its capacitance by the spread at
# which sign-off times them.
HANDOFF_CORNER_slow = slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C 1.12
HANDOFF_CORNER_typ = typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C 1
HANDOFF_CORNER_fast = fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C 0.88
corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(word 1,$(HANDOFF_CORNER_$(1))).lib \
  $(IO_LIB_DIR)/sg13g2_io_$(word 2,$(HANDOFF_CORNER_$(1))).lib \
  $(foreach m,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(m)_$(word 3,$(HANDOFF_CORNER_$(1))).lib)

# A layout-tool session on the routed layout, with its log beside the views
handoff_session = HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) \
  $(call run_layout_script,$(1),$(2)) NUM_CORES=$(HANDOFF_THREADS) LOG_DIR=$(abspath $(HANDOFF)/logs)

handoff: $(STAMPS)/gds.done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_WORK) $(HANDOFF)/logs
	cp $(RESULTS)/6_final.gds $(HANDOFF)/plcrx_chip.gds
	@echo "writing the netlist, abstract and extraction"
	HANDOFF_LIBS="$(call corner_libs,slow)" HANDOFF_TECH_LEF=$(KIT_LEF)/sg13g2_tech.lef \
	  $(call handoff_session,flow/handoff_views.tcl,handoff_views)
	@echo "resolving the constraints of each mode on the netlist"
	$(foreach mode,$(HANDOFF_MODES),HANDOFF_MODE=$(mode) HANDOFF_MODE_SDC=$(abspath constraints/plcrx_$(mode).sdc) \
	  HANDOFF_LIBS="$(call corner_libs,slow)" $(call handoff_session,flow/handoff_sdc.tcl,handoff_sdc_$(mode)) &&) true
	@echo "writing the timing view and parasitics of each corner"
	grep -v '^set_driving_cell' $(HANDOFF)/plcrx_func.sdc > $(HANDOFF_WORK)/plcrx_func_views.sdc
	$(foreach corner,slow typ fast,HANDOFF_CORNER=$(corner) HANDOFF_LIBS="$(call corner_libs,$(corner))" \
	  HANDOFF_RC_SCALE=$(word 4,$(HANDOFF_CORNER_$(corner))) HANDOFF_SDC=$(abspath $(HANDOFF_WORK)/plcrx_func_views.sdc) \
	  $(call handoff_session,flow/handoff.tcl,handoff_$(corner)) &&) true
	rm -f $(HANDOFF_WORK)/nominal.spef
	$(CHECK_MAKE) handoff-read

# Read the views back as a user of the chip would: the abstract and timing views in the
# layout tool, the timing views, netlist, parasitics and func constraints in the timer at
# each corner. Any one view can be swapped for another file (READ_LEF and so on).
READ_DIR ?= $(HANDOFF)/read
READ_LEF ?= $(HANDOFF)/plcrx_chip.lef
READ_NETLIST ?= $(HANDOFF)/plcrx_chip.v
READ_SDC_DIR ?= $(HANDOFF)
READ_VIEW_DIR ?= $(HANDOFF)
define read_timer
	@echo "timer: $(1) corner"
	READ_VIEW=$(abspath $(READ_VIEW_DIR)/plcrx_chip_$(1).lib) READ_LIBS="$(call corner_libs,$(1))" \
	  READ_NETLIST=$(abspath $(READ_NETLIST)) READ_SPEF=$(abspath $(READ_VIEW_DIR)/plcrx_chip_$(1).spef) \
	  READ_SDC=$(abspath $(READ_SDC_DIR)/plcrx_func.sdc) READ_OUT=$(abspath $(READ_DIR))/timer_$(1) \
	  sta -no_init -no_splash -exit scripts/read_views.tcl > $(READ_DIR)/timer_$(1).log 2>&1 || true
endef
handoff-read:
	rm -rf $(READ_DIR)
	mkdir -p $(READ_DIR)
	@echo "layout tool: abstract and timing views"
	READ_TECH_LEF=$(KIT_LEF)/sg13g2_tech.lef READ_LEF=$(abspath $(READ_LEF)) READ_OUT=$(abspath $(READ_DIR))/layout \
	  READ_VIEWS="$(foreach corner,slow typ fast,$(corner) $(abspath $(READ_VIEW_DIR)/plcrx_chip_$(corner).lib))" \
	  $(call run_layout_script,scripts/read_abstract.tcl,layout) NUM_CORES=$(HANDOFF_THREADS) \
	  LOG_DIR=$(abspath $(READ_DIR)) > $(READ_DIR)/layout_session.out 2>&1 || true
	$(call read_timer,slow)
	$(call read_timer,typ)
	$(call read_timer,fast)
	python3 scripts/check_views.py $(READ_DIR) layout timer_slow timer_typ timer_fast \
	  --sdc $(foreach mode,$(HANDOFF_MODES),$(READ_SDC_DIR)/plcrx_$(mode).sdc) --netlist $(READ_NETLIST)

# The read-back must fail on an abstract that lacks the spi_miso pin
handoff-case: CHECKS_FAIL_DIR = $(HANDOFF)/cases
handoff-case:
	mkdir -p $(HANDOFF)/cases
	sed -f tests/cases/handoff_lef_no_miso.sed $(HANDOFF)/plcrx_chip.lef > $(HANDOFF)/cases/plcrx_chip.lef
	! cmp -s $(HANDOFF)/plcrx_chip.lef $(HANDOFF)/cases/plcrx_chip.lef
	$(call expect_failure,handoff-read READ_LEF=$(HANDOFF)/cases/plcrx_chip.lef \
	  READ_DIR=$(HANDOFF)/cases/read,handoff_lef_no_miso,spi_miso is missing from the abstract)

# Pinout: the pad table of the routed layout into the integration notes, checked against the
# interface specification. Each part's table stands between markers of its own.
PINOUT_DIR ?= $(BUILD)/pinout
PINOUT_DEF ?= $(RESULTS)/6_final.def
PINOUT_DOC ?= doc/integration.rst
PINOUT_LAYOUT ?= $(BUILD)
PINOUT_TABLE = $(if $(filter plcrx,$(PART)),pinout table,$(PART) pinout table)
PINOUT_COMMAND = make pinout$(if $(filter plcrx,$(PART)),, PART=$(PART))
pinout:
	mkdir -p $(PINOUT_DIR)
	rm -f $(PINOUT_DIR)/pads.tsv
	LEF_FILES="$(LAYOUT_LEFS)" DEF_FILE=$(PINOUT_DEF) PADS_FILE=$(PINOUT_DIR)/pads.tsv \
	  $(OPENROAD_CHECK) scripts/pinout.tcl > $(PINOUT_DIR)/pinout.log 2>&1 || { tail -20 $(PINOUT_DIR)/pinout.log; exit 1; }
	python3 scripts/pinout.py $(PINOUT_DIR)/pads.tsv doc/interface.rst $(PINOUT_DOC) --layout "$(PINOUT_LAYOUT)" \
	  --table "$(PINOUT_TABLE)" --command "$(PINOUT_COMMAND)"

# Check the pinout of the routed layout against the interface specification, writing the table
# into a copy of the integration notes
pinout-check:
	mkdir -p $(PINOUT_DIR)
	cp $(PINOUT_DOC) $(PINOUT_DIR)/integration.rst
	$(CHECK_MAKE) pinout PINOUT_DOC=$(PINOUT_DIR)/integration.rst

# The pinout must fail on a copy of the layout whose spi_sck pad stands on the north edge
pinout-case: CHECKS_FAIL_DIR = $(PINOUT_DIR)/cases
pinout-case:
	mkdir -p $(PINOUT_DIR)/cases
	sed -f tests/cases/pinout_moved_pad.sed $(PINOUT_DEF) > $(PINOUT_DIR)/cases/moved_pad.def
	! cmp -s $(PINOUT_DEF) $(PINOUT_DIR)/cases/moved_pad.def
	cp $(PINOUT_DOC) $(PINOUT_DIR)/cases/integration.rst
	$(call expect_failure,pinout PINOUT_DEF=$(PINOUT_DIR)/cases/moved_pad.def PINOUT_DIR=$(PINOUT_DIR)/cases \
	  PINOUT_DOC=$(PINOUT_DIR)/cases/integration.rst,pinout_moved_pad,spi_sck is on the north edge)
