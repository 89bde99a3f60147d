# each area adds its own targets from its include file
.DEFAULT_GOAL := help

BUILD ?= build

# the installed flow's platform files, where the machine does not say
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

-include tools/tools.mk
-include flow/slice.mk
-include flow/top.mk
-include model/model.mk
-include tb/bench.mk
-include tb/top_bench.mk
-include tb/hazard_bench.mk
-include tests/unit.mk
-include doc/doc.mk
-include tests/checks.mk
-include eco/eco.mk
-include eco/eco_tb.mk
-include flow/handoff.mk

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

# before the slice is routed, the top reads views written from its placement
top-early-check: $(BUILD)/slice/3_2_scan_chains.checked
	$(MAKE) top-views top-early TOP_VIEW_SOURCE=placed TOP_SLICE_DB=$(BUILD)/slice/3_2_scan_chains.odb
	signoff run signoff/media_top.toml --early $(TOP_NETLIST) \
	  -D slice_lef=$(TOP_VIEWS)/media_slice.lef -D slice_slow=$(TOP_VIEWS)/media_slice_slow.lib \
	  -D slice_typical=$(TOP_VIEWS)/media_slice_typical.lib -D slice_fast=$(TOP_VIEWS)/media_slice_fast.lib

.PHONY: slice-early top-early-check

# every level of both revisions from a clean checkout to GDS, the ECOs of
# revision final included, the sign-off run of each, and the project's own
# checks of both revisions; each step runs even when an earlier one fails.
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
# The base slice, its views and the base top are built first; then two lanes
# run side by side, base (slice, top, checks) and final (slice, top, checks),
# each level after the one below it, since a top's levels check reads its
# slice's report. The two lanes share no stage once the base is built.
# Layouts repeat exactly only at the thread count they were made with, so the
# layout stages run at SIGNOFF_THREADS (the ECO's placement pins its own).
# The two tops' sign-off runs take turns under one lock: each strip of a top's
# routing check takes 20 to 25 of its 30 minutes alone, and one timed out with
# both tops and other runs beside it.
SIGNOFF_JOBS ?= 8
TOP_SIGNOFF_LOCK = $(BUILD)/signoff.tops.lock
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS := 8
export SIGNOFF_JOBS SIGNOFF_FLAGS
signoff_base_build = $(SLICE)/6_final.gds $(foreach corner,SS TT FF,$(SLICE_VIEWS)/media_slice.$(corner).lib \
	$(TOP_SLICE_VIEWS)/media_slice.$(corner).lib) $(TOP_DIR)/media_top.gds
signoff:
	@rm -f $(BUILD)/signoff.failed; mkdir -p $(BUILD); \
	$(MAKE) THREADS=$(SIGNOFF_THREADS) $(signoff_base_build) || echo base-build >> $(BUILD)/signoff.failed; \
	( for target in slice-signoff top-signoff checks; do \
	    lock=; case $$target in *top-signoff) lock="flock $(TOP_SIGNOFF_LOCK)";; esac; \
	    $$lock $(MAKE) THREADS=$(SIGNOFF_THREADS) $$target > $(BUILD)/signoff.$$target.log 2>&1 \
	      || echo $$target >> $(BUILD)/signoff.failed; \
	    tail -n 3 $(BUILD)/signoff.$$target.log; \
	  done ) & \
	( for target in final-slice-signoff final-top-signoff checks-final; do \
	    lock=; case $$target in *top-signoff) lock="flock $(TOP_SIGNOFF_LOCK)";; esac; \
	    $$lock $(MAKE) THREADS=$(SIGNOFF_THREADS) $$target > $(BUILD)/signoff.$$target.log 2>&1 \
	      || echo $$target >> $(BUILD)/signoff.failed; \
	    tail -n 3 $(BUILD)/signoff.$$target.log; \
	  done ) & \
	wait; \
	if [ -s $(BUILD)/signoff.failed ]; then echo "failed:" $$(cat $(BUILD)/signoff.failed); exit 1; fi

.PHONY: signoff

# the release bars on each configuration, on the build that make signoff left:
# a run of its own, since a release compares its figures with the record that
# make signoff SIGNOFF_FLAGS=--record wrote; nothing may be open. The tops
# take turns, as in make signoff.
release:
	@rm -f $(BUILD)/release.failed; mkdir -p $(BUILD)/release; \
	( for name in media_slice media_top; do \
	    lock=; case $$name in media_top*) lock="flock $(TOP_SIGNOFF_LOCK)";; esac; \
	    $$lock signoff run signoff/$$name.toml -j $(SIGNOFF_JOBS) --release --out $(BUILD)/release/$$name \
	      > $(BUILD)/release/$$name.log 2>&1 || echo $$name >> $(BUILD)/release.failed; \
	    tail -n 1 $(BUILD)/release/$$name.log; \
	  done ) & \
	( for name in media_slice_final media_top_final; do \
	    lock=; case $$name in media_top*) lock="flock $(TOP_SIGNOFF_LOCK)";; esac; \
	    $$lock signoff run signoff/$$name.toml -j $(SIGNOFF_JOBS) --release --out $(BUILD)/release/$$name \
	      > $(BUILD)/release/$$name.log 2>&1 || echo $$name >> $(BUILD)/release.failed; \
	    tail -n 1 $(BUILD)/release/$$name.log; \
	  done ) & \
	wait; \
	if [ -s $(BUILD)/release.failed ]; then echo "failed:" $$(cat $(BUILD)/release.failed); exit 1; fi

.PHONY: release
