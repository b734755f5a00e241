# Release 1.4: the per-region stub mask, made as a metal-only ECO on the routed 1.3 top. The
# 1.3 sources stay as they are; the patches in eco/ are applied to a copy under the build folder.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(ALL_RTL) $(sort $(wildcard tb/*.sv))

# patched copies
$(eval $(call content_stamp,eco_src,$(ECO_SOURCES) $(ECO_PATCHES)))

$(ECO_SRC)/applied: $(BUILD)/stamps/eco_src.sum
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --batch --no-backup-if-mismatch -r - < $$patch > $(ECO_SRC)/$$(basename $$patch).log 2>&1 \
	    || { cat $(ECO_SRC)/$$(basename $$patch).log; echo "eco: $$patch does not apply"; rm -rf $(ECO_SRC); exit 1; }; \
	done
	@touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

# reference netlist: the patched RTL with the top's synthesis settings
ECO_TOP_SYNTH_FILES := $(addprefix $(ECO_SRC)/,$(TOP_SYNTH_FILES))
$(ECO_TOP_SYNTH_FILES): $(ECO_SRC)/applied

$(ECO_DIR)/synth/synth.v: SYNTH_DONT_USE += $(shell grep -v '^\#' $(TOP_WEAK_CELLS))
$(ECO_DIR)/synth/synth.v: $(ECO_SRC)/applied $(BUILD)/stamps/synth_top.sum
	$(call synthesize,weymouth,$(ECO_TOP_SYNTH_FILES),region,constraints/weymouth_func.sdc,rst_core_n rst_reg_n,$(SLOW_LIB) $(SRAM_LIB))

.PHONY: synth-eco
synth-eco: $(ECO_DIR)/synth/synth.v

# layout stages on the routed 1.3 top, each in a session of its own
ECO_ENV = $(TOP_ENV) ECO_DIR=$(ECO_DIR) PYTHON=$(PYTHON)

# $(call eco_run,TOOL,SCRIPT,LOG)
define eco_run
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	$(ECO_ENV) $(1) -exit flow/eco/$(2).tcl > $(ECO_DIR)/logs/$(3).log 2>&1 \
		|| { tail -n 20 $(ECO_DIR)/logs/$(3).log; exit 1; }
endef

$(eval $(call content_stamp,eco_connect,flow/eco/stub_mask.tcl flow/eco/find.tcl flow/eco/plan.tcl flow/top/libraries.tcl))

# the ECO is made only once the study passes
$(ECO_DIR)/connect_full.def $(ECO_DIR)/eco_nets.txt $(ECO_DIR)/eco_rewired.txt $(ECO_DIR)/eco_trim.txt &: $(TOP_DIR)/final.odb $(ECO_DIR)/reports/study.pass $(BUILD)/stamps/eco_connect.sum
	@rm -f $(ECO_DIR)/connect_full.def $(ECO_DIR)/eco_nets.txt $(ECO_DIR)/eco_trim.txt
	$(call eco_run,$(PNR),stub_mask,stub_mask)

# cut nets lose only their ends at the moved loads
$(ECO_DIR)/connect.def: $(ECO_DIR)/connect_full.def $(ECO_DIR)/eco_trim.txt scripts/def_trim.py
	$(PYTHON) scripts/def_trim.py --def $(ECO_DIR)/connect_full.def --trim $(ECO_DIR)/eco_trim.txt --out $@ \
	  > $(ECO_DIR)/logs/trim.log || { cat $(ECO_DIR)/logs/trim.log; exit 1; }

$(eval $(call content_stamp,eco_route,flow/eco/route.tcl scripts/eco_guides.py flow/top/settings.tcl flow/top/libraries.tcl $(TOP_TIMING) $(PNR_HOOK_FILES)))

$(ECO_DIR)/route_scratch.def $(ECO_DIR)/route_nets.txt &: $(ECO_DIR)/connect.def $(TOP_REGION_VIEWS) $(BUILD)/stamps/eco_route.sum
	@rm -f $(ECO_DIR)/route_scratch.def $(ECO_DIR)/route_nets.txt
	$(call eco_run,ROUTE_THREADS=$(TOP_ROUTE_THREADS) $(PNR),route,route)

# tie outputs that lost their last load stay unrouted, as the connect stage left them
$(ECO_DIR)/final.def: $(ECO_DIR)/connect.def $(ECO_DIR)/route_scratch.def $(ECO_DIR)/route_nets.txt scripts/def_splice.py
	$(PYTHON) scripts/def_splice.py --base $(ECO_DIR)/connect.def --routed $(ECO_DIR)/route_scratch.def \
	  --nets $(ECO_DIR)/route_nets.txt --out $@

$(eval $(call content_stamp,eco_finish,flow/eco/finish.tcl $(TOP_TIMING)))

$(ECO_DIR)/final.odb $(ECO_DIR)/final.v &: $(ECO_DIR)/final.def $(TOP_REGION_VIEWS) $(BUILD)/stamps/eco_finish.sum
	@rm -f $(ECO_DIR)/final.odb $(ECO_DIR)/final.v
	$(call eco_run,$(PNR),finish,finish)

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def $(TOP_REGION_GDS) $(TOP_REGION_LEF) $(SRAM_LEF) $(BUILD)/stamps/top_gds.sum
	@rm -f $@
	@mkdir -p $(ECO_DIR)/logs
	$(PYTHON) flow/top/gds.py --def $< --top weymouth --out $@ --lyt $(PLATFORM_DIR)/sky130hd.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(TOP_REGION_LEF)) \
	  --gds $(SC_GDS) \
	  --gds $(SRAM_DIR)/gds/$(SRAM).gds --region-gds $(TOP_REGION_GDS) \
	  > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_DIR)/logs/gds.log; exit 1; }

# clock arrivals at each corner, as for the 1.3 top
$(ECO_DIR)/reports/clock_eco_%.rpt: $(ECO_DIR)/final.odb $(BUILD)/stamps/top_clock_report.sum
	@rm -f $@
	@mkdir -p $(ECO_DIR)/logs
	$(TOP_ENV) REPORTS_DIR=$(ECO_DIR)/reports CORNER=$* STAGE_NAME=eco STAGE_DB=$< STAGE_SPEF=$(ECO_DIR)/final_$*.spef \
	  $(PNR) -exit flow/top/clock_report.tcl > $(ECO_DIR)/logs/clock_eco_$*.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/logs/clock_eco_$*.log; exit 1; }

.PHONY: eco-top
eco-top: $(ECO_DIR)/final.gds $(addprefix $(ECO_DIR)/reports/clock_eco_,$(addsuffix .rpt,$(TOP_CORNERS)))

# study on the routed 1.3 top; its report stays when a net fails
$(eval $(call content_stamp,eco_study,flow/eco/study.tcl flow/eco/find.tcl flow/eco/plan.tcl $(TOP_TIMING)))

$(ECO_DIR)/reports/study.pass: $(TOP_DIR)/final.odb $(TOP_REGION_VIEWS) $(BUILD)/stamps/eco_study.sum
	@rm -f $@ $(ECO_DIR)/reports/study.rpt
	$(call eco_run,$(PNR),study,study)
	@test -s $(ECO_DIR)/reports/study.rpt || { echo "$(ECO_DIR)/reports/study.rpt was not written"; exit 1; }
	@touch $@

.PHONY: eco-study
eco-study: $(ECO_DIR)/reports/study.pass
