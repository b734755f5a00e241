# Spare reach of the top, on the placed layout and on the routed one with its extracted wires

SPARE_REACH_DIR := $(BUILD)/checks/spare_reach

# $(call spare_reach,NAME,DATABASE,SPEF,EXTRA)
define spare_reach
	@mkdir -p $(SPARE_REACH_DIR)
	@rm -f $(SPARE_REACH_DIR)/$(1).rpt
	@$(TOP_ENV) SPARE_DB=$(2) SPARE_SPEF=$(3) SPARE_REPORT=$(SPARE_REACH_DIR)/$(1).rpt $(4) \
	  $(PNR) -exit scripts/spare_reach.tcl > $(SPARE_REACH_DIR)/$(1).log 2>&1; status=$$?; \
	  if [ -s $(SPARE_REACH_DIR)/$(1).rpt ]; then cat $(SPARE_REACH_DIR)/$(1).rpt; else tail -n 20 $(SPARE_REACH_DIR)/$(1).log; fi; \
	  exit $$status
endef

.PHONY: check-spare-reach check-spare-reach-routed check-spare-drive check-spare-reach-tests
check-spare-reach: $(TOP_DIR)/place.odb check-spare-drive
	$(call spare_reach,placed,$(TOP_DIR)/place.odb,,)

check-spare-reach-routed: $(TOP_DIR)/final.odb $(TOP_DIR)/final_slow.spef check-spare-drive
	$(call spare_reach,routed,$(TOP_DIR)/final.odb,$(TOP_DIR)/final_slow.spef,)

check-spare-drive: $(REGION_DIR)/final.def
	@$(PYTHON) scripts/spare_drive.py --liberty $(SLOW_LIB) --check-weak flow/top/weak_cells.txt
	@$(PYTHON) scripts/spare_drive.py --liberty $(SLOW_LIB) --region-def $(REGION_DIR)/final.def

# the logic cells that the top's synthesis leaves out, written again from the Liberty
.PHONY: weak-cells
weak-cells:
	@$(PYTHON) scripts/spare_drive.py --liberty $(SLOW_LIB) --weak-cells flow/top/weak_cells.txt

# The check must fail on the placed top without its top-logic clusters, with a second stage's
# driver or a stub-mask hold mux at its smallest size, and with the tap list's floor raised by
# 1,000 nets. With pending rows written for the forced net or the tap list's parts, it must end
# OPEN instead. The three failing cases run side by side.
SPARE_TEST_PENDING := $(SPARE_REACH_DIR)/pending_test
check-spare-reach-tests: $(TOP_DIR)/place.odb
	@mkdir -p $(SPARE_REACH_DIR)
	@for case in without-clusters forced-far forced-field; do \
	  { $(MAKE) --no-print-directory spare-reach-$$case > /dev/null 2>&1; echo $$? > $(SPARE_REACH_DIR)/$$case.status; } & \
	done; wait
	@test "$$(cat $(SPARE_REACH_DIR)/without-clusters.status)" != 0 \
	  || { echo "spare reach test: passed a layout without the top logic's clusters"; exit 1; }
	@grep -q '^FAIL .* cells lie more than' $(SPARE_REACH_DIR)/without_clusters.rpt \
	  || { echo "spare reach test: no distance failure reported"; exit 1; }
	@echo "spare reach test: fails without the top logic's clusters, as it must"
	@for kind in far field; do \
	  test "$$(cat $(SPARE_REACH_DIR)/forced-$$kind.status)" != 0 \
	    || { echo "spare reach test: passed with the $$kind driver at its smallest size"; exit 1; }; \
	  net=$$(sed -n 's/^spare reach: test case, the driver of \([^ ]*\) is .*/\1/p' $(SPARE_REACH_DIR)/forced_$$kind.log); \
	  test -n "$$net" || { echo "spare reach test: the $$kind case forced no driver"; exit 1; }; \
	  grep -q '^FAIL .* tap drivers cannot take the branch' $(SPARE_REACH_DIR)/forced_$$kind.rpt \
	    && grep -qE "^  $$net +" $(SPARE_REACH_DIR)/forced_$$kind.rpt \
	    || { echo "spare reach test: $$net at its smallest size is not reported short"; exit 1; }; \
	  echo "spare reach test: fails with $$net at its smallest size, as it must"; \
	done
	@net=$$(sed -n 's/^spare reach: test case, the driver of \([^ ]*\) is .*/\1/p' $(SPARE_REACH_DIR)/forced_far.log); \
	  printf 'spare-reach  %s  test row of check-spare-reach-tests: its driver forced to the smallest size\n' $$net > $(SPARE_TEST_PENDING); \
	  $(MAKE) --no-print-directory spare-reach-forced-pending > /dev/null 2>&1 \
	    || { echo "spare reach test: failed with the forced net listed as pending"; exit 1; }; \
	  grep -q '^OPEN 1 tap drivers cannot take the branch' $(SPARE_REACH_DIR)/forced_pending.rpt \
	    && grep -q '^SPARE REACH OPEN' $(SPARE_REACH_DIR)/forced_pending.rpt \
	    || { echo "spare reach test: not OPEN with the forced net listed as pending"; exit 1; }; \
	  echo "spare reach test: OPEN with a pending row for $$net, as it must"
	@$(MAKE) --no-print-directory spare-reach-floor > /dev/null 2>&1 \
	  && { echo "spare reach test: passed with the tap list's floor raised by 1,000 nets"; exit 1; }; \
	  grep -q '^FAIL tap list, register_file: ' $(SPARE_REACH_DIR)/floor.rpt \
	    || { echo "spare reach test: no tap-list failure with the floor raised"; exit 1; }; \
	  echo "spare reach test: fails with the tap list's floor raised, as it must"
	@printf 'spare-tap-list  register_file: test row of check-spare-reach-tests\nspare-tap-list  command_decode: test row\n' \
	  > $(SPARE_TEST_PENDING)_floor; \
	  $(MAKE) --no-print-directory spare-reach-floor-pending > /dev/null 2>&1 \
	    || { echo "spare reach test: failed with both parts of the tap list pending"; exit 1; }; \
	  grep -q '^OPEN tap list, register_file: ' $(SPARE_REACH_DIR)/floor_pending.rpt \
	    && grep -q '^SPARE REACH OPEN' $(SPARE_REACH_DIR)/floor_pending.rpt \
	    || { echo "spare reach test: not OPEN with both parts of the tap list pending"; exit 1; }; \
	  echo "spare reach test: OPEN with pending rows for the tap list, as it must"

.PHONY: spare-reach-without-clusters spare-reach-forced-far spare-reach-forced-field spare-reach-forced-pending \
	spare-reach-floor spare-reach-floor-pending
spare-reach-floor:
	$(call spare_reach,floor,$(TOP_DIR)/place.odb,,SPARE_FLOOR_RAISE=1000 SPARE_PENDING=/dev/null)

spare-reach-floor-pending:
	$(call spare_reach,floor_pending,$(TOP_DIR)/place.odb,,SPARE_FLOOR_RAISE=1000 SPARE_PENDING=$(SPARE_TEST_PENDING)_floor)

spare-reach-without-clusters:
	$(call spare_reach,without_clusters,$(TOP_DIR)/place.odb,,SPARE_DROP_CLUSTERS=1)

spare-reach-forced-far:
	$(call spare_reach,forced_far,$(TOP_DIR)/place.odb,,SPARE_FORCE_SMALLEST=far SPARE_PENDING=/dev/null)

spare-reach-forced-field:
	$(call spare_reach,forced_field,$(TOP_DIR)/place.odb,,SPARE_FORCE_SMALLEST=field SPARE_PENDING=/dev/null)

spare-reach-forced-pending:
	$(call spare_reach,forced_pending,$(TOP_DIR)/place.odb,,SPARE_FORCE_SMALLEST=far SPARE_PENDING=$(SPARE_TEST_PENDING))
