# Hand-off views of each level for chip integration: GDS, LEF, Liberty of each corner,
# netlist, parasitics of each corner and the constraints of each mode, gathered in
# $(HANDOFF_DIR)/LEVEL. The constraints are written out by the layout tool from the final
# database, with every figure that the project's SDC computes resolved.

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

$(eval $(call content_stamp,top_views,flow/top/views.tcl $(TOP_TIMING) $(TOP_SHIFT_SDC)))

# top timing views, one session a corner, and the abstract
$(TOP_DIR)/weymouth_%.lib: $(TOP_DIR)/final.odb $(BUILD)/stamps/top_views.sum
	@rm -f $@
	$(call top_run,TOP_VIEW=$* PORT_DRIVERS=none $(PNR),views,view_$*)
	@test -s $@ || { echo "$@ was not written"; exit 1; }

$(TOP_DIR)/weymouth.lef: $(TOP_DIR)/final.odb $(BUILD)/stamps/top_views.sum
	@rm -f $@
	$(call top_run,TOP_VIEW=abstract $(PNR),views,view_abstract)
	@test -s $@ || { echo "$@ was not written"; exit 1; }

# constraints of each mode, written from the final database of each level
# In the functional mode the scan controls are held at 0, as sign-off holds them.
handoff_mode_vars = $(if $(filter func,$(1)),SCAN_CONTROLS=held)
$(HANDOFF_DIR)/weymouth/weymouth_%.sdc: $(TOP_DIR)/final.odb $(BUILD)/stamps/top_views.sum
	@mkdir -p $(@D)
	@rm -f $@
	$(call top_run,$(call handoff_mode_vars,$*) TOP_VIEW=sdc VIEW_SDC=constraints/weymouth_$*.sdc VIEW_SDC_OUT=$@ $(PNR),views,view_sdc_$*)
	@test -s $@ || { echo "$@ was not written"; exit 1; }

$(eval $(call content_stamp,region_handoff_sdc,flow/region/handoff_sdc.tcl constraints/region_budgets.tcl \
	constraints/region_func.sdc constraints/region_shift.sdc))

$(HANDOFF_DIR)/region/region_%.sdc: $(REGION_DIR)/final.odb $(BUILD)/stamps/region_handoff_sdc.sum
	@mkdir -p $(@D)
	@rm -f $@
	$(call region_run,$(call handoff_mode_vars,$*) VIEW_SDC=constraints/region_$*.sdc VIEW_SDC_OUT=$@ $(PNR),handoff_sdc,handoff_sdc_$*)
	@test -s $@ || { echo "$@ was not written"; exit 1; }

# $(call handoff_copy,SOURCE,TARGET)
define handoff_copy
$(2): $(1)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

HANDOFF_REGION := $(HANDOFF_DIR)/region
$(eval $(call handoff_copy,$(REGION_DIR)/final.gds,$(HANDOFF_REGION)/region.gds))
$(eval $(call handoff_copy,$(REGION_LEF),$(HANDOFF_REGION)/region.lef))
$(eval $(call handoff_copy,$(REGION_DIR)/final.v,$(HANDOFF_REGION)/region.v))
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_copy,$(REGION_DIR)/region_$(corner).lib,$(HANDOFF_REGION)/region_$(corner).lib))\
  $(eval $(call handoff_copy,$(REGION_DIR)/region_$(corner).spef,$(HANDOFF_REGION)/region_$(corner).spef)))

HANDOFF_TOP := $(HANDOFF_DIR)/weymouth
$(eval $(call handoff_copy,$(TOP_DIR)/final.gds,$(HANDOFF_TOP)/weymouth.gds))
$(eval $(call handoff_copy,$(TOP_DIR)/weymouth.lef,$(HANDOFF_TOP)/weymouth.lef))
$(eval $(call handoff_copy,$(TOP_DIR)/final.v,$(HANDOFF_TOP)/weymouth.v))
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_copy,$(TOP_DIR)/weymouth_$(corner).lib,$(HANDOFF_TOP)/weymouth_$(corner).lib))\
  $(eval $(call handoff_copy,$(TOP_DIR)/final_$(corner).spef,$(HANDOFF_TOP)/weymouth_$(corner).spef)))

HANDOFF_REGION_FILES := $(addprefix $(HANDOFF_REGION)/,region.gds region.lef region.v \
	$(foreach corner,$(HANDOFF_CORNERS),region_$(corner).lib region_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),region_$(mode).sdc))
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/,weymouth.gds weymouth.lef weymouth.v \
	$(foreach corner,$(HANDOFF_CORNERS),weymouth_$(corner).lib weymouth_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),weymouth_$(mode).sdc))

.PHONY: handoff handoff-region handoff-top
handoff-region: $(HANDOFF_REGION_FILES)
handoff-top: $(HANDOFF_TOP_FILES)
handoff: handoff-region handoff-top
	@cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_REGION_FILES) $(HANDOFF_TOP_FILES)) > MANIFEST.sha256
	@echo "hand-off views: $$(wc -l < $(HANDOFF_DIR)/MANIFEST.sha256) files in $(HANDOFF_DIR), listed in MANIFEST.sha256"
