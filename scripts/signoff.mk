# Own sign-off checks that the sign-off command does not make: flat timing of both levels,
# the bus plan, clock trees, utilization and channels, scan shift and netlist latency

OWN_DIR := $(BUILD)/checks
REGION_VIEW_DIR := $(BUILD)/region

# corners
OWN_CORNERS := slow fast
CORNER_NAME_slow := ss_100C_1v60
CORNER_NAME_fast := ff_n40C_1v95
CORNER_LIB_slow := $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
CORNER_LIB_fast := $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib

# Routed views of both levels, from the layout stages (layout), from the sign-off command's
# own export and extraction (signoff), or with the top taken from its placed database (placed),
# before the top is routed. Each can be set by hand as well.
FINAL_FROM ?= layout
SIGNOFF_OUT ?= $(BUILD)/signoff
PLACED_DIR := $(OWN_DIR)/placed
ifeq ($(FINAL_FROM),signoff)
REGION_FINAL_DEF ?= $(SIGNOFF_OUT)/region/layout/final.def
REGION_FINAL_NETLIST ?= $(SIGNOFF_OUT)/region/layout/final.v
REGION_FINAL_SPEF_slow ?= $(SIGNOFF_OUT)/region/parasitics/$(CORNER_NAME_slow).spef
REGION_FINAL_SPEF_fast ?= $(SIGNOFF_OUT)/region/parasitics/$(CORNER_NAME_fast).spef
TOP_FINAL_DEF ?= $(SIGNOFF_OUT)/weymouth/layout/final.def
TOP_FINAL_NETLIST ?= $(SIGNOFF_OUT)/weymouth/layout/final.v
TOP_FINAL_SPEF_slow ?= $(SIGNOFF_OUT)/weymouth/parasitics/$(CORNER_NAME_slow).spef
TOP_FINAL_SPEF_fast ?= $(SIGNOFF_OUT)/weymouth/parasitics/$(CORNER_NAME_fast).spef
else
REGION_FINAL_DEF ?= $(BUILD)/region/final.def
REGION_FINAL_NETLIST ?= $(BUILD)/region/final.v
REGION_FINAL_SPEF_slow ?= $(BUILD)/region/region_slow.spef
REGION_FINAL_SPEF_fast ?= $(BUILD)/region/region_fast.spef
ifeq ($(FINAL_FROM),placed)
TOP_FINAL_DEF ?= $(PLACED_DIR)/weymouth.def
TOP_FINAL_NETLIST ?= $(PLACED_DIR)/weymouth.v
TOP_FINAL_SPEF_slow ?= $(PLACED_DIR)/weymouth.spef
TOP_FINAL_SPEF_fast ?= $(PLACED_DIR)/weymouth.spef
else
TOP_FINAL_DEF ?= $(BUILD)/weymouth/final.def
TOP_FINAL_NETLIST ?= $(BUILD)/weymouth/final.v
TOP_FINAL_SPEF_slow ?= $(BUILD)/weymouth/final_slow.spef
TOP_FINAL_SPEF_fast ?= $(BUILD)/weymouth/final_fast.spef
endif
endif
region_final_spef = $(REGION_FINAL_SPEF_$(1))
top_final_spef = $(TOP_FINAL_SPEF_$(1))

# Placed views are made again whenever the placed database is newer than they are. The top
# has no clock tree then, so flat timing takes ideal clocks.
PLACED_DB ?= $(BUILD)/weymouth/place.odb
.PHONY: own-placed-top
own-placed-top:
	@if [ "$(FINAL_FROM)" = placed ]; then \
	  test -s $(PLACED_DB) || { echo "$(PLACED_DB): no placed top"; exit 1; }; \
	  if [ ! -s $(PLACED_DIR)/weymouth.v ] || [ $(PLACED_DB) -nt $(PLACED_DIR)/weymouth.v ]; then \
	    mkdir -p $(PLACED_DIR); \
	    TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(SRAM_LEF) $(REGION_LEF)" \
	    LIBS="$(SLOW_LIB) $(SRAM_LIB)" STAGE_DB=$(PLACED_DB) SET_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	    OUT_DIR=$(PLACED_DIR) $(PNR) -exit scripts/placed_top.tcl > $(PLACED_DIR)/placed_top.log 2>&1 \
	      || { tail -n 20 $(PLACED_DIR)/placed_top.log; exit 1; }; \
	  fi; \
	fi

# flat timing
FLAT_DIR := $(OWN_DIR)/flat_timing
FLAT_CLOCKS := $(if $(filter placed,$(FINAL_FROM)),ideal,propagated)
FLAT_TOP_WIRES := $(if $(filter placed,$(FINAL_FROM)),estimated from placement,extracted)

# Bars of the release: hold at the fast corner and setup at the slow one, beside the negative
# slack that fails at either.
FLAT_SETUP_BAR_slow ?= 0.189
FLAT_HOLD_BAR_fast ?= 0.030

# one session for each corner
define flat_timing_rule
.PHONY: flat-timing-$(1)
flat-timing-$(1): own-placed-top $$(SRAM_LIB)
	@mkdir -p $$(FLAT_DIR)
	@rm -f $$(FLAT_DIR)/summary_$(1).rpt $$(FLAT_DIR)/net_slack_$(1).txt
	@THREADS=$$(THREADS) FLAT_CORNER=$(1) FLAT_OUT=$$(FLAT_DIR) FLAT_CLOCKS=$$(FLAT_CLOCKS) \
	  FLAT_TOP_WIRES="$$(FLAT_TOP_WIRES)" FLAT_TOP_NETLIST=$$(TOP_FINAL_NETLIST) \
	  FLAT_TOP_SPEF=$$(call top_final_spef,$(1)) FLAT_REGION_NETLIST=$$(REGION_FINAL_NETLIST) \
	  FLAT_REGION_SPEF=$$(call region_final_spef,$(1)) FLAT_SDC=constraints/weymouth_func.sdc \
	  FLAT_LIBS="$$(CORNER_LIB_$(1)) $$(SRAM_LIB)" \
	  FLAT_SETUP_BAR=$$(FLAT_SETUP_BAR_$(1)) FLAT_HOLD_BAR=$$(FLAT_HOLD_BAR_$(1)) \
	  $$(PNR) -exit scripts/flat_timing.tcl > $$(FLAT_DIR)/$(1).log 2>&1; status=$$$$?; \
	  if tail -n 1 $$(FLAT_DIR)/summary_$(1).rpt 2>/dev/null | grep -q '^FLAT TIMING'; then \
	    grep '^FAIL' $$(FLAT_DIR)/summary_$(1).rpt; tail -n 1 $$(FLAT_DIR)/summary_$(1).rpt; \
	  else grep -m1 'Error' $$(FLAT_DIR)/$(1).log || tail -n 3 $$(FLAT_DIR)/$(1).log; \
	    echo "flat timing at $(1) did not finish, see $$(FLAT_DIR)/$(1).log"; status=1; fi; \
	  exit $$$$status
endef
$(foreach corner,$(OWN_CORNERS),$(eval $(call flat_timing_rule,$(corner))))

.PHONY: flat-timing
flat-timing:
	@fail=0; for corner in $(OWN_CORNERS); do $(MAKE) --no-print-directory flat-timing-$$corner || fail=1; done; \
	  exit $$fail

# The check must fail on each bar set above the figure that it measures, in a folder of its
# own so that the bus plan keeps the real run's net slacks.
FLAT_TEST_DIR := $(OWN_DIR)/flat_timing_tests
.PHONY: check-flat-timing-tests
check-flat-timing-tests:
	@mkdir -p $(FLAT_TEST_DIR)
	@for test in "slow FLAT_SETUP_BAR_slow setup" "fast FLAT_HOLD_BAR_fast hold"; do \
	  set -- $$test; \
	  if $(MAKE) --no-print-directory flat-timing-$$1 FLAT_DIR=$(FLAT_TEST_DIR) $$2=5.0 > $(FLAT_TEST_DIR).$$1.log 2>&1; then \
	    echo "flat timing test: passed at $$1 with a $$3 bar of 5.0 ns"; exit 1; fi; \
	  grep -q "^FAIL $$3 slack .* below 5.000 ns" $(FLAT_TEST_DIR)/summary_$$1.rpt \
	    || { echo "flat timing test: no $$3 bar failure reported at $$1"; exit 1; }; \
	  echo "flat timing test: fails at $$1 on a $$3 bar of 5.0 ns, as it must"; \
	done

# bus plan
# The slack of each segment comes from the flat timing's net reports, which must be newer
# than the layout.
BUS_PLAN_DIR := $(OWN_DIR)/bus_plan
BUS_PLAN_STAGE := $(if $(filter placed,$(FINAL_FROM)),placed,routed)
BUS_PLAN_TIMING := $(foreach corner,$(OWN_CORNERS),$(FLAT_DIR)/net_slack_$(corner).txt)

.PHONY: check-bus-plan
check-bus-plan: own-placed-top $(SRAM_LEF)
	@mkdir -p $(BUS_PLAN_DIR)
	@for report in $(BUS_PLAN_TIMING); do \
	  test -s $$report || { echo "$$report is missing: run make flat-timing first"; exit 1; }; \
	  test ! $(TOP_FINAL_DEF) -nt $$report || { echo "$$report is older than $(TOP_FINAL_DEF): run make flat-timing"; exit 1; }; \
	done
	@$(PYTHON) scripts/bus_plan_check.py --def $(TOP_FINAL_DEF) --plan flow/top/bus_plan.csv \
	  --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(REGION_LEF) --rtl rtl/weymouth.sv \
	  --timing $(BUS_PLAN_TIMING) --stage $(BUS_PLAN_STAGE) --report $(BUS_PLAN_DIR)/bus_plan.txt \
	  --routed-plan $(BUS_PLAN_DIR)/bus_plan_routed.csv $(if $(BUS_PLAN_TABLE),--table $(BUS_PLAN_TABLE))

# The routed lengths and segment slacks of the signed-off top, as a document beside the plan.
# Flat timing runs first, so that the slacks are those of the current layouts.
.PHONY: bus-plan-table
bus-plan-table:
	@test "$(FINAL_FROM)" != placed || { echo "bus-plan-table: the table is made from the routed top only"; exit 1; }
	@$(MAKE) --no-print-directory flat-timing
	@$(MAKE) --no-print-directory check-bus-plan BUS_PLAN_TABLE=doc/bus_plan_routed.rst

# clock trees, each level and corner in a session of its own
CLOCK_DIR := $(OWN_DIR)/clock

# $(call clock_report_rule,LEVEL,CORNER,NETLIST,SPEF,SDC,LIBS,VIEW)
define clock_report_rule
.PHONY: clock-report-$(1)-$(2)
clock-report-$(1)-$(2): own-placed-top $$(SRAM_LIB)
	@mkdir -p $$(CLOCK_DIR)
	@rm -f $$(CLOCK_DIR)/$(1)_$(2).rpt
	@THREADS=$$(THREADS) CLOCK_LEVEL=$(1) CLOCK_CORNER=$(2) CLOCK_OUT=$$(CLOCK_DIR) CLOCK_NETLIST=$(3) \
	  CLOCK_SPEF=$(4) CLOCK_SDC=$(5) CLOCK_LIBS="$(6)" CLOCK_REGION_VIEW=$(7) \
	  $$(PNR) -exit scripts/clock_report.tcl > $$(CLOCK_DIR)/$(1)_$(2).log 2>&1; status=$$$$?; \
	  if tail -n 1 $$(CLOCK_DIR)/$(1)_$(2).rpt 2>/dev/null | grep -q '^CLOCK'; then \
	    grep '^FAIL' $$(CLOCK_DIR)/$(1)_$(2).rpt | head -n 10; tail -n 1 $$(CLOCK_DIR)/$(1)_$(2).rpt; \
	  else grep -m1 'Error' $$(CLOCK_DIR)/$(1)_$(2).log || tail -n 3 $$(CLOCK_DIR)/$(1)_$(2).log; \
	    echo "clock report of $(1) at $(2) did not finish, see $$(CLOCK_DIR)/$(1)_$(2).log"; status=1; fi; \
	  exit $$$$status
endef
$(foreach corner,$(OWN_CORNERS),$(eval $(call clock_report_rule,region,$(corner),$(REGION_FINAL_NETLIST),$(call region_final_spef,$(corner)),constraints/region_func.sdc,$(CORNER_LIB_$(corner)),)))
$(foreach corner,$(OWN_CORNERS),$(eval $(call clock_report_rule,weymouth,$(corner),$(TOP_FINAL_NETLIST),$(call top_final_spef,$(corner)),constraints/weymouth_func.sdc,$(CORNER_LIB_$(corner)) $(SRAM_LIB),$(REGION_VIEW_DIR)/region_$(corner).lib)))

.PHONY: clock-report
clock-report:
	@fail=0; for level in region weymouth; do for corner in $(OWN_CORNERS); do \
	  $(MAKE) --no-print-directory clock-report-$$level-$$corner || fail=1; done; done; exit $$fail

# The trunk reaches each region's clock pin within 50 ps of release 1.3 (run top_spares_4) at
# the slow corner, both read on sign-off's extraction (make trunk-reference writes the list).
# The report on the router's own extraction is printed beside, against 1.3's on that one.
TRUNK_REFERENCE_LIST := flow/top/trunk_reference.txt
TRUNK_TOLERANCE ?= 0.050
TRUNK_ARGS = --beside $(TOP_DIR)/reports/clock_final_router_slow.rpt --tolerance $(TRUNK_TOLERANCE)
.PHONY: check-trunk check-trunk-tests
check-trunk: $(TOP_DIR)/reports/clock_final_slow.rpt $(TOP_DIR)/reports/clock_final_router_slow.rpt $(TRUNK_REFERENCE_LIST)
	@mkdir -p $(OWN_DIR)
	@$(PYTHON) scripts/trunk_check.py --report $< $(TRUNK_ARGS) --reference-file $(TRUNK_REFERENCE_LIST) \
	  --pending signoff/pending | tee $(OWN_DIR)/trunk.txt; exit $${PIPESTATUS[0]}

# The check must fail with every reference 60 ps earlier, and on a report without region 2's pin.
check-trunk-tests: $(TOP_DIR)/reports/clock_final_slow.rpt $(TOP_DIR)/reports/clock_final_router_slow.rpt $(TRUNK_REFERENCE_LIST)
	@mkdir -p $(OWN_DIR)/trunk_test
	@awk '/^u_region/ { $$2 = sprintf("%.3f", $$2 - 0.060) } { print }' $(TRUNK_REFERENCE_LIST) \
	  > $(OWN_DIR)/trunk_test/early.txt
	@if $(PYTHON) scripts/trunk_check.py --report $< $(TRUNK_ARGS) --reference-file $(OWN_DIR)/trunk_test/early.txt \
	    --pending /dev/null > $(OWN_DIR)/trunk_test/early.rpt; then echo "trunk test: passed 60 ps off"; exit 1; fi
	@grep -q '^FAIL u_region' $(OWN_DIR)/trunk_test/early.rpt || { echo "trunk test: no pin failed 60 ps off"; exit 1; }
	@grep -v '^u_region2/clk_core ' $< > $(OWN_DIR)/trunk_test/cut.rpt
	@if $(PYTHON) scripts/trunk_check.py --report $(OWN_DIR)/trunk_test/cut.rpt $(TRUNK_ARGS) \
	    --reference-file $(TRUNK_REFERENCE_LIST) --pending /dev/null > $(OWN_DIR)/trunk_test/cut.txt; then \
	  echo "trunk test: passed without region 2's pin"; exit 1; fi
	@grep -q '^FAIL u_region2/clk_core: not in the report' $(OWN_DIR)/trunk_test/cut.txt \
	  || { echo "trunk test: the missing pin was not named"; exit 1; }
	@echo "trunk test: fails 60 ps off and without a region pin, as it must"

# The region's abstract keeps release 1.5's outline, pin shapes in their order and blockages.
# Antenna figures may change and are counted.
REGION_OUTLINE := flow/region/outline.txt
.PHONY: check-lef-outline check-lef-outline-tests
check-lef-outline: $(REGION_LEF)
	@mkdir -p $(OWN_DIR)
	@$(PYTHON) scripts/lef_outline.py --check $(REGION_LEF) --list $(REGION_OUTLINE) \
	  | tee $(OWN_DIR)/lef_outline.txt; exit $${PIPESTATUS[0]}

# The check must fail with clk_core's pin one met2 pitch east.
check-lef-outline-tests: $(REGION_LEF)
	@mkdir -p $(OWN_DIR)/lef_outline_test
	@awk '/^ *PIN clk_core/ { pin = 1 } pin && /^ *RECT/ && !moved { $$2 += 0.46; $$4 += 0.46; moved = 1 } { print }' \
	  $(REGION_LEF) > $(OWN_DIR)/lef_outline_test/moved.lef
	@! cmp -s $(REGION_LEF) $(OWN_DIR)/lef_outline_test/moved.lef || { echo "LEF outline test: the pin was not moved"; exit 1; }
	@if $(PYTHON) scripts/lef_outline.py --check $(OWN_DIR)/lef_outline_test/moved.lef --list $(REGION_OUTLINE) \
	    > $(OWN_DIR)/lef_outline_test/moved.txt; then echo "LEF outline test: passed a moved clk_core pin"; exit 1; fi
	@grep -q '^FAIL pin clk_core: shapes differ' $(OWN_DIR)/lef_outline_test/moved.txt \
	  || { echo "LEF outline test: the moved pin was not named"; exit 1; }
	@echo "LEF outline test: fails on clk_core one pitch east, as it must"

# The region views' insertion delay, which the top's clock groups are delayed to, within 20 ps
# of release 1.5's at each corner
REGION_INSERTION := flow/region/insertion.txt
REGION_VIEW_ARGS = $(foreach corner,slow typical fast,$(corner)=$(REGION_DIR)/region_$(corner).lib)
.PHONY: check-region-insertion check-region-insertion-tests
check-region-insertion: $(addprefix $(REGION_DIR)/region_,slow.lib typical.lib fast.lib)
	@mkdir -p $(OWN_DIR)
	@$(PYTHON) scripts/view_insertion.py --view $(REGION_VIEW_ARGS) --list $(REGION_INSERTION) \
	  --pending signoff/pending | tee $(OWN_DIR)/region_insertion.txt; exit $${PIPESTATUS[0]}

check-region-insertion-tests: $(addprefix $(REGION_DIR)/region_,slow.lib typical.lib fast.lib)
	@mkdir -p $(OWN_DIR)/insertion_test
	@if $(PYTHON) scripts/view_insertion.py --view $(REGION_VIEW_ARGS) --list $(REGION_INSERTION) --tolerance 0.005 \
	    > $(OWN_DIR)/insertion_test/tight.txt; then echo "insertion test: passed at a 5 ps tolerance"; exit 1; fi
	@grep -v '^fast ' $(REGION_INSERTION) > $(OWN_DIR)/insertion_test/cut.txt
	@if $(PYTHON) scripts/view_insertion.py --view $(REGION_VIEW_ARGS) --list $(OWN_DIR)/insertion_test/cut.txt \
	    > $(OWN_DIR)/insertion_test/cut_result.txt; then echo "insertion test: passed without the fast corner's lines"; exit 1; fi
	@grep -q 'not in the list' $(OWN_DIR)/insertion_test/cut_result.txt || { echo "insertion test: no missing line reported"; exit 1; }
	@echo "insertion test: fails at a 5 ps tolerance and without the fast corner's lines, as it must"

# utilization of the region and channels between the regions
.PHONY: check-utilisation
check-utilisation: own-placed-top
	@mkdir -p $(OWN_DIR)
	@$(PYTHON) scripts/utilisation.py --region-def $(REGION_FINAL_DEF) --top-def $(TOP_FINAL_DEF) \
	  --lef $(TECH_LEF) $(SC_LEF) $(REGION_LEF) --settings flow/region/settings.tcl > $(OWN_DIR)/utilisation.txt 2>&1 \
	  && tail -n 1 $(OWN_DIR)/utilisation.txt || { grep -v '^PASS' $(OWN_DIR)/utilisation.txt; exit 1; }

# Netlist simulation takes its cell views from the typical Liberty. The kit's own Verilog
# builds flip-flops from primitives that Verilator updates at once, so registers behind a clock
# gate saw data of the same edge.
CELL_VIEWS := $(OWN_DIR)/cells/cells.v
CELL_VIEW_LIB := $(SC_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
YOSYS ?= yosys
$(CELL_VIEWS): $(CELL_VIEW_LIB)
	@mkdir -p $(@D)
	$(YOSYS) -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@.tmp" > $(@D)/cells.log 2>&1 \
	  || { tail -n 20 $(@D)/cells.log; exit 1; }
	@grep -q '^module sky130_fd_sc_hd__sdfrtp_1(' $@.tmp || { echo "$@: no scan flip-flop view"; exit 1; }
	mv $@.tmp $@

NETLIST_MODELS := $(CELL_VIEWS) tb/netlist_cells.sv tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
NETLIST_VERILATOR_FLAGS := --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	--x-initial unique --x-assign unique
# registers without a reset start from random values
NETLIST_RUN_FLAGS := +verilator+rand+reset+2 +verilator+seed+1

# $(call netlist_build,TOP,FILES), for a binary in $(@D)
define netlist_build
	@rm -rf $(@D)
	@mkdir -p $(@D)
	$(VERILATOR) $(NETLIST_VERILATOR_FLAGS) --top-module $(1) -Mdir $(@D) $(NETLIST_MODELS) rtl/weymouth_pkg.sv \
	  $(2) > $(@D)/build.log 2>&1 || { grep -A4 '%Error' $(@D)/build.log | head -n 40; exit 1; }
endef

# scan shift of the final top with the regions' final netlists
SCAN_DIR := $(OWN_DIR)/scan_shift
$(eval $(call content_stamp,own_scan_netlists,$(TOP_FINAL_NETLIST) $(REGION_FINAL_NETLIST) tb/scan_shift_tb.sv \
	tb/netlist_cells.sv scripts/signoff.mk))

$(SCAN_DIR)/obj/Vscan_shift_tb: $(BUILD)/stamps/own_scan_netlists.sum $(NETLIST_MODELS)
	$(call netlist_build,scan_shift_tb,$(TOP_FINAL_NETLIST) $(REGION_FINAL_NETLIST) tb/scan_shift_tb.sv)

.PHONY: check-scan-shift
check-scan-shift: own-placed-top
	@mkdir -p $(SCAN_DIR)
	@$(PYTHON) scripts/scan_chains.py --region-def $(REGION_FINAL_DEF) --top-def $(TOP_FINAL_DEF) \
	  --plusargs $(SCAN_DIR)/chains.txt > $(SCAN_DIR)/chains.log 2>&1 || { cat $(SCAN_DIR)/chains.log; exit 1; }
	@tail -n 1 $(SCAN_DIR)/chains.log
	@$(MAKE) --no-print-directory $(SCAN_DIR)/obj/Vscan_shift_tb
	@$(SCAN_DIR)/obj/Vscan_shift_tb $$(cat $(SCAN_DIR)/chains.txt) $(NETLIST_RUN_FLAGS) > $(SCAN_DIR)/run.log 2>&1; \
	  if [ "$$(grep -v '^- ' $(SCAN_DIR)/run.log | tail -n 1)" = "SCAN PASS" ]; then \
	    grep '^scan: [0-9]* chains' $(SCAN_DIR)/run.log; echo "SCAN PASS"; \
	  else grep 'scan:' $(SCAN_DIR)/run.log | grep -v 'shifts through' | head -n 20; \
	    tail -n 3 $(SCAN_DIR)/run.log; echo "SCAN FAIL, see $(SCAN_DIR)/run.log"; exit 1; fi

# The bench's workload on the netlists of both levels, synthesized (synth) and final (final).
LATENCY_DIR := $(OWN_DIR)/netlist_latency
LATENCY_STAGES ?= synth final
LATENCY_NETLISTS_synth := $(SYNTH_DIR)/weymouth/synth.v $(SYNTH_DIR)/region/synth.v
LATENCY_NETLISTS_final := $(TOP_FINAL_NETLIST) $(REGION_FINAL_NETLIST)
LATENCY_BENCH := tb/weymouth_model.sv tb/weymouth_tb.sv

$(foreach stage,synth final,$(eval $(call content_stamp,own_latency_$(stage),$(LATENCY_NETLISTS_$(stage)) \
	$(LATENCY_BENCH) tb/netlist_cells.sv scripts/signoff.mk)))

$(LATENCY_DIR)/%/obj/Vweymouth_tb: $(BUILD)/stamps/own_latency_%.sum $(NETLIST_MODELS)
	$(call netlist_build,weymouth_tb,$(LATENCY_NETLISTS_$*) $(LATENCY_BENCH))

.PHONY: check-netlist-latency
check-netlist-latency:
	@fail=0; for stage in $(LATENCY_STAGES); do \
	  $(MAKE) --no-print-directory $(LATENCY_DIR)/$$stage/obj/Vweymouth_tb || { fail=1; continue; }; \
	  $(LATENCY_DIR)/$$stage/obj/Vweymouth_tb +test=workload +period_ns=$(BENCH_PERIOD) $(NETLIST_RUN_FLAGS) \
	    > $(LATENCY_DIR)/$$stage/workload.log 2>&1; \
	  echo "$$stage netlists:"; \
	  $(PYTHON) scripts/bench_figures.py $(LATENCY_DIR)/$$stage/workload.log || fail=1; \
	done; exit $$fail

# the scripts above on small good and faulty inputs
.PHONY: check-signoff-tests
check-signoff-tests: $(CELL_VIEWS) $(SRAM_LIB)
	@PYTHON=$(PYTHON) TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SLOW_LIB=$(SLOW_LIB) SRAM_LIB=$(SRAM_LIB) \
	  CELL_VIEWS=$(CELL_VIEWS) PNR="$(PNR)" VERILATOR="$(VERILATOR)" THREADS=$(THREADS) \
	  SIGNOFF_TESTS_DIR=$(OWN_DIR)/signoff_tests tests/run_signoff_script_tests.sh

# cells of each layout stage by class, for the run records
CELL_GROWTH_DIR := $(OWN_DIR)/cell_growth
# placed cells of the routed top of release 1.3 (run top_spares_4), spares, taps and fill aside
CELL_BAR_BEFORE := 14200
CELL_GROWTH_TOP := place:$(TOP_DIR)/place.odb cts:$(TOP_DIR)/cts.odb groute:$(TOP_DIR)/groute.odb final:$(TOP_DIR)/final.odb
CELL_GROWTH_REGION := place:$(REGION_DIR)/3_place.odb cts:$(REGION_DIR)/4_cts.odb route:$(REGION_DIR)/5_route.odb final:$(REGION_DIR)/final.odb
.PHONY: cell-growth
cell-growth:
	@mkdir -p $(CELL_GROWTH_DIR)
	@fail=0; for level in top region; do \
	  if [ $$level = top ]; then stages="$(CELL_GROWTH_TOP)"; else stages="$(CELL_GROWTH_REGION)"; fi; files=; \
	  for entry in $$stages; do stage=$${entry%%:*}; db=$${entry#*:}; out=$(CELL_GROWTH_DIR)/$${level}_$$stage.csv; \
	    test -s $$db || { echo "$$db: no database"; fail=1; continue; }; \
	    TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) CELL_GROWTH_STAGE=$$stage CELL_GROWTH_DB=$$db CELL_GROWTH_OUT=$$out \
	      $(PNR) -exit scripts/cell_growth.tcl > $$out.log 2>&1 || { tail -n 5 $$out.log; fail=1; }; \
	    files="$$files $$out"; done; \
	  echo "$$level:"; $(PYTHON) scripts/cell_growth_table.py $$files > $(CELL_GROWTH_DIR)/$$level.rst \
	    && cat $(CELL_GROWTH_DIR)/$$level.rst || fail=1; \
	done; \
	CELL_BAR_DB=$(TOP_DIR)/final.odb CELL_BAR_BEFORE=$(CELL_BAR_BEFORE) CELL_BAR_REPORT=$(CELL_GROWTH_DIR)/bar.rpt \
	  $(PNR) -exit scripts/cell_bar.tcl > $(CELL_GROWTH_DIR)/bar.log 2>&1 || fail=1; \
	if tail -n 1 $(CELL_GROWTH_DIR)/bar.rpt 2>/dev/null | grep -q '^CELL BAR'; then cat $(CELL_GROWTH_DIR)/bar.rpt; \
	else tail -n 5 $(CELL_GROWTH_DIR)/bar.log; echo "cell bar: no verdict"; fail=1; fi; \
	exit $$fail

# port budgets of both levels, written to doc/budgets.rst from the SDCs, the RTL port lists and
# sign-off's port entries; check-budgets fails when the committed page no longer matches
.PHONY: budgets check-budgets
budgets:
	@$(PYTHON) scripts/port_budgets.py --out doc/budgets.rst

check-budgets:
	@$(PYTHON) scripts/port_budgets.py --check

# the worst paths of each class at both levels, for the run records
.PHONY: worst-paths
worst-paths:
	@mkdir -p $(OWN_DIR)
	@$(REGION_ENV) WORST_LEVEL=region WORST_OUT=$(OWN_DIR)/worst_paths_region.txt $(PNR) -exit scripts/worst_paths.tcl \
	  > $(OWN_DIR)/worst_paths_region.log 2>&1 || { tail -n 5 $(OWN_DIR)/worst_paths_region.log; exit 1; }
	@$(TOP_ENV) WORST_LEVEL=weymouth WORST_OUT=$(OWN_DIR)/worst_paths_weymouth.txt $(PNR) -exit scripts/worst_paths.tcl \
	  > $(OWN_DIR)/worst_paths_weymouth.log 2>&1 || { tail -n 5 $(OWN_DIR)/worst_paths_weymouth.log; exit 1; }
	@echo "worst paths in $(OWN_DIR)/worst_paths_region.txt and worst_paths_weymouth.txt"

# estimated against extracted slew on the top, which sets timing repair's slew margin
.PHONY: slew-gap slew-gap-groute
slew-gap:
	@mkdir -p $(OWN_DIR)
	@$(TOP_ENV) SLEW_GAP_OUT=$(OWN_DIR)/slew_gap.txt $(PNR) -exit scripts/slew_gap.tcl \
	  > $(OWN_DIR)/slew_gap.log 2>&1 || { tail -n 5 $(OWN_DIR)/slew_gap.log; exit 1; }
	@cat $(OWN_DIR)/slew_gap.txt

# the runs/runs.csv row of the top's last layout run: make run-row RUN=name
.PHONY: run-row
run-row:
	@test -n "$(RUN)" || { echo "run-row: set RUN"; exit 1; }
	@$(PYTHON) scripts/run_row.py --run $(RUN) --build $(BUILD)
slew-gap-groute:
	@mkdir -p $(OWN_DIR)
	@$(TOP_ENV) SLEW_GAP_ESTIMATE=global_routing SLEW_GAP_OUT=$(OWN_DIR)/slew_gap_groute.txt $(PNR) -exit scripts/slew_gap.tcl \
	  > $(OWN_DIR)/slew_gap_groute.log 2>&1 || { tail -n 5 $(OWN_DIR)/slew_gap_groute.log; exit 1; }
	@cat $(OWN_DIR)/slew_gap_groute.txt
