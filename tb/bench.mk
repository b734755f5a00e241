# Bench of the top: Verilator and simulator runs, the model's own test, the bench's self-test
.PHONY: bench bench-sim bench-model bench-selftest bench-start bench-region bench-region-selftest

BENCH_JOBS ?= 2
BENCH_PERIOD ?= 13.333
# the first error stops a Verilator run unless this allows more
BENCH_VERILATOR_ARGS ?= +verilator+error+limit+50

TB_DIR := $(BUILD)/tb
BENCH_SOURCES := tb/weymouth_model.sv tb/weymouth_tb.sv
KIT_MODELS := tb/models/sky130_fd_sc_hd__sdlclkp_1.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
VERILATOR_BENCH_FLAGS := --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	-Wno-TIMESCALEMOD --top-module weymouth_tb

# one run for each plusargs entry of design.json, named as the sign-off names it
BENCH_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(r.replace("+", "").replace(" ", ",") for r in json.load(open("design.json"))["bench"]["plusargs"]))')
run_plusargs = $$(echo $(1) | sed 's/^/+/; s/,/ +/g') +period_ns=$(BENCH_PERIOD)

# A run passes when its last line is BENCH PASS and nothing printed an error. Verilator's own
# closing lines (starting with "- ") are left out. Failing runs are listed, and the target
# fails after all runs have been made.
define check_runs
	@fail=0; for log in $(1); do \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E '%Error|Error:|BENCH FAIL' $$log; then \
	    echo "PASS $$log"; else echo "FAIL $$log"; fail=1; fi; done; exit $$fail
endef

# Verilator, as the sign-off runs it
$(TB_DIR)/verilator/Vweymouth_tb: $(ALL_RTL) $(KIT_MODELS) $(BENCH_SOURCES)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_BENCH_FLAGS) -Mdir $(@D) $(ALL_RTL) $(KIT_MODELS) $(BENCH_SOURCES) > $(@D)/build.log 2>&1 \
		|| { grep -A4 '%Error' $(@D)/build.log | head -n 40; exit 1; }

bench: $(TB_DIR)/verilator/Vweymouth_tb
	@for run in $(BENCH_RUNS); do \
	  $< $(call run_plusargs,$$run) $(BENCH_VERILATOR_ARGS) > $(TB_DIR)/verilator/$$run.log 2>&1 || true; done
	$(call check_runs,$(foreach run,$(BENCH_RUNS),$(TB_DIR)/verilator/$(run).log))

# Every run from all ones and from random starts, as the gate-level runs start, on the RTL.
# BENCH_STARTS names them: ones, or seedN for random values from Verilator's seed N.
BENCH_STARTS ?= ones seed1 seed2 seed3
start_plusargs = $$(case $(1) in ones) echo +verilator+rand+reset+1;; \
	seed*) echo +verilator+rand+reset+2 +verilator+seed+$$(echo $(1) | sed 's/^seed//');; esac)

$(TB_DIR)/start/Vweymouth_tb: $(ALL_RTL) $(KIT_MODELS) $(BENCH_SOURCES)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_BENCH_FLAGS) --x-initial unique --x-assign unique -Mdir $(@D) \
		$(ALL_RTL) $(KIT_MODELS) $(BENCH_SOURCES) > $(@D)/build.log 2>&1 \
		|| { grep -A4 '%Error' $(@D)/build.log | head -n 40; exit 1; }

bench-start: $(TB_DIR)/start/Vweymouth_tb
	@for start in $(BENCH_STARTS); do for run in $(BENCH_RUNS); do \
	  $< $(call run_plusargs,$$run) $(call start_plusargs,$$start) \
	    > $(TB_DIR)/start/$$run.$$start.log 2>&1 || true; done; done
	$(call check_runs,$(foreach start,$(BENCH_STARTS),$(foreach run,$(BENCH_RUNS),$(TB_DIR)/start/$(run).$(start).log)))

# the simulator, four-state
$(TB_DIR)/sim/files.f: $(ALL_RTL) $(KIT_MODELS) $(BENCH_SOURCES)
	@mkdir -p $(@D)
	printf '%s\n' $(ALL_RTL) $(KIT_MODELS) $(BENCH_SOURCES) > $@

bench-sim: $(TB_DIR)/sim/files.f
	@for run in $(BENCH_RUNS); do \
	  $(call SIM_RUN,$<,weymouth_tb) $(call run_plusargs,$$run) \
	    > $(TB_DIR)/sim/$$run.log 2>&1 || true; done
	$(call check_runs,$(foreach run,$(BENCH_RUNS),$(TB_DIR)/sim/$(run).log))

# the model alone, against cases worked by hand
$(TB_DIR)/model/Vmodel_tb: rtl/weymouth_pkg.sv tb/weymouth_model.sv tb/model_tb.sv
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module model_tb \
		-Mdir $(@D) $^ > $(@D)/build.log 2>&1 || { grep -A4 '%Error' $(@D)/build.log | head -n 40; exit 1; }

bench-model: $(TB_DIR)/model/Vmodel_tb
	$< > $(TB_DIR)/model/run.log 2>&1 || true
	$(call check_runs,$(TB_DIR)/model/run.log)

# The bench against a behavioural top made from the model: clean, it must pass every run,
# and with each planted fault some run must fail.
SELFTEST_FAULTS := 0 1 2 3 4 5 6 7 8
SELFTEST_SOURCES := rtl/weymouth_pkg.sv rtl/reset_sync.sv tb/weymouth_model.sv tb/selftest/weymouth_behav.sv tb/weymouth_tb.sv

$(TB_DIR)/selftest/fault%/Vweymouth_tb: $(SELFTEST_SOURCES)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_BENCH_FLAGS) -DBEHAV_FAULT=$* -Mdir $(@D) $(SELFTEST_SOURCES) > $(@D)/build.log 2>&1 \
		|| { grep -A4 '%Error' $(@D)/build.log | head -n 40; exit 1; }

bench-selftest: $(foreach f,$(SELFTEST_FAULTS),$(TB_DIR)/selftest/fault$(f)/Vweymouth_tb)
	@for f in $(SELFTEST_FAULTS); do for run in $(BENCH_RUNS); do \
	  $(TB_DIR)/selftest/fault$$f/Vweymouth_tb $(call run_plusargs,$$run) > $(TB_DIR)/selftest/fault$$f/$$run.log 2>&1 || true; \
	done; done
	$(call check_runs,$(foreach run,$(BENCH_RUNS),$(TB_DIR)/selftest/fault0/$(run).log))
	@for f in $(filter-out 0,$(SELFTEST_FAULTS)); do \
	  caught=$$(grep -L 'BENCH PASS' $(TB_DIR)/selftest/fault$$f/test=*.log | wc -l); \
	  echo "fault $$f: $$caught runs fail"; [ $$caught -gt 0 ] || exit 1; done

# The region alone at its own pins, in Verilator from zeros, all ones and random starts, and
# in the simulator
REGION_BENCH_SOURCES := tb/weymouth_model.sv tb/region_tb.sv
REGION_BENCH_SEEDS ?= 1 2 3
REGION_STARTS := zeros ones seed1

$(TB_DIR)/region/Vregion_tb: $(REGION_RTL) tb/models/sky130_fd_sc_hd__sdlclkp_1.v $(REGION_BENCH_SOURCES)
	@mkdir -p $(@D)
	$(VERILATOR) $(subst weymouth_tb,region_tb,$(VERILATOR_BENCH_FLAGS)) --x-initial unique --x-assign unique \
		-Mdir $(@D) $^ > $(@D)/build.log 2>&1 || { grep -A4 '%Error' $(@D)/build.log | head -n 40; exit 1; }

$(TB_DIR)/region-sim/files.f: $(REGION_RTL) tb/models/sky130_fd_sc_hd__sdlclkp_1.v $(REGION_BENCH_SOURCES)
	@mkdir -p $(@D)
	printf '%s\n' $^ > $@

bench-region: $(TB_DIR)/region/Vregion_tb $(TB_DIR)/region-sim/files.f
	@for seed in $(REGION_BENCH_SEEDS); do for start in $(REGION_STARTS); do \
	  $< +seed=$$seed +period_ns=$(BENCH_PERIOD) $$(case $$start in ones) echo +verilator+rand+reset+1;; \
	    seed*) echo +verilator+rand+reset+2 +verilator+seed+$${start#seed};; esac) \
	    > $(TB_DIR)/region/seed=$$seed.$$start.log 2>&1 || true; done; \
	  $(call SIM_RUN,$(TB_DIR)/region-sim/files.f,region_tb) +seed=$$seed +period_ns=$(BENCH_PERIOD) \
	    > $(TB_DIR)/region-sim/seed=$$seed.log 2>&1 || true; done
	$(call check_runs,$(foreach seed,$(REGION_BENCH_SEEDS),$(foreach start,$(REGION_STARTS),$(TB_DIR)/region/seed=$(seed).$(start).log) $(TB_DIR)/region-sim/seed=$(seed).log))

# The region bench against the faults of tests/cases/region_bench_faults.txt, each planted in a
# copy of the RTL: a fault that changes no line, or that no run catches, fails the target.
REGION_FAULTS := tests/cases/region_bench_faults.txt

bench-region-selftest: $(REGION_RTL) tb/models/sky130_fd_sc_hd__sdlclkp_1.v $(REGION_BENCH_SOURCES) $(REGION_FAULTS)
	@rm -rf $(TB_DIR)/region-faults; n=0; fail=0; \
	while IFS=$$'\t' read -r file edit what; do \
	  case "$$file" in ''|'#'*) continue;; esac; n=$$((n + 1)); dir=$(TB_DIR)/region-faults/fault$$n; \
	  mkdir -p $$dir/rtl; cp $(REGION_RTL) $$dir/rtl/; sed -i "$$edit" $$dir/$$file; \
	  if cmp -s $$file $$dir/$$file; then echo "FAIL fault $$n ($$what): the edit changed nothing"; fail=1; continue; fi; \
	  if ! $(VERILATOR) $(subst weymouth_tb,region_tb,$(VERILATOR_BENCH_FLAGS)) -Mdir $$dir/obj \
	      $(addprefix $$dir/,$(REGION_RTL)) tb/models/sky130_fd_sc_hd__sdlclkp_1.v $(REGION_BENCH_SOURCES) \
	      > $$dir/build.log 2>&1; then echo "FAIL fault $$n ($$what): the bench did not build"; fail=1; continue; fi; \
	  caught=0; for seed in $(REGION_BENCH_SEEDS); do \
	    $$dir/obj/Vregion_tb +seed=$$seed +period_ns=$(BENCH_PERIOD) > $$dir/seed=$$seed.log 2>&1; \
	    [ "$$(grep -v '^- ' $$dir/seed=$$seed.log | tail -n 1)" = "BENCH PASS" ] || caught=$$((caught + 1)); done; \
	  if [ $$caught -gt 0 ]; then echo "fault $$n ($$what): $$caught runs fail"; \
	  else echo "FAIL fault $$n ($$what): every run passes"; fail=1; fi; \
	done < $(REGION_FAULTS); \
	[ $$n -gt 0 ] || { echo "FAIL no fault in $(REGION_FAULTS)"; fail=1; }; exit $$fail

# Figures of the interface measured at the top's ports on the RTL (tb/interface_figures_tb.sv),
# written to runs/interface_figures.txt with the commit they were measured on
.PHONY: interface-figures
$(TB_DIR)/figures/Vinterface_figures_tb: $(ALL_RTL) $(KIT_MODELS) tb/interface_figures_tb.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(subst weymouth_tb,interface_figures_tb,$(VERILATOR_BENCH_FLAGS)) -Mdir $(@D) $^ > $(@D)/build.log 2>&1 \
		|| { grep -A4 '%Error' $(@D)/build.log | head -n 40; exit 1; }

interface-figures: $(TB_DIR)/figures/Vinterface_figures_tb
	@$< > $(TB_DIR)/figures/run.log 2>&1 || true
	@if [ "$$(grep -v '^- ' $(TB_DIR)/figures/run.log | tail -n 1)" != "FIGURES DONE" ]; then \
	  grep -v '^- ' $(TB_DIR)/figures/run.log | tail -n 5; echo "interface-figures: the run did not finish"; exit 1; fi
	@{ echo "# Interface figures, written by 'make interface-figures' from tb/interface_figures_tb.sv"; \
	  echo "# on the RTL of checkout $$(git describe --always --dirty 2>/dev/null || echo unknown)"; \
	  grep '^FIGURE ' $(TB_DIR)/figures/run.log; } > $(TB_DIR)/figures/interface_figures.txt
	@cp $(TB_DIR)/figures/interface_figures.txt runs/interface_figures.txt
	@cat runs/interface_figures.txt
