# Top layout stages: floorplan with pins, taps and power grid, then placement

TOP_DIR := $(BUILD)/weymouth
TOP_NETLIST ?= $(SYNTH_DIR)/weymouth/synth.v
TOP_SDC ?= constraints/weymouth_func.sdc
TOP_REGION_LEF ?= $(REGION_LEF)
TOP_REGION_LIBS ?= $(wildcard $(REGION_DIR)/region_slow.lib)
TOP_PLACE_DENSITY ?= 0.60

TOP_ENV = NUM_CORES=$(THREADS) DESIGN_NAME=weymouth \
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS="$(SRAM_LEF) $(TOP_REGION_LEF)" \
	LIB_FILES="$(SLOW_LIB) $(SRAM_LIB) $(TOP_REGION_LIBS)" \
	NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) \
	MAKE_TRACKS=$(PLATFORM_DIR)/make_tracks.tcl SET_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	PLACE_DENSITY=$(TOP_PLACE_DENSITY) RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_DIR)/reports

$(eval $(call content_stamp,top_floorplan,flow/top/libraries.tcl flow/top/floorplan.tcl \
	flow/top/pdn.tcl flow/top/check_floorplan.tcl))
$(eval $(call content_stamp,top_place,flow/top/libraries.tcl flow/top/place.tcl $(TOP_SDC)))
$(eval $(call content_stamp,top_image,flow/top/image.tcl))

# $(call top_run,TOOL,SCRIPT,LOG)
define top_run
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	$(TOP_ENV) $(1) -exit flow/top/$(2).tcl > $(TOP_DIR)/logs/$(3).log 2>&1 \
		|| { tail -n 20 $(TOP_DIR)/logs/$(3).log; exit 1; }
endef

$(TOP_DIR)/floorplan.odb $(TOP_DIR)/floorplan.def &: $(TOP_NETLIST) $(TOP_REGION_LEF) \
		$(SRAM_LEF) $(SRAM_LIB) $(TOP_REGION_LIBS) $(BUILD)/stamps/top_floorplan.sum
	@rm -f $(TOP_DIR)/floorplan.odb $(TOP_DIR)/floorplan.def
	$(call top_run,$(PNR),floorplan,floorplan)

$(TOP_DIR)/place.odb $(TOP_DIR)/place.def &: $(TOP_DIR)/floorplan.odb $(SRAM_LIB) \
		$(TOP_REGION_LIBS) $(BUILD)/stamps/top_place.sum
	@rm -f $(TOP_DIR)/place.odb $(TOP_DIR)/place.def
	$(call top_run,$(PNR),place,place)

$(TOP_DIR)/place.png: $(TOP_DIR)/place.def $(BUILD)/stamps/top_image.sum
	@rm -f $@
	$(call top_run,IMAGE_DEF=$< IMAGE_FILE=$@ $(OPENROAD),image,image)
	@test -s $@ || { echo "$@ was not written"; exit 1; }

.PHONY: floorplan-top place-top
floorplan-top: $(TOP_DIR)/floorplan.odb
place-top: $(TOP_DIR)/place.odb $(TOP_DIR)/place.png
