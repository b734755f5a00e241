# Weymouth-SF build: synthesis, layout stages, simulation and sign-off of both levels
SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all FORCE
.DEFAULT_GOAL := all

BUILD := build
PYTHON ?= python3
THREADS ?= 8

PDK_ROOT ?= /opt/pdk
SC_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
# the cells' layouts, one copy for both levels: the platform's, whose and2_0 keeps npc.2 where
# the kit's breaks it beside its neighbours
SC_GDS = $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# sources
PKG_RTL := rtl/weymouth_pkg.sv
WRAPPER_RTL := rtl/clock_gate.sv rtl/sync_cell.sv rtl/reset_sync.sv rtl/l1_ram.sv
REGION_RTL := $(PKG_RTL) rtl/clock_gate.sv $(sort $(wildcard rtl/region_*.sv)) rtl/region.sv
TOP_RTL := $(PKG_RTL) $(WRAPPER_RTL) $(sort $(wildcard rtl/top_*.sv)) rtl/weymouth.sv
ALL_RTL := $(PKG_RTL) $(WRAPPER_RTL) $(sort $(wildcard rtl/region_*.sv)) rtl/region.sv $(sort $(wildcard rtl/top_*.sv)) rtl/weymouth.sv

# Content stamps: a stage depends on $(BUILD)/stamps/NAME.sum, which is rewritten only when
# the listed files' contents change, so touching a file without changing it rebuilds nothing.
define content_stamp
$(BUILD)/stamps/$(1).sum: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FORCE:

all: region top handoff

include tools/tools.mk
-include flow/region.mk
-include flow/top.mk
-include flow/handoff.mk
-include flow/signoff.mk
-include tb/bench.mk
-include scripts/checks.mk
-include scripts/signoff.mk
-include scripts/spare_reach.mk
-include scripts/region_reach.mk
-include scripts/trunk_reference.mk
-include scripts/region_lint.mk
-include scripts/bench_additions.mk
-include scripts/reset_crossings.mk
include ci.mk
