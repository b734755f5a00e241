# The project's own checks: floorplan and scan targets of both levels, the four-state reset check
# and the mutants of both CTRL masks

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

# mutants of both CTRL masks
# Eight jobs whatever THREADS is, as CI gives. Verilator, the compiler and the bench runs of all
# mutants share them through make's jobserver. The check took about 4 minutes at eight jobs and
# 8 at four.
MASK_MUTANTS_JOBS ?= 8
MASK_MUTANTS_DIR := $(CHECKS_DIR)/mask_mutants

.PHONY: check-mask-mutants
check-mask-mutants:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/mask_mutants.py --design design.json --work $(MASK_MUTANTS_DIR) \
	  --report $(CHECKS_DIR)/mask_mutants.txt --verilator $(VERILATOR) --jobs $(MASK_MUTANTS_JOBS)

# mutants of the region's changed lines, on the region bench's own files, seeds and starts
REGION_MUTANTS_JOBS ?= 4
REGION_MUTANTS_DIR := $(CHECKS_DIR)/region_mutants

.PHONY: check-region-mutants
check-region-mutants:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/region_mutants.py --design design.json --work $(REGION_MUTANTS_DIR) \
	  --report $(CHECKS_DIR)/region_mutants.txt --verilator $(VERILATOR) --jobs $(REGION_MUTANTS_JOBS) \
	  --region-rtl "$(REGION_RTL)" --region-bench "tb/models/sky130_fd_sc_hd__sdlclkp_1.v $(REGION_BENCH_SOURCES)" \
	  --seeds "$(REGION_BENCH_SEEDS)" --starts "$(REGION_STARTS)"

# The top's IR feed: sign-off's [power] sources at both ends of every met5 strap, written
# from the final layout. check-strap-ends fails when the committed list no longer matches it.
STRAP_ENDS := $(PYTHON) scripts/strap_ends.py
STRAP_ENDS_DEF ?= $(BUILD)/weymouth/final.def
STRAP_ENDS_LIST := signoff/weymouth_feed.toml

.PHONY: strap-ends check-strap-ends check-strap-ends-tests ir-feed-study

strap-ends: $(STRAP_ENDS_DEF)
	@$(STRAP_ENDS) --def $(STRAP_ENDS_DEF) --out $(STRAP_ENDS_LIST)

check-strap-ends: $(STRAP_ENDS_DEF)
	@$(STRAP_ENDS) --def $(STRAP_ENDS_DEF) --check $(STRAP_ENDS_LIST)

check-strap-ends-tests:
	@PYTHON=$(PYTHON) STRAP_TESTS_DIR=$(CHECKS_DIR)/strap_ends_tests tests/run_strap_ends_tests.sh

# A study outside sign-off: the same IR run with one end of each strap fed (IR_STUDY_ENDS is
# west or east). Its configuration is sign-off's with the source list swapped.
IR_STUDY_ENDS ?= west
IR_STUDY_DIR := $(BUILD)/ir_study
ir-feed-study: $(STRAP_ENDS_DEF)
	@mkdir -p $(IR_STUDY_DIR)
	@$(STRAP_ENDS) --def $(STRAP_ENDS_DEF) --ends $(IR_STUDY_ENDS) --out $(IR_STUDY_DIR)/feed_$(IR_STUDY_ENDS).toml
	@sed 's|"$(STRAP_ENDS_LIST)"|"$(IR_STUDY_DIR)/feed_$(IR_STUDY_ENDS).toml"|' signoff/weymouth.toml \
	  > $(IR_STUDY_DIR)/weymouth_$(IR_STUDY_ENDS).toml
	@grep -qF '"$(IR_STUDY_DIR)/feed_$(IR_STUDY_ENDS).toml"' $(IR_STUDY_DIR)/weymouth_$(IR_STUDY_ENDS).toml \
	  || { echo "ir-feed-study: signoff/weymouth.toml does not include $(STRAP_ENDS_LIST)"; exit 1; }
	$(SIGNOFF) run $(IR_STUDY_DIR)/weymouth_$(IR_STUDY_ENDS).toml --only ir -j $(THREADS) \
	  --out $(BUILD)/so_ir_$(IR_STUDY_ENDS)
