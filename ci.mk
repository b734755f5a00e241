# Continuous integration: every step in order, each timed, the first failure stopping the run

CI_DIR := $(BUILD)/ci
CI_SUMMARY := $(CI_DIR)/summary.txt
comma := ,
empty :=
space := $(empty) $(empty)

# The aim for the whole run, in seconds. The steps' budgets below sum to 1,195 s, steps that
# run side by side counted once at the longer budget.
CI_AIM := 1200

# Coverage and mutants of the top's bench, which also covers the regions where they stand
CI_MUTANTS ?= coverage mutants

# A run with --only or --early can at best be PARTIAL, and OPEN means that all that failed is
# pending. The exit code tells FAIL and ERROR, and a run that printed no verdict fails too.
# $(call ci_signoff,OUT,CONFIG,OPTIONS)
ci_signoff = $(SIGNOFF) run $(2) -j $(THREADS) $(3) --out $(CI_DIR)/$(1) \
	&& tail -n 1 $(CI_DIR)/logs/$(1).log | grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL) '

# The own checks are required once scripts/checks.mk exists. A missing target fails, and so
# does one that is only declared phony, which make would pass with nothing done.
# $(call ci_own_check,STEP,TARGET)
ci_own_check = if [ -f scripts/checks.mk ]; then $(MAKE) --no-print-directory $(2) \
	&& { ! grep -q "Nothing to be done for '$(2)'" $(CI_DIR)/logs/$(1).log || { echo "ci: $(2) has no recipe"; false; }; }; \
	else echo "ci: skipped, there is no scripts/checks.mk"; fi

# The top is placed only on the routed region's views, which CI does not make, so its early
# run reads the synthesized netlist.
ci_top_early = $(call ci_signoff,so_weymouth_early,signoff/weymouth.toml,--early $(SYNTH_DIR)/weymouth/synth.v)

# $(call ci_step,NAME,BUDGET,COMMAND)
# The step's output goes to $(CI_DIR)/logs/NAME.log, and its last lines to the console. BUDGET
# is the step's time in seconds in the plan; a step over it is marked, and does not fail.
ci_step_body = start=$$(date +%s); \
	    { $(3); } > $(CI_DIR)/logs/$(1).log 2>&1; status=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    result=pass; \
	    if [ $$status -ne 0 ]; then result="FAIL (exit $$status)"; \
	    elif grep -q '^ci: skipped' $(CI_DIR)/logs/$(1).log; then result=skipped; fi; \
	    verdict=$$(grep -oE '^SIGNOFF [A-Z]+' $(CI_DIR)/logs/$(1).log | tail -n 1); \
	    over=; [ $$seconds -le $(2) ] || over=", over budget"; \
	    printf '%-26s %8d %8d   %s\n' $(1) $$seconds $(2) "$$result$${verdict:+, $$verdict}$$over" >> $(CI_SUMMARY); \
	    if [ $$status -ne 0 ]; then \
	      tail -n 40 $(CI_DIR)/logs/$(1).log; echo; cat $(CI_SUMMARY); \
	      echo "CI FAIL at $(1), see $(CI_DIR)/logs/$(1).log"; \
	      echo "ci: $$(awk '$$4 ~ /^pass/' $(CI_SUMMARY) | wc -l) passed, 1 failed"; exit 1; \
	    fi; \
	    tail -n 3 $(CI_DIR)/logs/$(1).log | cut -c1-200

define ci_step
	@echo "ci: $(1)"
	@$(call ci_step_body,$(1),$(2),$(3))
endef

# $(call ci_pair,NAME1,BUDGET1,COMMAND1,NAME2,BUDGET2,COMMAND2)
# Two steps that share no files run side by side, and both must pass.
define ci_pair
	@echo "ci: $(1) and $(4), side by side"
	@( $(call ci_step_body,$(1),$(2),$(3)) ) & first=$$!; \
	  ( $(call ci_step_body,$(4),$(5),$(6)) ) & second=$$!; \
	  wait $$first; first_status=$$?; wait $$second; second_status=$$?; \
	  test $$first_status -eq 0 -a $$second_status -eq 0
endef

.PHONY: ci
ci:
	@mkdir -p $(CI_DIR)/logs
	@printf '%-26s %8s %8s   %s\n' step seconds budget result > $(CI_SUMMARY)
	@date +%s > $(CI_DIR)/start
	$(call ci_pair,so_weymouth,355,$(call ci_signoff,so_weymouth,signoff/weymouth.toml,--only lock$(comma)design$(comma)bench$(subst $(space),,$(addprefix $(comma),$(CI_MUTANTS)))),check_mask_mutants,345,$(call ci_own_check,check_mask_mutants,check-mask-mutants))
	$(call ci_pair,so_region,70,$(call ci_signoff,so_region,signoff/region.toml,--only lock$(comma)design$(comma)bench),check_region_mutants,280,$(call ci_own_check,check_region_mutants,check-region-mutants))
	$(call ci_pair,bench_start,130,$(MAKE) --no-print-directory bench-start,bench_region,210,$(MAKE) --no-print-directory bench-region bench-region-selftest)
	$(call ci_step,synth_region,15,$(MAKE) --no-print-directory synth-region)
	$(call ci_step,synth_top,15,$(MAKE) --no-print-directory synth-top)
	$(call ci_step,place_region,30,$(MAKE) --no-print-directory place-region)
	$(call ci_step,equiv_place_region,20,$(MAKE) --no-print-directory equiv-place-region)
	$(call ci_step,so_region_early,30,$(call ci_signoff,so_region_early,signoff/region.toml,--early $(BUILD)/region/3_place.def))
	$(call ci_step,so_weymouth_early,30,$(ci_top_early))
	$(call ci_step,check_floorplan_region,10,$(call ci_own_check,check_floorplan_region,check-floorplan-region))
	$(call ci_step,check_lef_outline,10,$(MAKE) --no-print-directory check-lef-outline-tests check-lef-outline)
	$(call ci_step,check_region_reach,55,$(MAKE) --no-print-directory check-region-reach-tests check-region-reach)
	$(call ci_step,check_region_lint,10,$(MAKE) --no-print-directory check-region-lint-tests check-region-lint)
	$(call ci_step,check_tests,60,$(call ci_own_check,check_tests,check-tests))
	$(call ci_step,check_budgets,10,$(call ci_own_check,check_budgets,check-budgets))
	$(call ci_step,check_signoff_tests,45,$(call ci_own_check,check_signoff_tests,check-signoff-tests))
	$(call ci_step,check_reset_x,10,$(call ci_own_check,check_reset_x,check-reset-x))
	$(call ci_step,check_reset_crossings,25,$(MAKE) --no-print-directory check-reset-crossings-tests check-reset-crossings)
	@printf '%-26s %8d %8d\n' total $$(( $$(date +%s) - $$(cat $(CI_DIR)/start) )) $(CI_AIM) >> $(CI_SUMMARY)
	@echo; cat $(CI_SUMMARY); echo "CI PASS"
	@echo "ci: $$(awk '$$4 ~ /^pass/' $(CI_SUMMARY) | wc -l) passed, 0 failed, $$(awk '$$4 == "skipped"' $(CI_SUMMARY) | wc -l) skipped"
