# Reset crossings of the top RTL: no register takes data or an enable from a register that the
# other clock domain's reset clears while its own reset does not (scripts/reset_crossings.py).
.PHONY: check-reset-crossings check-reset-crossings-tests

YOSYS ?= yosys
RESET_CROSSINGS_DIR := $(BUILD)/checks/reset_crossings
RESET_CROSSINGS_MODELS := tb/models/sky130_fd_sc_hd__sdlclkp_1.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
RESET_CROSSINGS_MACRO := sky130_sram_2kbyte_1rw1r_32x512_8
RESET_CROSSINGS_ARGS := --top weymouth --clock clk_core:rst_core_n --clock clk_reg:rst_reg_n \
	--blackbox $(RESET_CROSSINGS_MACRO) --first-stage '*.meta' \
	--first-stage-source sync_cell.sv --first-stage-source reset_sync.sv
# the RTL before the register-port handshake was taken off the other domain's reset
RESET_CROSSINGS_BAD_COMMIT := 70b7af7

# $(call reset_crossings_netlist,FILES,JSON,LOG): the elaborated, flattened RTL with the clock
# gate's model and the SRAM as a black box
reset_crossings_netlist = $(YOSYS) -q -l $(3) -p "read_slang $(1) $(RESET_CROSSINGS_MODELS) --top weymouth \
	--ignore-timing --blackboxed-module $(RESET_CROSSINGS_MACRO); hierarchy -top weymouth; proc; flatten; \
	opt_clean; write_json $(2)" > /dev/null 2>&1

check-reset-crossings: $(ALL_RTL) $(RESET_CROSSINGS_MODELS) scripts/reset_crossings.py
	@mkdir -p $(RESET_CROSSINGS_DIR)
	@rm -f $(RESET_CROSSINGS_DIR)/weymouth.json
	@$(call reset_crossings_netlist,$(ALL_RTL),$(RESET_CROSSINGS_DIR)/weymouth.json,$(RESET_CROSSINGS_DIR)/yosys.log) \
	  || { echo "FAIL reset crossings: the RTL was not read, see $(RESET_CROSSINGS_DIR)/yosys.log"; exit 1; }
	@$(PYTHON) scripts/reset_crossings.py $(RESET_CROSSINGS_DIR)/weymouth.json $(RESET_CROSSINGS_ARGS)

# The check must fail on the RTL of $(RESET_CROSSINGS_BAD_COMMIT), naming the eleven core and
# three register-port registers, on a netlist cut short or missing, on one whose registers have
# no reset, and when a named clock has no register.
RESET_CROSSINGS_TESTS_DIR := $(BUILD)/checks/reset_crossings_tests
# $(call reset_crossings_fails,NAME,JSON,TEXT,MORE ARGUMENTS)
reset_crossings_fails = if $(PYTHON) scripts/reset_crossings.py $(2) $(RESET_CROSSINGS_ARGS) $(4) \
	  > $(RESET_CROSSINGS_TESTS_DIR)/$(1).out 2>&1; then echo "FAIL $(1): the check passed"; exit 1; fi; \
	grep -q '$(3)' $(RESET_CROSSINGS_TESTS_DIR)/$(1).out || { echo "FAIL $(1): no '$(3)'"; \
	  cat $(RESET_CROSSINGS_TESTS_DIR)/$(1).out; exit 1; }; \
	echo "PASS $(1) fails: $$(grep -m 1 '$(3)' $(RESET_CROSSINGS_TESTS_DIR)/$(1).out | cut -c 1-160)"

check-reset-crossings-tests: $(RESET_CROSSINGS_MODELS) scripts/reset_crossings.py
	@rm -rf $(RESET_CROSSINGS_TESTS_DIR) && mkdir -p $(RESET_CROSSINGS_TESTS_DIR)/old/rtl
	@for file in $$(git ls-tree --name-only $(RESET_CROSSINGS_BAD_COMMIT) rtl/); do \
	  git show $(RESET_CROSSINGS_BAD_COMMIT):$$file > $(RESET_CROSSINGS_TESTS_DIR)/old/$$file || exit 1; done
	@old="$(addprefix $(RESET_CROSSINGS_TESTS_DIR)/old/,$(ALL_RTL))"; \
	  $(call reset_crossings_netlist,$$old,$(RESET_CROSSINGS_TESTS_DIR)/old.json,$(RESET_CROSSINGS_TESTS_DIR)/old.log) \
	  || { echo "FAIL old: the RTL of $(RESET_CROSSINGS_BAD_COMMIT) was not read"; exit 1; }
	@$(call reset_crossings_fails,old,$(RESET_CROSSINGS_TESTS_DIR)/old.json,RESET CROSSINGS FAIL (14 registers))
	@grep -q '^reset crossings: 11 registers cleared by rst_core_n take' $(RESET_CROSSINGS_TESTS_DIR)/old.out \
	  && grep -q '^reset crossings: 3 registers cleared by rst_reg_n take' $(RESET_CROSSINGS_TESTS_DIR)/old.out \
	  && grep -q '^FAIL u_reg_file.enable (clk_core, rst_core_n) takes from .*u_reg_port.request_addr' $(RESET_CROSSINGS_TESTS_DIR)/old.out \
	  && grep -q '^FAIL u_reg_port.reg_rdata (clk_reg, rst_reg_n) takes from u_reg_file.core_rdata' $(RESET_CROSSINGS_TESTS_DIR)/old.out \
	  || { echo "FAIL old: the eleven and three registers are not listed"; exit 1; }
	@echo "PASS old: 11 registers of rst_core_n and 3 of rst_reg_n listed"
	@head -c 20000 $(RESET_CROSSINGS_TESTS_DIR)/old.json > $(RESET_CROSSINGS_TESTS_DIR)/cut.json
	@$(call reset_crossings_fails,cut,$(RESET_CROSSINGS_TESTS_DIR)/cut.json,FAIL reset crossings: cannot read)
	@$(call reset_crossings_fails,missing,$(RESET_CROSSINGS_TESTS_DIR)/none.json,FAIL reset crossings: cannot read)
	@$(call reset_crossings_fails,no_reg_domain,$(RESET_CROSSINGS_TESTS_DIR)/old.json,no register is clocked by clk_other,--clock clk_other:rst_other_n)
	@$(PYTHON) -c "import json, sys; d = json.load(open(sys.argv[1])); \
	  [c['connections'].update(ALOAD=['1'] * len(c['connections']['ALOAD'])) \
	   for c in d['modules']['weymouth']['cells'].values() if c['type'] == '\$$aldff']; \
	  json.dump(d, open(sys.argv[2], 'w'))" $(RESET_CROSSINGS_TESTS_DIR)/old.json $(RESET_CROSSINGS_TESTS_DIR)/no_reset.json
	@$(call reset_crossings_fails,no_reset,$(RESET_CROSSINGS_TESTS_DIR)/no_reset.json,no register is cleared by rst_core_n)
