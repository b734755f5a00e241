# Release 1.2: the trigger mask, made as a metal-only ECO on the routed 1.1 top. The 1.1
# sources stay as they are; the patches in eco/ are applied to a copy under the build folder.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(ALL_RTL) $(sort $(wildcard tb/*.sv))

# patched copies
$(eval $(call content_stamp,eco_src,$(ECO_SOURCES) $(ECO_PATCHES)))

$(ECO_SRC)/applied: $(BUILD)/stamps/eco_src.sum
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --batch --no-backup-if-mismatch -r - < $$patch > $(ECO_SRC)/$$(basename $$patch).log 2>&1 \
	    || { cat $(ECO_SRC)/$$(basename $$patch).log; echo "eco: $$patch does not apply"; rm -rf $(ECO_SRC); exit 1; }; \
	done
	@touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

# reference netlist: the patched RTL with the top's synthesis settings
ECO_TOP_SYNTH_FILES := $(addprefix $(ECO_SRC)/,$(TOP_SYNTH_FILES))
$(ECO_TOP_SYNTH_FILES): $(ECO_SRC)/applied

$(ECO_DIR)/synth/synth.v: $(ECO_SRC)/applied $(BUILD)/stamps/synth_top.sum
	$(call synthesize,weymouth,$(ECO_TOP_SYNTH_FILES),region,constraints/weymouth_func.sdc,rst_core_n rst_reg_n,$(SLOW_LIB) $(SRAM_LIB))

.PHONY: synth-eco
synth-eco: $(ECO_DIR)/synth/synth.v
