# make signoff: both levels to GDS and their hand-off views, the sign-off command at each level
# (the region first, one run at a time), then the own checks on the top.
#
# Every step runs even when an earlier one fails, and the target fails unless every step
# passed. An own check that ends OPEN (its misses all on the pending list) passes CI but not
# this target, as a sign-off run that ends OPEN is not signed off. A sign-off run is repeated only when a committed file or a layout result changed:
# its stamp covers every file that git lists, documents and run records aside, and the runs
# depend on the final layouts.

SIGNOFF_OUT ?= $(BUILD)/signoff
SIGNOFF_JOBS ?= $(THREADS)
# --record renews runs/signoff.csv, which is then committed
SIGNOFF_FLAGS ?=
# Documents and run records are left out, but for the figures that a run compares.
SIGNOFF_COMMITTED := $(filter-out README.md %.rst %.png runs/%,$(shell git ls-files 2>/dev/null)) \
	$(wildcard runs/signoff.csv)
ifeq ($(strip $(SIGNOFF_COMMITTED)),)
SIGNOFF_COMMITTED := $(wildcard rtl/* tb/*.sv constraints/* signoff/* designs/* design.json runs/signoff.csv)
endif
$(eval $(call content_stamp,signoff_inputs,$(SIGNOFF_COMMITTED)))

# $(SIGNOFF_OUT)/LEVEL.verdict holds the run's last line, SIGNOFF and its verdict.
$(SIGNOFF_OUT)/region.verdict: $(BUILD)/stamps/signoff_inputs.sum $(REGION_DIR)/final.def \
		$(REGION_DIR)/final.gds $(SYNTH_DIR)/region/synth.v
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $@
	@git describe --always --dirty > $(SIGNOFF_OUT)/region.commit 2>/dev/null || echo unknown > $(SIGNOFF_OUT)/region.commit
	-$(SIGNOFF) run signoff/region.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/region > $(SIGNOFF_OUT)/region.log 2>&1
	@grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_OUT)/region.log | tail -n 1 > $@.tmp; \
	  test -s $@.tmp || echo "SIGNOFF ERROR region: the run printed no verdict" > $@.tmp; mv $@.tmp $@

$(SIGNOFF_OUT)/weymouth.verdict: $(SIGNOFF_OUT)/region.verdict $(BUILD)/stamps/signoff_inputs.sum \
		$(TOP_DIR)/final.def $(TOP_DIR)/final.gds $(SYNTH_DIR)/weymouth/synth.v
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $@
	@git describe --always --dirty > $(SIGNOFF_OUT)/weymouth.commit 2>/dev/null || echo unknown > $(SIGNOFF_OUT)/weymouth.commit
	-$(SIGNOFF) run signoff/weymouth.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/weymouth > $(SIGNOFF_OUT)/weymouth.log 2>&1
	@grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_OUT)/weymouth.log | tail -n 1 > $@.tmp; \
	  test -s $@.tmp || echo "SIGNOFF ERROR weymouth: the run printed no verdict" > $@.tmp; mv $@.tmp $@

OWN_CHECKS := flat-timing check-flat-timing-tests check-bus-plan clock-report check-trunk check-trunk-tests check-utilisation \
	check-scan-shift check-netlist-latency check-reset-x check-reset-crossings check-reset-crossings-tests \
	check-mask-mutants check-region-mutants \
	check-floorplan-region check-lef-outline check-lef-outline-tests check-region-insertion \
	check-region-insertion-tests check-region-reach check-region-reach-routed check-region-reach-tests check-region-lint check-region-lint-tests check-bench-additions check-bench-additions-tests check-region-clock-tests \
	check-strap-ends check-spare-reach check-spare-reach-routed \
	check-spare-reach-tests cell-growth

.PHONY: signoff
signoff:
	@$(MAKE) --no-print-directory region top handoff
	@$(MAKE) --no-print-directory $(SIGNOFF_OUT)/weymouth.verdict
	@mkdir -p $(SIGNOFF_OUT)
	@fail=0; for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_OUT)/$$check.log 2>&1; then result=pass; \
	    if grep -qE '^[A-Z ]+ OPEN$$' $(SIGNOFF_OUT)/$$check.log; then result="open (pending items)"; fail=1; fi; \
	  else result=FAIL; fail=1; fi; printf '%-26s %s\n' $$check "$$result"; done > $(SIGNOFF_OUT)/own_checks.txt; \
	  echo; cat $(SIGNOFF_OUT)/region.verdict $(SIGNOFF_OUT)/weymouth.verdict $(SIGNOFF_OUT)/own_checks.txt; \
	  for level in region weymouth; do grep -q '^SIGNOFF PASS ' $(SIGNOFF_OUT)/$$level.verdict || fail=1; done; \
	  if [ $$fail -eq 0 ]; then echo "make signoff: both levels signed off, own checks pass"; \
	  else echo "make signoff: not signed off, see $(SIGNOFF_OUT)"; exit 1; fi

# Short excerpts of the last whole runs for the repository: each check's verdict line, its
# notes and failures, and the figures, with the commit that the run was made on.
.PHONY: signoff-excerpts
signoff-excerpts:
	@for level in region weymouth; do \
	  test -s $(SIGNOFF_OUT)/$$level.log || { echo "$(SIGNOFF_OUT)/$$level.log: no run"; exit 1; }; \
	  grep -qE '^SIGNOFF [A-Z]+' $(SIGNOFF_OUT)/$$level.log || { echo "$(SIGNOFF_OUT)/$$level.log: no verdict"; exit 1; }; \
	  { echo "# Excerpt of the whole sign-off run of $$level, written by 'make signoff-excerpts'"; \
	    echo "# from $(SIGNOFF_OUT)/$$level.log; run on checkout $$(cat $(SIGNOFF_OUT)/$$level.commit 2>/dev/null || echo unknown)"; \
	    grep -vE '^signoff [0-9.a-z]+: ' $(SIGNOFF_OUT)/$$level.log \
	      | sed 's#$(realpath $(BUILD))#build#g; s#$(abspath $(BUILD))#build#g; s#$(CURDIR)/##g'; \
	  } > runs/signoff_$$level.txt; echo "runs/signoff_$$level.txt"; done

# The routed pictures in the documents, scaled down from each level's final picture
DOC_PICTURE_WIDTH := 800
.PHONY: doc-pictures
doc-pictures: doc/images/weymouth_routed.png doc/images/region_routed.png doc/images/region_clock_tree.png
doc/images/weymouth_routed.png: $(TOP_DIR)/final.png
	convert $< -resize $(DOC_PICTURE_WIDTH)x -colors 256 $@
doc/images/region_routed.png: $(REGION_DIR)/final.png
	convert $< -resize $(DOC_PICTURE_WIDTH)x -colors 256 $@
doc/images/region_clock_tree.png: $(REGION_DIR)/clock_tree.png
	convert $< -resize $(DOC_PICTURE_WIDTH)x -colors 256 $@
