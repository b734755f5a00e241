# The project's own checks: floorplan and scan targets of both levels, and the four-state reset check

CHECKS_DIR := $(BUILD)/checks
CHECK_FLOORPLAN := $(PYTHON) scripts/check_floorplan.py

# layouts and stages checked; a floorplan DEF needs the stage floorplan
CHECK_REGION_DEF ?= $(BUILD)/region/3_place.def
CHECK_REGION_STAGE ?= place
CHECK_REGION_LEF ?= $(BUILD)/region/region.lef
CHECK_TOP_DEF ?= $(BUILD)/weymouth/place.def
CHECK_TOP_STAGE ?= place

# $(call check_floorplan,LEVEL,REPORT,ARGUMENTS)
define check_floorplan
	@mkdir -p $(CHECKS_DIR)
	@$(CHECK_FLOORPLAN) $(1) $(3) > $(CHECKS_DIR)/$(2) 2>&1 \
	  && tail -n 1 $(CHECKS_DIR)/$(2) \
	  || { grep -v '^PASS' $(CHECKS_DIR)/$(2); exit 1; }
endef

.PHONY: check-floorplan-region check-floorplan-top check-tests

check-floorplan-region: $(CHECK_REGION_DEF) $(CHECK_REGION_LEF)
	$(call check_floorplan,region,floorplan_region.txt,--stage $(CHECK_REGION_STAGE) --def $(CHECK_REGION_DEF) \
	  --lef $(TECH_LEF) $(SC_LEF) --flow flow/region --abstract $(CHECK_REGION_LEF))

check-floorplan-top: $(CHECK_TOP_DEF) $(SRAM_LEF) $(CHECK_REGION_LEF)
	$(call check_floorplan,top,floorplan_top.txt,--stage $(CHECK_TOP_STAGE) --def $(CHECK_TOP_DEF) \
	  --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(CHECK_REGION_LEF) --flow flow/top)

check-tests:
	PYTHON=$(PYTHON) TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) CHECK_TESTS_DIR=$(CHECKS_DIR)/tests MAKE="$(MAKE)" \
	  tests/run_check_tests.sh

include tb/reset_x.mk
