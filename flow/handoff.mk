# Hand-off views of each level for chip integration: GDS, LEF, Liberty of each corner,
# netlist, parasitics of each corner and the constraints of each mode, gathered in
# $(HANDOFF_DIR)/LEVEL. The constraints are written out by the layout tool from the final
# database, with every figure that the project's SDC computes resolved.

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# top timing views, one session a corner, and the abstract
$(eval $(call content_stamp,top_views,flow/top/views.tcl $(TOP_TIMING) $(TOP_SHIFT_SDC)))
top_view_run = $(TOP_ENV) $(1) -exit flow/top/views.tcl \
	> $(TOP_DIR)/logs/$(2).log 2>&1 || { tail -n 20 $(TOP_DIR)/logs/$(2).log; exit 1; }

$(TOP_DIR)/weymouth_%.lib: $(TOP_DIR)/final.odb $(TOP_DIR)/final_%.spef $(BUILD)/stamps/top_views.sum
	@rm -f $@
	$(call top_view_run,TOP_VIEW=$* PORT_DRIVERS=none $(PNR),view_$*)
	@test -s $@ || { echo "$@ was not written"; exit 1; }

$(TOP_DIR)/weymouth.lef: $(TOP_DIR)/final.odb $(BUILD)/stamps/top_views.sum
	@rm -f $@
	$(call top_view_run,TOP_VIEW=abstract $(PNR),view_abstract)
	@test -s $@ || { echo "$@ was not written"; exit 1; }

# constraints of each mode, written from the final database of each level
# In the functional mode the scan controls are held at 0, as sign-off holds them.
handoff_mode_vars = $(if $(filter func,$(1)),SCAN_CONTROLS=held)
$(HANDOFF_DIR)/weymouth/weymouth_%.sdc: $(TOP_DIR)/final.odb $(BUILD)/stamps/top_views.sum
	@mkdir -p $(@D)
	@rm -f $@
	$(call top_view_run,$(call handoff_mode_vars,$*) TOP_VIEW=sdc VIEW_SDC=constraints/weymouth_$*.sdc VIEW_SDC_OUT=$@ $(PNR),view_sdc_$*)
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

# The region's GDS also holds the layouts of the cells that it never places, each a top cell
# of its own. The hand-off copy keeps the region's tree alone, so that it has one top cell.
HANDOFF_REGION := $(HANDOFF_DIR)/region
$(HANDOFF_REGION)/region.gds: $(REGION_DIR)/final.gds
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_gds.py tree --cell region $< $@
$(eval $(call handoff_copy,$(REGION_LEF),$(HANDOFF_REGION)/region.lef))
# region.lef holds the final abstract, with its antenna figures, only once 7_abstract has run.
$(HANDOFF_REGION)/region.lef: $(REGION_DIR)/7_abstract.done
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

# Read-back of every view by the tool that would use it: the abstract and each timing view
# linked as a macro in a wrapper, the netlist with each mode's constraints (every warning an
# error) and with each corner's parasitics, all in the timer, and the GDS in KLayout. These
# targets read what is in $(HANDOFF_DIR) and rebuild nothing.
HANDOFF_READ_DIR := $(HANDOFF_DIR)/readback
READ_LEFS_region :=
READ_LIBS_region := $(SLOW_LIB)
READ_LEFS_weymouth := $(SRAM_LEF) $(HANDOFF_REGION)/region.lef
READ_LIBS_weymouth := $(SLOW_LIB) $(SRAM_LIB) $(HANDOFF_REGION)/region_slow.lib

read_netlist_settings = VIEW_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v MACRO_LEFS="$(READ_LEFS_$(1))" VIEW_LIBS="$(READ_LIBS_$(1))"

# $(call read_view_rule,LEVEL,SESSION,SETTINGS)
define read_view_rule
.PHONY: handoff-read-$(1)-$(2)
HANDOFF_READS += handoff-read-$(1)-$(2)
handoff-read-$(1)-$(2): $$(SRAM_LIB) $$(SRAM_LEF)
	@mkdir -p $$(HANDOFF_READ_DIR)
	@rm -f $$(HANDOFF_READ_DIR)/$(1)_$(2).txt
	@$(3) VIEW_CELL=$(1) VIEW_REPORT=$$(HANDOFF_READ_DIR)/$(1)_$(2).txt TECH_LEF=$$(TECH_LEF) SC_LEF=$$(SC_LEF) \
	  $$(PNR) -exit flow/common/read_views.tcl > $$(HANDOFF_READ_DIR)/$(1)_$(2).log 2>&1; status=$$$$?; \
	  if [ $$$$status -eq 0 ] && tail -n 1 $$(HANDOFF_READ_DIR)/$(1)_$(2).txt 2>/dev/null | grep -q '^READ PASS '; then \
	    tail -n 1 $$(HANDOFF_READ_DIR)/$(1)_$(2).txt; \
	  else grep -m1 '^FAIL' $$(HANDOFF_READ_DIR)/$(1)_$(2).txt 2>/dev/null || tail -n 3 $$(HANDOFF_READ_DIR)/$(1)_$(2).log; \
	    echo "READ FAIL $(1) $(2), see $$(HANDOFF_READ_DIR)/$(1)_$(2).log"; exit 1; fi
endef

# $(call read_gds_rule,LEVEL)
define read_gds_rule
.PHONY: handoff-read-$(1)-gds
HANDOFF_READS += handoff-read-$(1)-gds
handoff-read-$(1)-gds:
	@mkdir -p $$(HANDOFF_READ_DIR)
	@$$(PYTHON) scripts/handoff_gds.py check --gds $$(HANDOFF_DIR)/$(1)/$(1).gds --cell $(1) \
	  --lef $$(HANDOFF_DIR)/$(1)/$(1).lef > $$(HANDOFF_READ_DIR)/$(1)_gds.txt 2>&1; status=$$$$?; \
	  if [ $$$$status -eq 0 ] && tail -n 1 $$(HANDOFF_READ_DIR)/$(1)_gds.txt | grep -q '^GDS PASS '; then \
	    tail -n 1 $$(HANDOFF_READ_DIR)/$(1)_gds.txt; \
	  else grep -m1 '^FAIL' $$(HANDOFF_READ_DIR)/$(1)_gds.txt || tail -n 3 $$(HANDOFF_READ_DIR)/$(1)_gds.txt; \
	    echo "GDS FAIL $(1), see $$(HANDOFF_READ_DIR)/$(1)_gds.txt"; exit 1; fi
endef

HANDOFF_READS :=
$(foreach level,region weymouth,\
  $(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call read_view_rule,$(level),abstract_$(corner),VIEW_CHECK=abstract \
      VIEW_LEF=$(HANDOFF_DIR)/$(level)/$(level).lef VIEW_LIB=$(HANDOFF_DIR)/$(level)/$(level)_$(corner).lib))\
    $(eval $(call read_view_rule,$(level),parasitics_$(corner),VIEW_CHECK=parasitics \
      $(call read_netlist_settings,$(level)) VIEW_SPEF=$(HANDOFF_DIR)/$(level)/$(level)_$(corner).spef)))\
  $(foreach mode,$(HANDOFF_MODES),\
    $(eval $(call read_view_rule,$(level),constraints_$(mode),VIEW_CHECK=constraints \
      $(call read_netlist_settings,$(level)) VIEW_SDC=$(HANDOFF_DIR)/$(level)/$(level)_$(mode).sdc)))\
  $(eval $(call read_gds_rule,$(level))))

# Every read-back runs, and the target fails if any of them failed.
.PHONY: handoff-readback
handoff-readback:
	@rm -rf $(HANDOFF_READ_DIR)
	@fail=0; for read in $(HANDOFF_READS); do $(MAKE) --no-print-directory $$read || fail=1; done; \
	  if [ $$fail -eq 0 ]; then echo "hand-off read-back: $(words $(HANDOFF_READS)) reads pass"; \
	  else echo "hand-off read-back failed, see $(HANDOFF_READ_DIR)"; exit 1; fi

# The manifest names each view's layout run (the level's final database, by checksum and date)
# and the commit of the checkout, and is written only after every view was read back.
.PHONY: handoff-manifest
handoff-manifest:
	@$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --readback $(HANDOFF_READ_DIR) \
	  --database region=$(REGION_DIR)/final.odb --database weymouth=$(TOP_DIR)/final.odb \
	  --out $(HANDOFF_DIR)/MANIFEST.csv --sums $(HANDOFF_DIR)/MANIFEST.sha256 \
	  $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_REGION_FILES) $(HANDOFF_TOP_FILES))

.PHONY: handoff handoff-region handoff-top
handoff-region: $(HANDOFF_REGION_FILES)
handoff-top: $(HANDOFF_TOP_FILES)
handoff: handoff-region handoff-top
	@$(MAKE) --no-print-directory handoff-readback
	@$(MAKE) --no-print-directory handoff-manifest
