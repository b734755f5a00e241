# Continuous integration: every step in order, each timed, the first failure stopping the run

CI_DIR := $(BUILD)/ci
CI_SUMMARY := $(CI_DIR)/summary.txt
comma := ,
empty :=
space := $(empty) $(empty)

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

# The top is judged on its placed DEF where the top's flow has made one.
CI_TOP_PLACED := $(BUILD)/weymouth/3_place.def
ci_top_early = top=$(SYNTH_DIR)/weymouth/synth.v; \
	if [ -f $(CI_TOP_PLACED) ]; then top=$(CI_TOP_PLACED); fi; echo "ci: early run on $$top"; \
	$(call ci_signoff,so_weymouth_early,signoff/weymouth.toml,--early $$top)

# $(call ci_step,NAME,COMMAND)
# The step's output goes to $(CI_DIR)/logs/NAME.log, and its last lines to the console.
ci_step_body = start=$$(date +%s); \
	    { $(2); } > $(CI_DIR)/logs/$(1).log 2>&1; status=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    result=pass; \
	    if [ $$status -ne 0 ]; then result="FAIL (exit $$status)"; \
	    elif grep -q '^ci: skipped' $(CI_DIR)/logs/$(1).log; then result=skipped; fi; \
	    verdict=$$(grep -oE '^SIGNOFF [A-Z]+' $(CI_DIR)/logs/$(1).log | tail -n 1); \
	    printf '%-26s %8d   %s\n' $(1) $$seconds "$$result$${verdict:+, $$verdict}" >> $(CI_SUMMARY); \
	    if [ $$status -ne 0 ]; then \
	      tail -n 40 $(CI_DIR)/logs/$(1).log; echo; cat $(CI_SUMMARY); \
	      echo "CI FAIL at $(1), see $(CI_DIR)/logs/$(1).log"; \
	      echo "ci: $$(awk '$$3 ~ /^pass/' $(CI_SUMMARY) | wc -l) passed, 1 failed"; exit 1; \
	    fi; \
	    tail -n 3 $(CI_DIR)/logs/$(1).log | cut -c1-200

define ci_step
	@echo "ci: $(1)"
	@$(call ci_step_body,$(1),$(2))
endef

# $(call ci_pair,NAME1,COMMAND1,NAME2,COMMAND2)
# Two steps that share no files run side by side, and both must pass.
define ci_pair
	@echo "ci: $(1) and $(3), side by side"
	@( $(call ci_step_body,$(1),$(2)) ) & first=$$!; \
	  ( $(call ci_step_body,$(3),$(4)) ) & second=$$!; \
	  wait $$first; first_status=$$?; wait $$second; second_status=$$?; \
	  test $$first_status -eq 0 -a $$second_status -eq 0
endef

.PHONY: ci
ci:
	@mkdir -p $(CI_DIR)/logs
	@printf '%-26s %8s   %s\n' step seconds result > $(CI_SUMMARY)
	@date +%s > $(CI_DIR)/start
	$(call ci_pair,so_weymouth,$(call ci_signoff,so_weymouth,signoff/weymouth.toml,--only lock$(comma)design$(comma)bench$(subst $(space),,$(addprefix $(comma),$(CI_MUTANTS)))),check_mask_mutants,$(call ci_own_check,check_mask_mutants,check-mask-mutants))
	$(call ci_step,so_region,$(call ci_signoff,so_region,signoff/region.toml,--only lock$(comma)design$(comma)bench))
	$(call ci_pair,bench_start,$(MAKE) --no-print-directory bench-start,bench_region,$(MAKE) --no-print-directory bench-region bench-region-selftest)
	$(call ci_step,synth_region,$(MAKE) --no-print-directory synth-region)
	$(call ci_step,synth_top,$(MAKE) --no-print-directory synth-top)
	$(call ci_step,place_region,$(MAKE) --no-print-directory place-region)
	$(call ci_step,equiv_place_region,$(MAKE) --no-print-directory equiv-place-region)
	$(call ci_step,so_region_early,$(call ci_signoff,so_region_early,signoff/region.toml,--early $(BUILD)/region/3_place.def))
	$(call ci_step,so_weymouth_early,$(ci_top_early))
	$(call ci_step,layout_region,$(MAKE) --no-print-directory region)
	$(call ci_step,layout_top,$(MAKE) --no-print-directory top)
	$(call ci_step,handoff,$(MAKE) --no-print-directory handoff)
	$(call ci_pair,so_region_routed,$(call ci_signoff,so_region_routed,signoff/region.toml,--only slack$(comma)electrical$(comma)clocks),so_weymouth_routed,$(call ci_signoff,so_weymouth_routed,signoff/weymouth.toml,--only slack$(comma)electrical$(comma)clocks$(comma)structure$(comma)crossings))
	$(call ci_step,check_floorplan_region,$(call ci_own_check,check_floorplan_region,check-floorplan-region))
	$(call ci_step,check_spare_reach,$(MAKE) --no-print-directory check-spare-reach-tests check-spare-reach)
	$(call ci_step,check_trunk,$(call ci_own_check,check_trunk,check-trunk))
	$(call ci_step,cell_growth,$(call ci_own_check,cell_growth,cell-growth))
	$(call ci_step,check_utilisation,$(call ci_own_check,check_utilisation,check-utilisation))
	$(call ci_step,bus_plan,$(MAKE) --no-print-directory flat-timing check-flat-timing-tests && $(call ci_own_check,bus_plan,check-bus-plan))
	$(call ci_step,check_tests,$(call ci_own_check,check_tests,check-tests))
	$(call ci_step,check_budgets,$(call ci_own_check,check_budgets,check-budgets))
	$(call ci_step,strap_ends,$(MAKE) --no-print-directory check-strap-ends-tests check-strap-ends)
	$(call ci_step,check_signoff_tests,$(call ci_own_check,check_signoff_tests,check-signoff-tests))
	$(call ci_step,check_reset_x,$(call ci_own_check,check_reset_x,check-reset-x))
	@printf '%-26s %8d\n' total $$(( $$(date +%s) - $$(cat $(CI_DIR)/start) )) >> $(CI_SUMMARY)
	@echo; cat $(CI_SUMMARY); echo "CI PASS"
	@echo "ci: $$(awk '$$3 ~ /^pass/' $(CI_SUMMARY) | wc -l) passed, 0 failed, $$(awk '$$3 == "skipped"' $(CI_SUMMARY) | wc -l) skipped"
