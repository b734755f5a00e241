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
	  --work $(ECO_DIR)/mutants --verilator $(VERILATOR) --jobs $(ECO_MUTANTS_JOBS) | tee $(ECO_DIR)/mutants.txt; \
	  exit $${PIPESTATUS[0]}
