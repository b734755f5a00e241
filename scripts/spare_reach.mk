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

check-spare-reach-routed: $(TOP_DIR)/final.odb check-spare-drive
	$(call spare_reach,routed,$(TOP_DIR)/final.odb,$(TOP_DIR)/final_slow.spef,)

check-spare-drive: $(REGION_DIR)/final.def
	@$(PYTHON) scripts/spare_drive.py --liberty $(SLOW_LIB) --check-weak flow/top/weak_cells.txt
	@$(PYTHON) scripts/spare_drive.py --liberty $(SLOW_LIB) --region-def $(REGION_DIR)/final.def

# the logic cells that the top's synthesis leaves out, written again from the Liberty
.PHONY: weak-cells
weak-cells:
	@$(PYTHON) scripts/spare_drive.py --liberty $(SLOW_LIB) --weak-cells flow/top/weak_cells.txt

# The check must fail on the placed top without its top-logic clusters, and where a tap
# driver falls short, with a pending list that does not name it.
check-spare-reach-tests: $(TOP_DIR)/place.odb
	@if $(MAKE) --no-print-directory spare-reach-without-clusters > /dev/null 2>&1; then \
	  echo "spare reach test: passed a layout without the top logic's clusters"; exit 1; fi
	@grep -q '^FAIL .* cells lie more than' $(SPARE_REACH_DIR)/without_clusters.rpt \
	  || { echo "spare reach test: no distance failure reported"; exit 1; }
	@echo "spare reach test: fails without the top logic's clusters, as it must"
	@$(MAKE) --no-print-directory spare-reach-without-pending > /dev/null 2>&1; status=$$?; \
	  if grep -q '^OPEN .* tap drivers' $(SPARE_REACH_DIR)/without_pending.rpt; then \
	    echo "spare reach test: open without a pending list"; exit 1; \
	  elif grep -q '^FAIL .* tap drivers' $(SPARE_REACH_DIR)/without_pending.rpt; then \
	    test $$status -ne 0 || { echo "spare reach test: a failure that exits 0"; exit 1; }; \
	    echo "spare reach test: fails on a short tap driver that no pending row names, as it must"; \
	  else echo "spare reach test: no tap driver is short, so the pending rule went untried"; fi

.PHONY: spare-reach-without-clusters spare-reach-without-pending
spare-reach-without-clusters:
	$(call spare_reach,without_clusters,$(TOP_DIR)/place.odb,,SPARE_DROP_CLUSTERS=1)

spare-reach-without-pending:
	$(call spare_reach,without_pending,$(TOP_DIR)/place.odb,,SPARE_PENDING=/dev/null)
