# Checks of the trigger-mask ECO on the patched copy

# sign-off's count of rerouted nets against the ECO's own list
ECO_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/weymouth_eco/report.json

.PHONY: check-eco-nets
check-eco-nets:
	@$(PYTHON) scripts/eco_nets_check.py --report $(ECO_SIGNOFF_REPORT) --nets $(ECO_DIR)/eco_nets.txt
