# Commands and options of the installed tools, and the synthesis of both levels

# tools
SYNTH := gatesyn
# Hooks hold the place-and-route tool's own options, which the layout scripts source by name.
PNR_HOOK_FILES := $(sort $(wildcard tools/hooks/*.tcl))
PNR := PNR_HOOKS=$(CURDIR)/tools/hooks laypnr -no_init -no_splash -threads $(THREADS)
OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS)
SIM := poppy sim
# a simulator run: $(call SIM_RUN,FILE_LIST,TOP) followed by plusargs
SIM_RUN = $(SIM) -f $(1) --top $(2) --timescale 1ns/1ps
EQ := eqcheck
VERILATOR := verilator

# platform
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SLOW_LIB := $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib

# cells barred everywhere, as on the platform
DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

# Synthesis also leaves out the scan and enable flip-flops. Scan replaces every flip-flop with
# its scan twin during layout, and an enable flip-flop has only a slow one.
SYNTH_DONT_USE := $(DONT_USE_CELLS) sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*

# run-time copies of the SRAM's views
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
KIT_DIR := $(BUILD)/kit
SRAM_LIB := $(KIT_DIR)/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF := $(KIT_DIR)/$(SRAM).lef

# The 0.04 ns limit on the address and mask pins stops timing repair, so the flow reads a copy
# without it. The SDC holds those pins to the design's limit instead.
$(SRAM_LIB): $(SRAM_DIR)/lib/$(notdir $(SRAM_LIB))
	@mkdir -p $(@D)
	@test $$(grep -c 'max_transition *: *0\.04 *;' $<) -eq 3 || { echo "$<: expected three 0.04 ns pin limits"; exit 1; }
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# The SRAM's LEF gives its pins no antenna area, so nets into it could break the antenna rule
# unseen. Each input gets the area of one gate in this copy.
$(SRAM_LEF): $(SRAM_DIR)/lef/$(SRAM).lef
	@mkdir -p $(@D)
	awk '{ print } /^[ \t]*DIRECTION[ \t]+INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@.tmp
	@awk '$$1 == "PIN" { pin = $$2; input = 0; area = 0 } \
	  toupper($$1) == "DIRECTION" && toupper($$2) ~ /^INPUT;?$$/ { input = 1 } $$1 == "ANTENNAGATEAREA" { area = 1 } \
	  $$1 == "END" && $$2 == pin && input && !area { print FILENAME ": input " pin " has no antenna area"; bad = 1 } \
	  END { exit bad }' $@.tmp || { rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# synthesis
# $(call synthesize,TOP,FILES,BLACKBOXES,SDC,RESETS,LIBERTY)
SYNTH_DIR := $(BUILD)/synth
define synthesize
	@rm -rf $(@D)
	@mkdir -p $(@D)
	SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_BLACKBOXES="$(3)" SYNTH_SDC=$(4) SYNTH_RESETS="$(5)" \
	SYNTH_LIBS="$(6)" SYNTH_LEFS="$(TECH_LEF) $(SC_LEF)" SYNTH_RC=$(PLATFORM_DIR)/setRC.tcl \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(THREADS) SYNTH_OUT=$(@D) \
	$(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
endef

REGION_SYNTH_INPUTS := $(REGION_RTL) constraints/region_func.sdc constraints/region_budgets.tcl
$(eval $(call content_stamp,synth_region,$(REGION_SYNTH_INPUTS) tools/synth.tcl tools/tools.mk))

$(SYNTH_DIR)/region/synth.v: $(BUILD)/stamps/synth_region.sum
	$(call synthesize,region,$(REGION_RTL),,constraints/region_func.sdc,rst_n,$(SLOW_LIB))

# The region is a black box at the top. Its sources are read for its ports alone.
TOP_SYNTH_FILES := $(TOP_RTL) $(filter-out $(TOP_RTL),$(REGION_RTL))
# The top also leaves out the logic cells of flow/top/weak_cells.txt.
TOP_WEAK_CELLS := flow/top/weak_cells.txt
$(eval $(call content_stamp,synth_top,$(TOP_SYNTH_FILES) constraints/weymouth_func.sdc $(SRAM_LIB) tools/synth.tcl tools/tools.mk $(TOP_WEAK_CELLS)))
$(BUILD)/stamps/synth_top.sum: $(SRAM_LIB)
$(SYNTH_DIR)/weymouth/synth.v: SYNTH_DONT_USE += $(shell grep -v '^\#' $(TOP_WEAK_CELLS))

$(SYNTH_DIR)/weymouth/synth.v: $(BUILD)/stamps/synth_top.sum
	$(call synthesize,weymouth,$(TOP_SYNTH_FILES),region,constraints/weymouth_func.sdc,rst_core_n rst_reg_n,$(SLOW_LIB) $(SRAM_LIB))

.PHONY: synth-region synth-top
synth-region: $(SYNTH_DIR)/region/synth.v
synth-top: $(SYNTH_DIR)/weymouth/synth.v

# equivalence of each synthesized netlist with its RTL, register by register
# $(call prove_synthesis,TOP,FILES,BLACKBOXES,CLOCKS,LIBERTY,EXTRA_KEYS)
# eqcheck refuses paths through links and inputs in its own folder, so each job runs in the
# real build folder with its inputs one level below. An x in the RTL may take any value.
define prove_synthesis
	@rm -rf $(@D)
	@mkdir -p $(@D)/in
	cp $< $(@D)/in/net.v
	cp -r $(<D)/stages $(@D)/in/stages
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(5)) $(addprefix --blackbox ,$(3)) \
	  -o $(@D)/in/ref.v --findings $(@D)/in/ref.found $(2) > $(@D)/ref.log 2>&1 \
	  || { tail -n 20 $(@D)/ref.log; exit 1; }
	{ echo "input_paths:"; echo "  - ['in/ref.v', 'in/ref.v.boxes']"; echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$$(for lib in $(5); do printf "'%s', " $$(readlink -f $$lib); done | sed 's/, $$//')]"; \
	  echo "registers: paired"; echo "coarse_cells: true"; echo "hints: ['in/stages']"; \
	  echo "clock: [$$(for clock in $(4); do printf "'%s', " $$clock; done | sed 's/, $$//')]"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(@D)/in/ref.found; \
	    then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "threads: $(THREADS)"; echo "budget_wall_s: 1800"; $(6) } > $(@D)/job.yaml
	cd $$(readlink -f $(@D)) && $(EQ) --config job.yaml > eq.log 2>&1 || { tail -n 5 eq.log; exit 1; }
	@grep -m1 'Verdict:' $(@D)/eq.log > $@
endef

$(SYNTH_DIR)/region/equiv/verdict.txt: $(SYNTH_DIR)/region/synth.v
	$(call prove_synthesis,region,$(REGION_RTL),,clk_core,$(SLOW_LIB),)

# With two clocks the checker cannot judge glitches on them, which the crossings check covers.
$(SYNTH_DIR)/weymouth/equiv/verdict.txt: $(SYNTH_DIR)/weymouth/synth.v $(SRAM_LIB)
	$(call prove_synthesis,weymouth,$(TOP_SYNTH_FILES),region,clk_core clk_reg,$(SLOW_LIB) $(SRAM_LIB),echo "control_rule: off";)

.PHONY: equiv-synth-region equiv-synth-top
equiv-synth-region: $(SYNTH_DIR)/region/equiv/verdict.txt
equiv-synth-top: $(SYNTH_DIR)/weymouth/equiv/verdict.txt

# equivalence of the placed region with its RTL, register by register
# The placed netlist has scan flip-flops and chains. The job holds scan_en at 0 and takes
# scan_out off both sides, since the RTL ties it to 0 and the chains drive it. The chains
# also give register outputs readers that the RTL lacks (the next SCD), which the control
# rule takes for a hazard, so the rule is off here. The synthesis job keeps it on. Spare cells
# come off the copy as well, each spare flip-flop bridged from its SCD to its Q, since the RTL
# has no partner for them; the script fails if a spare is wired to anything but its tie cell
# and the chain.
PLACE_EQUIV_NETLIST ?= $(BUILD)/region/3_place.v
PLACE_EQUIV_DIR ?= $(BUILD)/ci/equiv_region
REGION_SCAN_OUT := scan_out

$(PLACE_EQUIV_DIR)/verdict.txt: $(PLACE_EQUIV_NETLIST) $(SYNTH_DIR)/region/synth.v scripts/drop_spares.py
	@rm -rf $(@D)
	@mkdir -p $(@D)/in
	sed -e '/^module region (/,/);$$/{/^ *$(REGION_SCAN_OUT),$$/d}' \
	  -e 's/^ output \(\[[0-9:]*\] \)\{0,1\}$(REGION_SCAN_OUT);$$/ wire \1$(REGION_SCAN_OUT);/' $< > $(@D)/in/net.v
	@if grep -qE '^ *(output .*)?$(REGION_SCAN_OUT)[,;)]' $(@D)/in/net.v \
	  || ! grep -qE '^ wire (\[[0-9:]+\] )?$(REGION_SCAN_OUT);$$' $(@D)/in/net.v; then \
	  echo "$(@D)/in/net.v: $(REGION_SCAN_OUT) could not be taken off the ports"; exit 1; fi
	$(PYTHON) scripts/drop_spares.py $(@D)/in/net.v $(@D)/in/net.v
	cp -r $(SYNTH_DIR)/region/stages $(@D)/in/stages
	$(SYNTH) ref --top region --lib $(SLOW_LIB) --remove-port $(REGION_SCAN_OUT) \
	  -o $(@D)/in/ref.v --findings $(@D)/in/ref.found $(REGION_RTL) > $(@D)/ref.log 2>&1 \
	  || { tail -n 20 $(@D)/ref.log; exit 1; }
	{ echo "input_paths:"; echo "  - ['in/ref.v', 'in/ref.v.boxes']"; echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'region'"; echo "verilog_design2_top: 'region'"; \
	  echo "liberty_files: ['$$(readlink -f $(SLOW_LIB))']"; \
	  echo "registers: paired"; echo "coarse_cells: true"; echo "hints: ['in/stages']"; \
	  echo "clock: ['clk_core']"; echo "constants: {scan_en: 0}"; echo "control_rule: off"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(@D)/in/ref.found; \
	    then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "threads: $(THREADS)"; echo "budget_wall_s: 1800"; } > $(@D)/job.yaml
	cd $$(readlink -f $(@D)) && $(EQ) --config job.yaml > eq.log 2>&1 || { tail -n 5 eq.log; exit 1; }
	@grep -m1 'Verdict:' $(@D)/eq.log > $@
	@sed 's/^.*Verdict: /Verdict: /' $@ | cut -c1-200

.PHONY: equiv-place-region
equiv-place-region: $(PLACE_EQUIV_DIR)/verdict.txt
