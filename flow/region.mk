# Region layout stages, each restarting from the database of the one before

REGION_DIR := $(BUILD)/region
REGION_NETLIST ?= $(BUILD)/synth/region/synth.v
REGION_SDC ?= constraints/region_func.sdc
REGION_LEF := $(REGION_DIR)/region.lef
SIGNOFF ?= signoff

REGION_ENV = PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) \
	REGION_NETLIST=$(REGION_NETLIST) REGION_SDC=$(REGION_SDC) REGION_RESULTS=$(REGION_DIR)

$(eval $(call content_stamp,region_settings,flow/region/settings.tcl flow/common/pins.tcl flow/common/scan.tcl))
$(eval $(call content_stamp,region_floorplan,flow/region/floorplan.tcl))
$(eval $(call content_stamp,region_pdn,flow/region/pdn.tcl))
$(eval $(call content_stamp,region_abstract,flow/region/abstract.tcl))
$(eval $(call content_stamp,region_place,flow/region/place.tcl flow/region/clock_plan.tcl flow/region/route_settings.tcl flow/region/check.tcl flow/region/spares.tcl flow/top/tap_nets.tcl $(REGION_SDC) $(wildcard constraints/region_budgets.tcl)))
$(eval $(call content_stamp,region_picture,flow/region/picture.tcl))

# $(call region_run,TOOL,SCRIPT,LOG)
define region_run
	@mkdir -p $(REGION_DIR)/logs
	$(REGION_ENV) $(1) -exit flow/region/$(2).tcl > $(REGION_DIR)/logs/$(3).log 2>&1 \
		|| { tail -n 20 $(REGION_DIR)/logs/$(3).log; exit 1; }
endef

$(REGION_DIR)/1_floorplan.odb $(REGION_DIR)/1_floorplan.def &: $(REGION_NETLIST) \
		$(BUILD)/stamps/region_settings.sum $(BUILD)/stamps/region_floorplan.sum
	$(call region_run,$(PNR),floorplan,1_floorplan)

$(REGION_DIR)/2_pdn.odb $(REGION_DIR)/2_pdn.def &: $(REGION_DIR)/1_floorplan.odb $(BUILD)/stamps/region_pdn.sum
	$(call region_run,$(PNR),pdn,2_pdn)

# The first abstract comes from the power grid, so that the top can start before placement.
# Placement writes it again, and replaces the file only if it changed, so that the top is not
# rebuilt for nothing.
$(REGION_LEF): $(REGION_DIR)/2_pdn.odb $(BUILD)/stamps/region_abstract.sum
	$(call region_run,REGION_STAGE_DB=$(REGION_DIR)/2_pdn.odb REGION_ABSTRACT=$@ $(PNR),abstract,abstract_pdn)

# The checks run as a stage of their own on the saved database, so that they can be run on
# any database (check-place-region). A failed check removes the stage's outputs.
$(REGION_DIR)/3_place.odb $(REGION_DIR)/3_place.def $(REGION_DIR)/3_place.v &: $(REGION_DIR)/2_pdn.odb \
		$(BUILD)/stamps/region_place.sum | $(REGION_LEF)
	$(call region_run,$(PNR),place,3_place)
	$(call region_run,REGION_STAGE_DB=$(REGION_DIR)/3_place.odb $(PNR),check,3_place_check)
	$(call region_run,REGION_STAGE_DB=$(REGION_DIR)/3_place.odb REGION_ABSTRACT=$(REGION_LEF).new $(PNR),abstract,abstract_place)
	@if cmp -s $(REGION_LEF).new $(REGION_LEF); then rm $(REGION_LEF).new; else mv $(REGION_LEF).new $(REGION_LEF); fi

$(REGION_DIR)/place.png: $(REGION_DIR)/3_place.def $(BUILD)/stamps/region_picture.sum
	@rm -f $@
	$(call region_run,$(OPENROAD),picture,picture)
	@test -s $@ || { echo "$@ was not written"; exit 1; }

.PHONY: floorplan-region abstract-region place-region early-region check-place-region region-script
floorplan-region: $(REGION_DIR)/2_pdn.odb
abstract-region: $(REGION_LEF)
place-region: $(REGION_DIR)/3_place.odb $(REGION_DIR)/place.png

early-region: $(REGION_DIR)/3_place.def
	$(SIGNOFF) run signoff/region.toml --early $< --out $(REGION_DIR)/so_early

# checks of a placed database, by default the region's own
REGION_CHECK_DB ?= $(REGION_DIR)/3_place.odb
check-place-region: $(REGION_CHECK_DB)
	$(call region_run,REGION_STAGE_DB=$(REGION_CHECK_DB) $(PNR),check,3_place_check)
	@tail -n 1 $(REGION_DIR)/logs/3_place_check.log

# any script in the layout tool with the region's settings, for tests and inspection
region-script:
	@test -n "$(REGION_SCRIPT)" || { echo "region-script: set REGION_SCRIPT"; exit 1; }
	@mkdir -p $(REGION_DIR)/logs
	$(REGION_ENV) $(PNR) -exit $(REGION_SCRIPT) > $(REGION_DIR)/logs/$(notdir $(basename $(REGION_SCRIPT))).log 2>&1 \
		|| { tail -n 20 $(REGION_DIR)/logs/$(notdir $(basename $(REGION_SCRIPT))).log; exit 1; }

# after placement

$(eval $(call content_stamp,region_route_settings,flow/region/settings.tcl flow/region/route_settings.tcl))
$(eval $(call content_stamp,region_cts,flow/region/cts.tcl flow/region/clock_plan.tcl flow/region/spares.tcl flow/top/tap_nets.tcl))
$(eval $(call content_stamp,region_route,flow/region/route.tcl flow/region/spares.tcl flow/top/tap_nets.tcl))
$(eval $(call content_stamp,region_eco,flow/region/eco.tcl flow/region/clock_plan.tcl flow/region/spares.tcl flow/top/tap_nets.tcl))
$(eval $(call content_stamp,region_views,flow/region/views.tcl))
$(eval $(call content_stamp,region_gds,flow/region/gds.py))
$(eval $(call content_stamp,region_final_picture,flow/region/final_picture.tcl))
$(eval $(call content_stamp,region_clock_picture,flow/region/clock_picture.tcl))

$(REGION_DIR)/4_cts.odb $(REGION_DIR)/4_cts.def &: $(REGION_DIR)/3_place.odb \
		$(BUILD)/stamps/region_route_settings.sum $(BUILD)/stamps/region_cts.sum
	$(call region_run,$(PNR),cts,4_cts)

$(REGION_DIR)/5_route.odb $(REGION_DIR)/5_route.def &: $(REGION_DIR)/4_cts.odb \
		$(BUILD)/stamps/region_route_settings.sum $(BUILD)/stamps/region_route.sum
	$(call region_run,$(PNR),route,5_route)

# The ECO stage copies the routed design through when it has no violations. A copy keeps the
# routed files' times, so the results are touched, or the stage would run again at every make.
$(REGION_DIR)/final.odb $(REGION_DIR)/final.def $(REGION_DIR)/final.v &: $(REGION_DIR)/5_route.odb \
		$(BUILD)/stamps/region_route_settings.sum $(BUILD)/stamps/region_eco.sum
	$(call region_run,$(PNR),eco,6_eco)
	@touch $(REGION_DIR)/final.odb $(REGION_DIR)/final.def $(REGION_DIR)/final.v

$(REGION_DIR)/final.png: $(REGION_DIR)/final.def $(BUILD)/stamps/region_final_picture.sum
	@rm -f $@
	$(call region_run,$(OPENROAD),final_picture,final_picture)
	@test -s $@ || { echo "$@ was not written"; exit 1; }

$(REGION_DIR)/clock_tree.png: $(REGION_DIR)/final.def $(BUILD)/stamps/region_clock_picture.sum
	@rm -f $@
	$(call region_run,$(OPENROAD),clock_picture,clock_picture)
	@test -s $@ || { echo "$@ was not written"; exit 1; }

# timing views and parasitics, one session a corner
REGION_CORNERS := slow typical fast
REGION_VIEWS := $(foreach corner,$(REGION_CORNERS),$(REGION_DIR)/region_$(corner).lib)
$(REGION_DIR)/region_%.lib: $(REGION_DIR)/final.odb $(BUILD)/stamps/region_views.sum
	$(call region_run,REGION_VIEW=$* PORT_DRIVERS=none $(PNR),views,7_view_$*)

# The final abstract replaces region.lef only if it changed, as after placement.
$(REGION_DIR)/7_abstract.done: $(REGION_DIR)/final.odb $(BUILD)/stamps/region_views.sum
	$(call region_run,REGION_VIEW=abstract $(PNR),views,7_abstract)
	@if cmp -s $(REGION_LEF).new $(REGION_LEF); then rm $(REGION_LEF).new; else mv $(REGION_LEF).new $(REGION_LEF); fi
	@touch $@

$(REGION_DIR)/final.gds: $(REGION_DIR)/final.def $(SC_GDS) $(BUILD)/stamps/region_gds.sum
	@rm -f $@
	@mkdir -p $(REGION_DIR)/logs
	$(PYTHON) flow/region/gds.py --def $< --tech $(PLATFORM_DIR)/sky130hd.lyt \
		--lef $(TECH_LEF) --lef $(SC_LEF) --cells $(SC_GDS) \
		--out $@ > $(REGION_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(REGION_DIR)/logs/gds.log; exit 1; }
	@tail -n 1 $(REGION_DIR)/logs/gds.log

.PHONY: route-region views-region gds-region region
route-region: $(REGION_DIR)/final.def $(REGION_DIR)/final.png
views-region: $(REGION_VIEWS) $(REGION_DIR)/7_abstract.done
gds-region: $(REGION_DIR)/final.gds
region: route-region views-region gds-region

# The clock tree stage stops when a driver cannot be trimmed to the leaf target. On a copy of
# the placed region with the target 0.35 ns earlier than the flow's, it must stop with that
# message and write no database.
CLOCK_TEST_DIR := $(REGION_DIR)/clock_test
.PHONY: check-region-clock-tests
check-region-clock-tests: $(REGION_DIR)/3_place.odb
	@rm -rf $(CLOCK_TEST_DIR) && mkdir -p $(CLOCK_TEST_DIR)
	@cp $(REGION_DIR)/3_place.odb $(CLOCK_TEST_DIR)/
	@if CLOCK_LEAF_TARGET=1.60 $(subst REGION_RESULTS=$(REGION_DIR),REGION_RESULTS=$(CLOCK_TEST_DIR),$(REGION_ENV)) \
	    $(PNR) -exit flow/region/cts.tcl > $(CLOCK_TEST_DIR)/cts.log 2>&1; then \
	  echo "FAIL the clock tree stage passed with the leaf target at 1.60 ns"; exit 1; fi
	@grep -m1 'drivers off their targets' $(CLOCK_TEST_DIR)/cts.log | cut -c1-160 \
	  || { tail -n 5 $(CLOCK_TEST_DIR)/cts.log; echo "FAIL the stage stopped for another reason"; exit 1; }
	@test ! -e $(CLOCK_TEST_DIR)/4_cts.odb || { echo "FAIL the stage wrote a database"; exit 1; }
	@echo "PASS the clock tree stage stops on a leaf target that its drivers cannot reach"
