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
$(eval $(call content_stamp,region_place,flow/region/place.tcl $(REGION_SDC) $(wildcard constraints/region_budgets.tcl)))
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

$(REGION_DIR)/3_place.odb $(REGION_DIR)/3_place.def &: $(REGION_DIR)/2_pdn.odb \
		$(BUILD)/stamps/region_place.sum | $(REGION_LEF)
	$(call region_run,$(PNR),place,3_place)
	$(call region_run,REGION_STAGE_DB=$(REGION_DIR)/3_place.odb REGION_ABSTRACT=$(REGION_LEF).new $(PNR),abstract,abstract_place)
	@if cmp -s $(REGION_LEF).new $(REGION_LEF); then rm $(REGION_LEF).new; else mv $(REGION_LEF).new $(REGION_LEF); fi

$(REGION_DIR)/place.png: $(REGION_DIR)/3_place.def $(BUILD)/stamps/region_picture.sum
	@rm -f $@
	$(call region_run,$(OPENROAD),picture,picture)
	@test -s $@ || { echo "$@ was not written"; exit 1; }

.PHONY: floorplan-region abstract-region place-region early-region
floorplan-region: $(REGION_DIR)/2_pdn.odb
abstract-region: $(REGION_LEF)
place-region: $(REGION_DIR)/3_place.odb $(REGION_DIR)/place.png

early-region: $(REGION_DIR)/3_place.def
	$(SIGNOFF) run signoff/region.toml --early $< --out $(REGION_DIR)/so_early
