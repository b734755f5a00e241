# Checks of the stub-mask ECO: its nets against sign-off, and the mutants of its patch

# sign-off's count of rerouted nets against the ECO's own list
ECO_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/weymouth_eco/report.json

.PHONY: check-eco-nets
check-eco-nets:
	@$(PYTHON) scripts/eco_nets_check.py --report $(ECO_SIGNOFF_REPORT) --nets $(ECO_DIR)/eco_nets.txt

# every mutant of the RTL patch's own lines, each with the thirteen runs of design_eco.json
ECO_MUTANTS_JOBS ?= 4

.PHONY: check-eco-mutants
check-eco-mutants: $(ECO_SRC)/applied
	@mkdir -p $(ECO_DIR)
	@$(PYTHON) scripts/eco_mutants.py --src $(ECO_SRC) --patch eco/stub_mask_rtl.patch --design design_eco.json \
	  --extra-run "$(ECO_EXTRA_RUN)" --work $(ECO_DIR)/mutants --verilator $(VERILATOR) --jobs $(ECO_MUTANTS_JOBS) | tee $(ECO_DIR)/mutants.txt; \
	  exit $${PIPESTATUS[0]}

# The stub mask's own run stands beside the design file's twelve, as an extra bench of the ECO
# top's sign-off configuration.
ECO_EXTRA_RUN := +test=stub_mask

# the runs of design_eco.json and the extra run on the patched copy, in Verilator as sign-off builds the bench and
# in the four-state simulator
ECO_BENCH_DIR := $(ECO_DIR)/tb
ECO_BENCH_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(r.replace("+", "").replace(" ", ",") for r in json.load(open("design_eco.json"))["bench"]["plusargs"]))') $(subst +,,$(ECO_EXTRA_RUN))
ECO_BENCH_RTL := $(addprefix $(ECO_SRC)/,$(ALL_RTL))
ECO_BENCH_SOURCES := $(addprefix $(ECO_SRC)/,$(BENCH_SOURCES))

.PHONY: bench-eco bench-eco-sim

$(ECO_BENCH_DIR)/verilator/Vweymouth_tb: $(ECO_SRC)/applied $(KIT_MODELS)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_BENCH_FLAGS) -Mdir $(@D) $(ECO_BENCH_RTL) $(KIT_MODELS) $(ECO_BENCH_SOURCES) \
		> $(@D)/build.log 2>&1 || { grep -A4 '%Error' $(@D)/build.log | head -n 40; exit 1; }

bench-eco: $(ECO_BENCH_DIR)/verilator/Vweymouth_tb
	@for run in $(ECO_BENCH_RUNS); do \
	  $< $(call run_plusargs,$$run) $(BENCH_VERILATOR_ARGS) > $(ECO_BENCH_DIR)/verilator/$$run.log 2>&1 || true; done
	$(call check_runs,$(foreach run,$(ECO_BENCH_RUNS),$(ECO_BENCH_DIR)/verilator/$(run).log))

$(ECO_BENCH_DIR)/sim/files.f: $(ECO_SRC)/applied $(KIT_MODELS)
	@mkdir -p $(@D)
	printf '%s\n' $(ECO_BENCH_RTL) $(KIT_MODELS) $(ECO_BENCH_SOURCES) > $@

bench-eco-sim: $(ECO_BENCH_DIR)/sim/files.f
	@for run in $(ECO_BENCH_RUNS); do \
	  $(call SIM_RUN,$<,weymouth_tb) $(call run_plusargs,$$run) \
	    > $(ECO_BENCH_DIR)/sim/$$run.log 2>&1 || true; done
	$(call check_runs,$(foreach run,$(ECO_BENCH_RUNS),$(ECO_BENCH_DIR)/sim/$(run).log))

# the clock trunk's arrival at each region pin, the ECO top against the 1.3 top
.PHONY: check-eco-trunk
check-eco-trunk: $(foreach corner,slow fast,$(TOP_DIR)/reports/clock_final_$(corner).rpt $(ECO_DIR)/reports/clock_eco_$(corner).rpt)
	@$(PYTHON) scripts/eco_trunk_check.py \
	  $(foreach corner,slow fast,--pair $(corner) $(TOP_DIR)/reports/clock_final_$(corner).rpt $(ECO_DIR)/reports/clock_eco_$(corner).rpt)

# The extra run on both netlists of the ECO top, as sign-off's gatesim does for the design
# file's twelve. Run inside eco-checks, whose settings point the netlist builds at the ECO top
# and the patched bench.
.PHONY: check-eco-netlist-runs
check-eco-netlist-runs:
	@fail=0; for stage in synth final; do \
	  $(MAKE) --no-print-directory $(LATENCY_DIR)/$$stage/obj/Vweymouth_tb || { fail=1; continue; }; \
	  $(LATENCY_DIR)/$$stage/obj/Vweymouth_tb $(ECO_EXTRA_RUN) +period_ns=$(BENCH_PERIOD) $(NETLIST_RUN_FLAGS) \
	    > $(LATENCY_DIR)/$$stage/extra_run.log 2>&1; \
	  if grep -q '^BENCH PASS$$' $(LATENCY_DIR)/$$stage/extra_run.log && \
	     ! grep -q 'BENCH FAIL\|%Error' $(LATENCY_DIR)/$$stage/extra_run.log; then \
	    echo "PASS $$stage netlists $(ECO_EXTRA_RUN)"; \
	  else echo "FAIL $$stage netlists $(ECO_EXTRA_RUN), see $(LATENCY_DIR)/$$stage/extra_run.log"; fail=1; fi; \
	done; exit $$fail
