# Top layout stages: floorplan with pins, taps and power grid, placement with scan, clock tree,
# global and detailed routing, GDS

TOP_DIR := $(BUILD)/weymouth
TOP_NETLIST ?= $(SYNTH_DIR)/weymouth/synth.v
TOP_SDC ?= constraints/weymouth_func.sdc
TOP_SHIFT_SDC ?= constraints/weymouth_shift.sdc
TOP_SCAN_SDC ?= constraints/weymouth_scan.sdc
TOP_REGION_LEF ?= $(REGION_LEF)
TOP_REGION_LIBS ?= $(REGION_DIR)/region_slow.lib
TOP_REGION_VIEWS ?= $(addprefix $(REGION_DIR)/region_,slow.lib typical.lib fast.lib)
TOP_REGION_GDS ?= $(REGION_DIR)/final.gds
TOP_PLACE_DENSITY ?= 0.30
TOP_ROUTE_THREADS ?= $(THREADS)
TOP_CORNERS := slow typical fast

# The layout holds scan_en and test_mode in the functional mode, as sign-off does, and times
# them free in a scan mode of its own after the clock tree.
TOP_ENV = NUM_CORES=$(THREADS) DESIGN_NAME=weymouth DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS="$(SRAM_LEF) $(TOP_REGION_LEF)" \
	LIB_FILES="$(SLOW_LIB) $(SRAM_LIB) $(TOP_REGION_LIBS)" \
	SC_LIB_DIR=$(SC_LIB_DIR) SRAM_LIB=$(SRAM_LIB) REGION_VIEWS="$(TOP_REGION_VIEWS)" \
	RCX_RULES_DIR=$(PDK_ROOT)/sky130A/libs.tech/openlane \
	NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) \
	SCAN_SDC_FILE=$(TOP_SCAN_SDC) SCAN_CONTROLS=held \
	MAKE_TRACKS=$(PLATFORM_DIR)/make_tracks.tcl SET_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	PLACE_DENSITY=$(TOP_PLACE_DENSITY) RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_DIR)/reports

TOP_SETTINGS := flow/top/libraries.tcl flow/top/settings.tcl flow/common/scan.tcl flow/common/scan_domains.tcl $(PNR_HOOK_FILES)
TOP_TIMING := $(TOP_SETTINGS) flow/top/corners.tcl $(TOP_SDC)
$(eval $(call content_stamp,top_floorplan,flow/top/libraries.tcl flow/top/floorplan.tcl \
	flow/top/pdn.tcl flow/top/check_floorplan.tcl))
$(eval $(call content_stamp,top_place,flow/top/place.tcl flow/top/far_stage.tcl flow/top/clock_trunk.tcl flow/top/repeaters.tcl \
	flow/top/bus_plan.csv flow/top/test_tree.tcl flow/top/spare_plan.tcl flow/top/tap_nets.tcl flow/common/spares.tcl $(TOP_SETTINGS) $(TOP_SDC)))
$(eval $(call content_stamp,top_cts,flow/top/cts.tcl flow/top/clock_procs.tcl flow/top/scan_mode.tcl flow/top/scan_reach.tcl scripts/clock_limits.tcl \
	$(TOP_TIMING) $(TOP_SHIFT_SDC) $(TOP_SCAN_SDC)))
$(eval $(call content_stamp,top_groute,flow/top/groute.tcl $(TOP_TIMING)))
$(eval $(call content_stamp,top_droute,flow/top/droute.tcl $(TOP_TIMING)))
$(eval $(call content_stamp,top_eco,flow/top/eco.tcl flow/top/tap_nets.tcl $(TOP_TIMING)))
$(eval $(call content_stamp,top_clock_report,flow/top/clock_report.tcl flow/top/clock_procs.tcl $(TOP_TIMING)))
$(eval $(call content_stamp,top_gds,flow/top/gds.py))
$(eval $(call content_stamp,top_image,flow/top/image.tcl))

# $(call top_run,TOOL,SCRIPT,LOG)
define top_run
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	$(TOP_ENV) $(1) -exit flow/top/$(2).tcl > $(TOP_DIR)/logs/$(3).log 2>&1 \
		|| { tail -n 20 $(TOP_DIR)/logs/$(3).log; exit 1; }
endef

# The regions' final abstract, with antenna figures, replaces the early one in 7_abstract.
$(TOP_DIR)/floorplan.odb $(TOP_DIR)/floorplan.def &: $(TOP_NETLIST) $(TOP_REGION_LEF) $(REGION_DIR)/7_abstract.done \
		$(SRAM_LEF) $(SRAM_LIB) $(TOP_REGION_LIBS) $(BUILD)/stamps/top_floorplan.sum
	@rm -f $(TOP_DIR)/floorplan.odb $(TOP_DIR)/floorplan.def
	$(call top_run,$(PNR),floorplan,floorplan)

$(TOP_DIR)/place.odb $(TOP_DIR)/place.def &: $(TOP_DIR)/floorplan.odb $(SRAM_LIB) \
		$(TOP_REGION_LIBS) $(BUILD)/stamps/top_place.sum
	@rm -f $(TOP_DIR)/place.odb $(TOP_DIR)/place.def
	$(call top_run,$(PNR),place,place)

$(TOP_DIR)/cts.odb $(TOP_DIR)/cts.def &: $(TOP_DIR)/place.odb $(SRAM_LIB) $(TOP_REGION_VIEWS) \
		$(BUILD)/stamps/top_cts.sum
	@rm -f $(TOP_DIR)/cts.odb $(TOP_DIR)/cts.def
	$(call top_run,$(PNR),cts,cts)
	$(call top_run,$(PNR),scan_mode,scan_mode)

# A route with overflow or violations fails its stage, and its database is kept under
# another name to be looked at.
$(TOP_DIR)/groute.odb $(TOP_DIR)/groute.def &: $(TOP_DIR)/cts.odb $(BUILD)/stamps/top_groute.sum
	@rm -f $(TOP_DIR)/groute.odb $(TOP_DIR)/groute.def
	$(call top_run,$(PNR),groute,groute)

$(TOP_DIR)/route.odb $(TOP_DIR)/route.def &: $(TOP_DIR)/groute.odb $(BUILD)/stamps/top_droute.sum
	@rm -f $(TOP_DIR)/route.odb $(TOP_DIR)/route.def
	$(call top_run,ROUTE_THREADS=$(TOP_ROUTE_THREADS) $(PNR),droute,droute)

# routed wires as sign-off extracts them
$(eval $(call content_stamp,top_extract,flow/top/extract.tcl $(TOP_TIMING)))
TOP_ROUTE_SPEFS := $(foreach corner,$(TOP_CORNERS),$(TOP_DIR)/route_$(corner).spef)
$(TOP_ROUTE_SPEFS) $(TOP_DIR)/route_antenna_pins.txt &: $(TOP_DIR)/route.def $(BUILD)/stamps/top_extract.sum
	@rm -f $(TOP_ROUTE_SPEFS) $(TOP_DIR)/route_antenna_pins.txt
	$(call top_run,EXTRACT_DEF=$< EXTRACT_PREFIX=$(TOP_DIR)/route $(OPENROAD),extract,extract_route)

# The ECO repairs the routed design with margins on those wires.
TOP_ROUTER_SPEFS := $(foreach corner,$(TOP_CORNERS),$(TOP_DIR)/final_router_$(corner).spef)
$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_ROUTER_SPEFS) &: $(TOP_DIR)/route.odb $(TOP_ROUTE_SPEFS) \
		$(TOP_DIR)/route_antenna_pins.txt \
		$(BUILD)/stamps/top_eco.sum
	@rm -f $(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v
	$(call top_run,ROUTE_THREADS=$(TOP_ROUTE_THREADS) $(PNR),eco,eco)

# The final wires as sign-off extracts them, for the views, the clock reports and the hand-off
TOP_FINAL_SPEFS := $(foreach corner,$(TOP_CORNERS),$(TOP_DIR)/final_$(corner).spef)
$(TOP_FINAL_SPEFS) &: $(TOP_DIR)/final.def $(BUILD)/stamps/top_extract.sum
	@rm -f $(TOP_FINAL_SPEFS)
	$(call top_run,EXTRACT_DEF=$< EXTRACT_PREFIX=$(TOP_DIR)/final EXTRACT_ANTENNA_STOP=1 $(OPENROAD),extract,extract_final)

# clock arrivals at each corner on those wires
$(TOP_DIR)/reports/clock_final_%.rpt: $(TOP_DIR)/final.odb $(TOP_DIR)/final_%.spef $(BUILD)/stamps/top_clock_report.sum
	@rm -f $@
	$(call top_run,CORNER=$* STAGE_NAME=final STAGE_DB=$< STAGE_SPEF=$(TOP_DIR)/final_$*.spef $(PNR),clock_report,clock_final_$*)

# the same on the router's own extraction, for comparison
$(TOP_DIR)/reports/clock_final_router_%.rpt: $(TOP_DIR)/final.odb $(TOP_DIR)/final_router_%.spef $(BUILD)/stamps/top_clock_report.sum
	@rm -f $@
	$(call top_run,CORNER=$* STAGE_NAME=final_router STAGE_DB=$< STAGE_SPEF=$(TOP_DIR)/final_router_$*.spef $(PNR),clock_report,clock_final_router_$*)

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(TOP_REGION_GDS) $(TOP_REGION_LEF) $(SRAM_LEF) \
		$(BUILD)/stamps/top_gds.sum
	@rm -f $@
	$(PYTHON) flow/top/gds.py --def $< --top weymouth --out $@ --lyt $(PLATFORM_DIR)/sky130hd.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(TOP_REGION_LEF)) \
	  --gds $(SC_GDS) \
	  --gds $(SRAM_DIR)/gds/$(SRAM).gds --region-gds $(TOP_REGION_GDS) \
	  > $(TOP_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(TOP_DIR)/logs/gds.log; exit 1; }

$(TOP_DIR)/%.png: $(TOP_DIR)/%.def $(BUILD)/stamps/top_image.sum
	@rm -f $@
	$(call top_run,IMAGE_DEF=$< IMAGE_FILE=$@ $(OPENROAD),image,image_$*)
	@test -s $@ || { echo "$@ was not written"; exit 1; }

.PHONY: floorplan-top place-top cts-top route-top gds-top clock-top top
floorplan-top: $(TOP_DIR)/floorplan.odb
place-top: $(TOP_DIR)/place.odb $(TOP_DIR)/place.png
cts-top: $(TOP_DIR)/cts.odb
route-top: $(TOP_DIR)/groute.odb $(TOP_DIR)/route.odb $(TOP_DIR)/final.odb
gds-top: $(TOP_DIR)/final.gds $(TOP_DIR)/final.png
clock-top: $(addprefix $(TOP_DIR)/reports/clock_final_,$(addsuffix .rpt,$(TOP_CORNERS)))
top: gds-top clock-top $(TOP_FINAL_SPEFS)

# any script in the layout tool with the top's settings, for tests and inspection
.PHONY: top-script
top-script:
	@test -n "$(TOP_SCRIPT)" || { echo "top-script: set TOP_SCRIPT"; exit 1; }
	@mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) $(PNR) -exit $(TOP_SCRIPT) > $(TOP_DIR)/logs/$(notdir $(basename $(TOP_SCRIPT))).log 2>&1 \
		|| { tail -n 20 $(TOP_DIR)/logs/$(notdir $(basename $(TOP_SCRIPT))).log; exit 1; }
