# Bench files that may only gain lines in this release, against the release 1.9 commit
BENCH_ADDITIONS_BASE ?= 34e4722
BENCH_ADDITIONS_FILES := tb/weymouth_tb.sv tb/region_tb.sv
BENCH_ADDITIONS := $(PYTHON) scripts/bench_additions.py --base $(BENCH_ADDITIONS_BASE)
BENCH_ADDITIONS_TESTS := $(BUILD)/checks/bench_additions_tests

.PHONY: check-bench-additions check-bench-additions-tests

check-bench-additions:
	@$(BENCH_ADDITIONS) $(BENCH_ADDITIONS_FILES)

# $(call expect_bench_fail,WHAT,ARGUMENTS): the check must exit 1 and name the failure
define expect_bench_fail
	@if $(PYTHON) scripts/bench_additions.py $(2) > $(BENCH_ADDITIONS_TESTS)/out.txt 2>&1; then \
	  echo "FAIL $(1): the check passed"; cat $(BENCH_ADDITIONS_TESTS)/out.txt; exit 1; fi; \
	grep -q '^FAIL' $(BENCH_ADDITIONS_TESTS)/out.txt || { echo "FAIL $(1): no FAIL line"; exit 1; }; \
	echo "PASS $(1) fails: $$(grep -m 1 '^FAIL' $(BENCH_ADDITIONS_TESTS)/out.txt)"
endef

check-bench-additions-tests:
	@rm -rf $(BENCH_ADDITIONS_TESTS) && mkdir -p $(BENCH_ADDITIONS_TESTS)
	@git show $(BENCH_ADDITIONS_BASE):tb/weymouth_tb.sv > $(BENCH_ADDITIONS_TESTS)/edited_tb.sv
	@sed -i '20s/$$/ \/\/ edited/' $(BENCH_ADDITIONS_TESTS)/edited_tb.sv
	@git show $(BENCH_ADDITIONS_BASE):tb/region_tb.sv | sed '40d' > $(BENCH_ADDITIONS_TESTS)/removed_tb.sv
	@git show $(BENCH_ADDITIONS_BASE):tb/region_tb.sv | sed '40i // added' > $(BENCH_ADDITIONS_TESTS)/added_tb.sv
	@$(BENCH_ADDITIONS) tb/region_tb.sv --text tb/region_tb.sv=$(BENCH_ADDITIONS_TESTS)/added_tb.sv \
	  > $(BENCH_ADDITIONS_TESTS)/out.txt 2>&1 || { echo "FAIL an added line: the check failed"; \
	  cat $(BENCH_ADDITIONS_TESTS)/out.txt; exit 1; }
	@echo "PASS an added line passes"
	$(call expect_bench_fail,an edited line,--base $(BENCH_ADDITIONS_BASE) tb/weymouth_tb.sv \
	  --text tb/weymouth_tb.sv=$(BENCH_ADDITIONS_TESTS)/edited_tb.sv)
	$(call expect_bench_fail,a removed line,--base $(BENCH_ADDITIONS_BASE) tb/region_tb.sv \
	  --text tb/region_tb.sv=$(BENCH_ADDITIONS_TESTS)/removed_tb.sv)
	$(call expect_bench_fail,an unknown commit,--base 0000000000 $(BENCH_ADDITIONS_FILES))
	$(call expect_bench_fail,a path not at the base,--base $(BENCH_ADDITIONS_BASE) tb/held_by_no_commit.sv \
	  --text tb/held_by_no_commit.sv=$(BENCH_ADDITIONS_TESTS)/added_tb.sv)
	$(call expect_bench_fail,no git,--base $(BENCH_ADDITIONS_BASE) --git no-such-git $(BENCH_ADDITIONS_FILES))
