# Trunk reference: release 1.3's final top (run top_spares_4) extracted as the top now extracts
# its final SPEF, and its clock arrivals at the region pins read at the slow corner.
# TRUNK_REFERENCE_BUILD is the build folder of a clean checkout of 111d60f after its make signoff.
TRUNK_REFERENCE_BUILD ?=
TRUNK_REFERENCE_DIR := $(BUILD)/checks/trunk_reference
TRUNK_REFERENCE_DEF_SHA := b5399244610bcc96

.PHONY: trunk-reference
trunk-reference: TOP_REGION_LEF = $(TRUNK_REFERENCE_BUILD)/region/region.lef
trunk-reference: TOP_REGION_LIBS = $(TRUNK_REFERENCE_BUILD)/region/region_slow.lib
trunk-reference: TOP_REGION_VIEWS = $(addprefix $(TRUNK_REFERENCE_BUILD)/region/region_,slow.lib typical.lib fast.lib)
trunk-reference: TOP_DIR = $(TRUNK_REFERENCE_DIR)
trunk-reference:
	@test -n "$(TRUNK_REFERENCE_BUILD)" || { echo "trunk reference: set TRUNK_REFERENCE_BUILD"; exit 1; }
	@sha256sum $(TRUNK_REFERENCE_BUILD)/weymouth/final.def | grep -q '^$(TRUNK_REFERENCE_DEF_SHA)' \
	  || { echo "trunk reference: $(TRUNK_REFERENCE_BUILD)/weymouth/final.def is not run top_spares_4's"; exit 1; }
	@rm -rf $(TRUNK_REFERENCE_DIR)
	$(call top_run,EXTRACT_DEF=$(TRUNK_REFERENCE_BUILD)/weymouth/final.def EXTRACT_PREFIX=$(TRUNK_REFERENCE_DIR)/final $(OPENROAD),extract,extract_final)
	$(call top_run,CORNER=slow STAGE_NAME=final STAGE_DB=$(TRUNK_REFERENCE_BUILD)/weymouth/final.odb \
	  STAGE_SPEF=$(TRUNK_REFERENCE_DIR)/final_slow.spef $(PNR),clock_report,clock_final_slow)
	$(call top_run,CORNER=slow STAGE_NAME=final_router STAGE_DB=$(TRUNK_REFERENCE_BUILD)/weymouth/final.odb \
	  STAGE_SPEF=$(TRUNK_REFERENCE_BUILD)/weymouth/final_slow.spef $(PNR),clock_report,clock_final_router_slow)
	@{ echo "# Trunk arrival at each region clock pin, slow corner, ns, written by make trunk-reference:"; \
	  echo "# release 1.3 (commit 111d60f, run top_spares_4, final.def sha256 $(TRUNK_REFERENCE_DEF_SHA)...)"; \
	  echo "# on its final.def extracted by flow/top/extract.tcl, the router's extraction in the last column"; \
	  join <(awk '/^u_region[0-9]\/clk_core /{print $$1, $$2}' $(TRUNK_REFERENCE_DIR)/reports/clock_final_slow.rpt | sort) \
	       <(awk '/^u_region[0-9]\/clk_core /{print $$1, $$2}' $(TRUNK_REFERENCE_DIR)/reports/clock_final_router_slow.rpt | sort); \
	} > $(TRUNK_REFERENCE_DIR)/trunk_reference.txt
	@test "$$(grep -c '^u_region' $(TRUNK_REFERENCE_DIR)/trunk_reference.txt)" = 4 \
	  || { echo "trunk reference: four region pins expected"; cat $(TRUNK_REFERENCE_DIR)/trunk_reference.txt; exit 1; }
	cp $(TRUNK_REFERENCE_DIR)/trunk_reference.txt $(TRUNK_REFERENCE_LIST)
	@cat $(TRUNK_REFERENCE_LIST)
