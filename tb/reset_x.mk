# Four-state reset check of the top RTL in the simulator
.PHONY: check-reset-x

RESET_X_DIR ?= $(BUILD)/checks/reset_x
RESET_X_DESIGN ?= design.json
RESET_X_RTL ?= $(shell $(PYTHON) scripts/design_files.py $(RESET_X_DESIGN))
RESET_X_MODELS := tb/models/sky130_fd_sc_hd__sdlclkp_1.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

# The bench prints RESET-X PASS as its last line only when no control output was X or Z.
check-reset-x: $(RESET_X_RTL) $(RESET_X_MODELS) tb/reset_x_tb.sv
	@test -n "$(RESET_X_RTL)" || { echo "check-reset-x: no RTL files"; exit 1; }
	@mkdir -p $(RESET_X_DIR)
	@printf '%s\n' $^ > $(RESET_X_DIR)/files.f
	@$(call SIM_RUN,$(RESET_X_DIR)/files.f,reset_x_tb) > $(RESET_X_DIR)/run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(RESET_X_DIR)/run.log)" = "RESET-X PASS" ]; then \
	    grep '^reset-x:' $(RESET_X_DIR)/run.log; echo "RESET-X PASS"; \
	  else \
	    grep 'reset-x:' $(RESET_X_DIR)/run.log | head -n 20; tail -n 5 $(RESET_X_DIR)/run.log; \
	    echo "RESET-X FAIL (exit $$status), see $(RESET_X_DIR)/run.log"; exit 1; \
	  fi
