# each area adds its own targets from its include file
.DEFAULT_GOAL := help

BUILD ?= build

-include tools/tools.mk
-include flow/slice.mk
-include flow/top.mk
-include model/model.mk
-include tb/bench.mk
-include tb/top_bench.mk
-include tests/unit.mk
-include doc/doc.mk

help:
	@echo "targets: test model bench slice-place top-place signoff"

.PHONY: help

# every check a landing must pass; prints a closing count
test:
	tests/run_all.sh

.PHONY: test

# sign-off's early check of each level's constraints: the slice on its
# placement, the top on its synthesized netlist
slice-early: $(BUILD)/slice/3_2_scan_chains.checked
	signoff run signoff/media_slice.toml --early $(BUILD)/slice/3_2_scan_chains.def

top-early-check: top-early
	signoff run signoff/media_top.toml --early $(TOP_NETLIST)

.PHONY: slice-early top-early-check
