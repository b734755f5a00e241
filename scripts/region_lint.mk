# Verilator's lint of the region RTL: no variable may be written from several always blocks
.PHONY: check-region-lint check-region-lint-tests

REGION_LINT_DIR := $(BUILD)/checks/region_lint
REGION_LINT_CELLS := tb/models/sky130_fd_sc_hd__sdlclkp_1.v

# $(call region_lint,VERILATOR,FILES,LOG) is a shell command that exits 1 when Verilator does
# not finish its lint or reports MULTIDRIVEN. The other warnings of -Wall are left in the log.
region_lint = { $(1) --lint-only -Wall -Wno-fatal --top-module region $(2) $(REGION_LINT_CELLS) > $(3) 2>&1; \
	status=$$?; drivers=$$(grep -c '^%Warning-MULTIDRIVEN' $(3)); \
	if [ $$status -ne 0 ] || grep -q '^%Error' $(3); then \
	  echo "FAIL region lint: Verilator stopped with exit $$status ($(3))"; false; \
	elif [ "$$drivers" != 0 ]; then \
	  echo "FAIL region lint: MULTIDRIVEN reported $$drivers times ($(3))"; grep '^%Warning-MULTIDRIVEN' $(3); false; \
	else echo "PASS region lint: no MULTIDRIVEN warning in $(words $(2)) files"; fi; }

check-region-lint: $(REGION_RTL) $(REGION_LINT_CELLS)
	@mkdir -p $(REGION_LINT_DIR)
	@$(call region_lint,$(VERILATOR),$(REGION_RTL),$(REGION_LINT_DIR)/lint.log)

# The check on copies of the region RTL: unchanged it must pass, and it must fail with the
# earlier edge bank's block also writing the later bank, with a file cut short and without
# Verilator.
REGION_LINT_TESTS_DIR := $(BUILD)/checks/region_lint_tests
lint_copy = $(addprefix $(REGION_LINT_TESTS_DIR)/$(1)/,$(REGION_RTL))
# $(call lint_fails,NAME,VERILATOR,TEXT)
lint_fails = if $(call region_lint,$(2),$(call lint_copy,$(1)),$(REGION_LINT_TESTS_DIR)/$(1).log) \
	  > $(REGION_LINT_TESTS_DIR)/$(1).out; then echo "FAIL $(1): the check passed"; exit 1; fi; \
	grep -q '$(3)' $(REGION_LINT_TESTS_DIR)/$(1).out || { echo "FAIL $(1): no '$(3)'"; exit 1; }; \
	echo "PASS $(1): $$(head -n 1 $(REGION_LINT_TESTS_DIR)/$(1).out)"

check-region-lint-tests: $(REGION_RTL) $(REGION_LINT_CELLS)
	@rm -rf $(REGION_LINT_TESTS_DIR)
	@for copy in clean two_writers cut_short no_verilator; do \
	  mkdir -p $(REGION_LINT_TESTS_DIR)/$$copy && cp --parents $(REGION_RTL) $(REGION_LINT_TESTS_DIR)/$$copy/; done
	@sed -i 's/^\( *\)edge_bank_earlier <= edge_bank_later;/\1edge_bank_later <= edge_bank_later;/' \
	  $(REGION_LINT_TESTS_DIR)/two_writers/rtl/region_slots.sv
	@grep -q '^ *edge_bank_later <= edge_bank_later;' $(REGION_LINT_TESTS_DIR)/two_writers/rtl/region_slots.sv \
	  || { echo "FAIL two_writers: the second writer was not added"; exit 1; }
	@sed -i '/^endmodule/d' $(REGION_LINT_TESTS_DIR)/cut_short/rtl/region_slots.sv
	@$(call region_lint,$(VERILATOR),$(call lint_copy,clean),$(REGION_LINT_TESTS_DIR)/clean.log) \
	  > $(REGION_LINT_TESTS_DIR)/clean.out || { cat $(REGION_LINT_TESTS_DIR)/clean.out; echo "FAIL clean"; exit 1; }
	@echo "PASS clean: $$(head -n 1 $(REGION_LINT_TESTS_DIR)/clean.out)"
	@$(call lint_fails,two_writers,$(VERILATOR),MULTIDRIVEN reported)
	@$(call lint_fails,cut_short,$(VERILATOR),Verilator stopped)
	@$(call lint_fails,no_verilator,$(REGION_LINT_TESTS_DIR)/no_verilator/verilator,Verilator stopped)
