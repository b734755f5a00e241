# Spare reach of the region, on the placed layout and on the routed one with its extracted wires

REGION_REACH_DIR := $(BUILD)/checks/region_reach

# $(call region_reach,NAME,DATABASE,SPEF,EXTRA)
define region_reach
	@mkdir -p $(REGION_REACH_DIR)
	@rm -f $(REGION_REACH_DIR)/$(1).rpt
	@$(REGION_ENV) REACH_DB=$(2) REACH_SPEF=$(3) REACH_REPORT=$(REGION_REACH_DIR)/$(1).rpt $(4) \
	  $(PNR) -exit scripts/region_reach.tcl > $(REGION_REACH_DIR)/$(1).log 2>&1; status=$$?; \
	  if [ -s $(REGION_REACH_DIR)/$(1).rpt ]; then cat $(REGION_REACH_DIR)/$(1).rpt; else tail -n 20 $(REGION_REACH_DIR)/$(1).log; fi; \
	  exit $$status
endef

.PHONY: check-region-reach check-region-reach-routed check-region-reach-tests
check-region-reach: $(REGION_DIR)/4_cts.odb
	$(call region_reach,placed,$(REGION_DIR)/4_cts.odb,,)

check-region-reach-routed: $(REGION_DIR)/final.odb $(REGION_DIR)/region_slow.lib
	$(call region_reach,routed,$(REGION_DIR)/final.odb,$(REGION_DIR)/region_slow.spef,)

# The placed region is judged with its clock tree, since the tap nets into clock gates are
# sized once the tree stands. The check must fail there with the middle lattice row of
# clusters left out, on the distance item alone, with the driver of the widest tap net at its
# smallest size, on the tap item naming that net, with a cluster's inv_2 made an inv_1, on the
# output-stage item naming it, and with the duplicate check's bar 5 ps under the sizing's cost,
# on that item alone. With pending rows written for the forced net and for the nets that it
# leaves short (on the planned clock tree, the nets of two repair inverters that it drives), it
# must end OPEN instead.
# The four failing cases run side by side.
REGION_REACH_TEST_PENDING := $(REGION_REACH_DIR)/pending_test
check-region-reach-tests: $(REGION_DIR)/4_cts.odb
	@mkdir -p $(REGION_REACH_DIR)
	@for case in without-row forced-tap weak-stage duplicate-under; do \
	  { $(MAKE) --no-print-directory region-reach-$$case > /dev/null 2>&1; echo $$? > $(REGION_REACH_DIR)/$$case.status; } & \
	done; wait
	@test "$$(cat $(REGION_REACH_DIR)/without-row.status)" != 0 \
	  || { echo "region reach test: passed with a lattice row of clusters left out"; exit 1; }
	@grep -q '^FAIL .* cells lie more than' $(REGION_REACH_DIR)/without_row.rpt \
	  || { echo "region reach test: no distance failure reported without the row"; exit 1; }
	@test "$$(grep -c '^FAIL' $(REGION_REACH_DIR)/without_row.rpt)" = 1 \
	  || { echo "region reach test: more than the distance item failed without the row"; exit 1; }
	@echo "region reach test: fails on distance alone with a lattice row of clusters left out, as it must"
	@test "$$(cat $(REGION_REACH_DIR)/forced-tap.status)" != 0 \
	  || { echo "region reach test: passed with a tap driver at its smallest size"; exit 1; }
	@net=$$(sed -n 's/^region reach: test case, the driver of \([^ ]*\) is .*/\1/p' $(REGION_REACH_DIR)/forced_tap.log); \
	  test -n "$$net" || { echo "region reach test: the tap case forced no driver"; exit 1; }; \
	  grep -q '^FAIL .* tap drivers cannot take the branch' $(REGION_REACH_DIR)/forced_tap.rpt \
	    && grep -qF "  $$net " $(REGION_REACH_DIR)/forced_tap.rpt \
	    || { echo "region reach test: $$net at its smallest size is not reported short"; exit 1; }; \
	  echo "region reach test: fails with the driver of $$net at its smallest size, as it must"; \
	  short=$$(sed -n '/tap drivers cannot take the branch/,/^[A-Za-z]/s/^  \([^ ]*\) .*/\1/p' $(REGION_REACH_DIR)/forced_tap.rpt); \
	  for item in $$short; do \
	    printf 'region-reach  %s  test row of check-region-reach-tests: short once %s is forced to the smallest size\n' "$$item" "$$net"; \
	  done > $(REGION_REACH_TEST_PENDING); \
	  $(MAKE) --no-print-directory region-reach-forced-pending > /dev/null 2>&1 \
	    || { echo "region reach test: failed with the forced net and the nets behind it listed as pending"; exit 1; }; \
	  grep -q "^OPEN $$(echo $$short | wc -w) tap drivers cannot take the branch" $(REGION_REACH_DIR)/forced_pending.rpt \
	    && grep -q '^REGION REACH OPEN' $(REGION_REACH_DIR)/forced_pending.rpt \
	    || { echo "region reach test: not OPEN with the forced net listed as pending"; exit 1; }; \
	  echo "region reach test: OPEN with a pending row for $$net, as it must"
	@test "$$(cat $(REGION_REACH_DIR)/duplicate-under.status)" != 0 \
	  || { echo "region reach test: passed with the duplicate check's bar under the sizing's cost"; exit 1; }
	@grep -q '^FAIL the tap sizing costs the duplicate check' $(REGION_REACH_DIR)/duplicate_under.rpt \
	  && test "$$(grep -c '^FAIL' $(REGION_REACH_DIR)/duplicate_under.rpt)" = 1 \
	  || { echo "region reach test: the duplicate item alone did not fail under its bar"; exit 1; }
	@echo "region reach test: fails on the duplicate item with its bar 5 ps under the sizing's cost, as it must"
	@test "$$(cat $(REGION_REACH_DIR)/weak-stage.status)" != 0 \
	  || { echo "region reach test: passed with an inv_1 as a cluster's output stage"; exit 1; }
	@stage=$$(sed -n 's/^region reach: test case, \([^ ]*\) is .*/\1/p' $(REGION_REACH_DIR)/weak_stage.log); \
	  test -n "$$stage" || { echo "region reach test: the output-stage case changed no cell"; exit 1; }; \
	  grep -q '^FAIL .* output stages cannot drive' $(REGION_REACH_DIR)/weak_stage.rpt \
	    && grep -qF "  $$stage " $(REGION_REACH_DIR)/weak_stage.rpt \
	    || { echo "region reach test: $$stage as an inv_1 is not reported short"; exit 1; }; \
	  echo "region reach test: fails with $$stage as an inv_1, as it must"

.PHONY: region-reach-without-row region-reach-forced-tap region-reach-weak-stage region-reach-forced-pending \
	region-reach-duplicate-under
region-reach-without-row:
	$(call region_reach,without_row,$(REGION_DIR)/4_cts.odb,,REACH_DROP_ROW= REACH_PENDING=/dev/null)

region-reach-forced-tap:
	$(call region_reach,forced_tap,$(REGION_DIR)/4_cts.odb,,REACH_FORCE_SMALLEST=1 REACH_PENDING=/dev/null)

region-reach-weak-stage:
	$(call region_reach,weak_stage,$(REGION_DIR)/4_cts.odb,,REACH_WEAK_STAGE=1 REACH_PENDING=/dev/null)

region-reach-forced-pending:
	$(call region_reach,forced_pending,$(REGION_DIR)/4_cts.odb,,REACH_FORCE_SMALLEST=1 REACH_PENDING=$(REGION_REACH_TEST_PENDING))

region-reach-duplicate-under:
	$(call region_reach,duplicate_under,$(REGION_DIR)/4_cts.odb,,REACH_DUPLICATE_UNDER=1 REACH_PENDING=/dev/null)
