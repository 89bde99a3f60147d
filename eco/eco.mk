FINAL := $(BUILD)/final
FINAL_PATCH := eco/rtl/final.patch

.PHONY: final-rtl final-patch

# the RTL of revision final, a copy of the frozen RTL with the patch applied
# exactly, with no offset or fuzz; made again when the patch or the RTL changes
final-rtl: $(FINAL)/rtl/.patched
$(FINAL)/rtl/.patched: $(FINAL_PATCH) $(shell find rtl -type f)
	rm -rf $(FINAL)/rtl
	mkdir -p $(FINAL)
	cp -r rtl $(FINAL)/rtl
	patch -d $(FINAL)/rtl -p1 --batch --fuzz=0 --no-backup-if-mismatch < $(FINAL_PATCH) > $(FINAL)/patch.log 2>&1 \
	  || { cat $(FINAL)/patch.log; rm -rf $(FINAL)/rtl; exit 1; }
	@if grep -q 'offset\|fuzz' $(FINAL)/patch.log; then cat $(FINAL)/patch.log; rm -rf $(FINAL)/rtl; exit 1; fi
	touch $@
	@echo "final-rtl: $(FINAL)/rtl"

# writes the patch again from an edited copy in $(FINAL)/rtl
final-patch:
	test -d $(FINAL)/rtl
	rm -rf $(FINAL)/patch_base && mkdir -p $(FINAL)/patch_base
	cp -r rtl $(FINAL)/patch_base/a
	cp -r $(FINAL)/rtl $(FINAL)/patch_base/b
	cd $(FINAL)/patch_base && { LC_ALL=C diff -ruN a b > changes.diff; test $$? -le 1; }
	{ echo 'Revision final as a patch on the frozen RTL, applied by make final-rtl. It is written by'; \
	  echo 'make final-patch from the copy that make final-rtl makes, once that copy has been edited.'; echo; \
	  sed -E 's/^((---|\+\+\+) [^\t]*)\t.*/\1/' $(FINAL)/patch_base/changes.diff; } > $(FINAL_PATCH).new
	mv $(FINAL_PATCH).new $(FINAL_PATCH)
	rm -rf $(FINAL)/patch_base

# ---------------------------------------------------------------------------
# The ECO of revision final on the routed base slice. Each stage reruns only
# when the content of its inputs changes, as in the base flow.
FINAL_SLICE := $(FINAL)/slice
FINAL_SLICE_RTL = $(patsubst rtl/%,$(FINAL)/rtl/%,$(SLICE_RTL)) $(FINAL)/rtl/slice/randomizer.sv
final_env = SLICE_SDC=$(abspath $(SLICE_SDC)) SLICE_HOOKS=$(SLICE_HOOKS)

.PHONY: final-slice-synth final-slice-eco final-slice-route final-slice-gds final-slice-views final-slice-signoff

$(FINAL_SLICE):
	mkdir -p $@

define final_inputs
$(FINAL_SLICE)/$(1).inputs: FORCE $(2) | $(FINAL_SLICE)
	@{ sha256sum $(2); echo '$(3)'; echo '$(TOOL_VERSIONS)'; } > $$@.new.$$$$$$$$; \
	  if cmp -s $$@.new.$$$$$$$$ $$@; then rm $$@.new.$$$$$$$$; else mv $$@.new.$$$$$$$$ $$@; fi
endef

# synthesis of the final RTL with the base script and settings
$(FINAL_SLICE_RTL): $(FINAL)/rtl/.patched ;
$(eval $(call final_inputs,synth,$(SLICE_SYNTH_FILES) $(SLICE_SDC) $(FINAL_SLICE_RTL),PENDING_DEPTH=$(PENDING_DEPTH)))
$(FINAL_SLICE)/synth/media_slice.v: $(FINAL_SLICE)/synth.inputs
	rm -rf $(FINAL_SLICE)/synth && mkdir -p $(FINAL_SLICE)/synth
	$(final_env) SLICE_SYNTH_DIR=$(abspath $(FINAL_SLICE)/synth) SLICE_RTL="$(abspath $(FINAL_SLICE_RTL))" \
	  $(SLICE_SYNTH) > $(FINAL_SLICE)/synth/synth.log 2>&1 || { tail -20 $(FINAL_SLICE)/synth/synth.log; exit 1; }
	grep -h "^cells\|^registers\|^area" $(FINAL_SLICE)/synth/results.txt
final-slice-synth: $(FINAL_SLICE)/synth/media_slice.v

# the base flow's swap to scan flops, on the final netlist
$(eval $(call final_inputs,2_2_scan,$(SLICE_FLOW)/scan_swap.tcl $(slice_common) $(FINAL_SLICE)/synth/media_slice.v))
$(FINAL_SLICE)/2_2_scan.odb: $(FINAL_SLICE)/2_2_scan.inputs
	$(final_env) STAGE_NETLIST=$(abspath $(FINAL_SLICE)/synth/media_slice.v) STAGE_OUTPUT=$(abspath $(FINAL_SLICE)/2_2_scan) \
	  $(PNR_RUN) $(SLICE_FLOW)/scan_swap.tcl > $(FINAL_SLICE)/2_2_scan.log 2>&1 || { tail -20 $(FINAL_SLICE)/2_2_scan.log; exit 1; }

# the base slice's chains, and the final netlist stitched into them
$(eval $(call final_inputs,base_chains,eco/slice/chains.tcl $(SLICE_FLOW)/scan_procs.tcl $(slice_common) $(SLICE)/6_1_final.odb))
$(FINAL_SLICE)/base_chains.tcl: $(FINAL_SLICE)/base_chains.inputs
	$(final_env) STAGE_INPUT=$(abspath $(SLICE)/6_1_final.odb) STAGE_OUTPUT=$(abspath $@) \
	  $(PNR_RUN) eco/slice/chains.tcl > $(FINAL_SLICE)/base_chains.log 2>&1 || { tail -20 $(FINAL_SLICE)/base_chains.log; exit 1; }
	grep "^chains:" $(FINAL_SLICE)/base_chains.log

$(eval $(call final_inputs,eco_netlist,eco/slice/scan_netlist.tcl $(SLICE_FLOW)/scan_procs.tcl $(slice_common) \
	$(FINAL_SLICE)/2_2_scan.odb $(FINAL_SLICE)/base_chains.tcl))
$(FINAL_SLICE)/eco_netlist.v: $(FINAL_SLICE)/eco_netlist.inputs
	$(final_env) STAGE_INPUT=$(abspath $(FINAL_SLICE)/2_2_scan.odb) BASE_CHAINS=$(abspath $(FINAL_SLICE)/base_chains.tcl) \
	  STAGE_OUTPUT=$(abspath $@) $(PNR_RUN) eco/slice/scan_netlist.tcl > $(FINAL_SLICE)/eco_netlist.log 2>&1 \
	  || { tail -20 $(FINAL_SLICE)/eco_netlist.log; exit 1; }
	grep "^scan:" $(FINAL_SLICE)/eco_netlist.log

# the ECO on the routed base: new cells into free sites, changed nets routed.
# Its placement and routing repeat exactly only at one thread count: that of
# the signed-off layout, 6, whatever THREADS the rest of the build uses.
SLICE_ECO_THREADS := 6
$(eval $(call final_inputs,7_1_eco,$(SLICE_ECO_FILES) eco/slice/port_blockages.tcl $(SLICE_FLOW)/scan_procs.tcl $(slice_common) \
	$(SLICE)/6_1_final.odb $(FINAL_SLICE)/eco_netlist.v,THREADS=$(SLICE_ECO_THREADS)))
$(FINAL_SLICE)/7_1_eco.odb: $(FINAL_SLICE)/7_1_eco.inputs
	$(final_env) THREADS=$(SLICE_ECO_THREADS) STAGE_INPUT=$(abspath $(SLICE)/6_1_final.odb) ECO_NETLIST=$(abspath $(FINAL_SLICE)/eco_netlist.v) \
	  STAGE_OUTPUT=$(abspath $(FINAL_SLICE)/7_1_eco) $(SLICE_ECO) > $(FINAL_SLICE)/7_1_eco.log 2>&1 \
	  || { tail -20 $(FINAL_SLICE)/7_1_eco.log; exit 1; }
	grep "^eco:" $(FINAL_SLICE)/7_1_eco.log
final-slice-eco: $(FINAL_SLICE)/7_1_eco.odb

# incremental repair on the extracted layout, the base cells held in place
$(eval $(call final_inputs,7_2_repair,$(SLICE_ECO_REPAIR_FILES) eco/slice/port_blockages.tcl $(slice_common) $(FINAL_SLICE)/7_1_eco.odb))
$(FINAL_SLICE)/7_2_repair.odb: $(FINAL_SLICE)/7_2_repair.inputs
	$(final_env) STAGE_INPUT=$(abspath $(FINAL_SLICE)/7_1_eco.odb) NEW_CELLS=$(abspath $(FINAL_SLICE)/7_1_eco.new_cells) \
	  STAGE_OUTPUT=$(abspath $(FINAL_SLICE)/7_2_repair) $(SLICE_ECO_REPAIR) > $(FINAL_SLICE)/7_2_repair.log 2>&1 \
	  || { tail -20 $(FINAL_SLICE)/7_2_repair.log; exit 1; }
	grep "^repair:" $(FINAL_SLICE)/7_2_repair.log

# The port nets get their base wires back and are held as special wire while
# the nets that cross them are routed again, so that the abstract's pins stay
# as in base (eco/slice/held_nets.tcl). A held wire that shuts in a pin is
# found by the router's pin access, one pin a try, and its net is routed
# with the rest in the next try.
HELD_FILES = $(SLICE_HELD_ROUTE_FILES) eco/slice/held_nets.tcl eco/slice/def_to_db.tcl eco/slice/restore_ports.py \
	eco/slice/splice_def.py
HELD_TRIES := 12
$(eval $(call final_inputs,7_2_held,$(HELD_FILES) $(slice_common) $(SLICE)/6_1_final.odb $(FINAL_SLICE)/7_2_repair.odb))
$(FINAL_SLICE)/7_2_held.odb: $(FINAL_SLICE)/7_2_held.inputs
	cd eco/slice && python3 restore_ports.py --base $(abspath $(SLICE)/6_1_final.def) \
	  --layout $(abspath $(FINAL_SLICE)/7_2_repair.def) --out $(abspath $(FINAL_SLICE)/7_2_held.restored.def) \
	  --held $(abspath $(FINAL_SLICE)/7_2_held.ports) > $(abspath $(FINAL_SLICE)/7_2_held.log)
	: > $(FINAL_SLICE)/7_2_held.shut_in
	@for try in $$(seq $(HELD_TRIES)); do \
	  if $(final_env) STAGE_INPUT=$(abspath $(FINAL_SLICE)/7_2_held.restored.def) HELD_NETS=$(abspath $(FINAL_SLICE)/7_2_held.ports) \
	      SHUT_IN_PINS=$(abspath $(FINAL_SLICE)/7_2_held.shut_in) \
	      STAGE_OUTPUT=$(abspath $(FINAL_SLICE)/7_2_held) $(SLICE_HELD_ROUTE) > $(FINAL_SLICE)/7_2_held.route.log 2>&1; then \
	    echo "held route: try $$try routed"; break; fi; \
	  pin=$$(grep -o 'No access point for [^ ]*' $(FINAL_SLICE)/7_2_held.route.log | head -n 1 | cut -d' ' -f5); \
	  if [ -z "$$pin" ] || [ $$try -eq $(HELD_TRIES) ]; then tail -20 $(FINAL_SLICE)/7_2_held.route.log; exit 1; fi; \
	  echo "held route: try $$try, $$pin shut in"; echo "$$pin" >> $(FINAL_SLICE)/7_2_held.shut_in; \
	done
	cd eco/slice && python3 splice_def.py --held $(abspath $(FINAL_SLICE)/7_2_held.held) \
	  --routed $(abspath $(FINAL_SLICE)/7_2_held.special.def) --wires $(abspath $(FINAL_SLICE)/7_2_held.restored.def) \
	  --out $(abspath $(FINAL_SLICE)/7_2_held.spliced.def) >> $(abspath $(FINAL_SLICE)/7_2_held.log)
	$(final_env) STAGE_INPUT=$(abspath $(FINAL_SLICE)/7_2_held.spliced.def) STAGE_OUTPUT=$(abspath $(FINAL_SLICE)/7_2_held) \
	  $(PNR_RUN) eco/slice/def_to_db.tcl > $(FINAL_SLICE)/7_2_held.db.log 2>&1 || { tail -20 $(FINAL_SLICE)/7_2_held.db.log; exit 1; }
	grep -h "^restore:\|^splice:" $(FINAL_SLICE)/7_2_held.log; grep -h "^held:" $(FINAL_SLICE)/7_2_held.route.log

# fillers and the router's own check, as the base flow finishes
$(eval $(call final_inputs,7_3_final,$(SLICE_FLOW)/finish.tcl $(slice_common) $(FINAL_SLICE)/7_2_held.odb))
$(FINAL_SLICE)/7_3_final.odb: $(FINAL_SLICE)/7_3_final.inputs
	$(final_env) STAGE_INPUT=$(abspath $(FINAL_SLICE)/7_2_held.odb) STAGE_OUTPUT=$(abspath $(FINAL_SLICE)/7_3_final) \
	  $(PNR_RUN) $(SLICE_FLOW)/finish.tcl > $(FINAL_SLICE)/7_3_final.log 2>&1 || { tail -20 $(FINAL_SLICE)/7_3_final.log; exit 1; }
	grep "^finish:" $(FINAL_SLICE)/7_3_final.log
final-slice-route: $(FINAL_SLICE)/7_3_final.odb

$(FINAL_SLICE)/media_slice.gds: $(FINAL_SLICE)/7_3_final.odb $(SLICE_FLOW)/gds_merge.py
	$(PYTHON_EXE) $(SLICE_FLOW)/gds_merge.py --def $(FINAL_SLICE)/7_3_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(SLICE_LEFS)) $(addprefix --gds ,$(SLICE_CELL_GDS)) --allow-empty '^fakeram_' \
	  --out $@ > $(FINAL_SLICE)/media_slice.gds.log 2>&1 || { rm -f $@; tail -5 $(FINAL_SLICE)/media_slice.gds.log; exit 1; }
	tail -1 $(FINAL_SLICE)/media_slice.gds.log
final-slice-gds: $(FINAL_SLICE)/media_slice.gds

# the nets whose wires the ECO moved, against the routed base: those with the
# same pins, the port nets among them, and the changed set
final-slice-wire-changes: $(FINAL_SLICE)/7_3_final.odb
	python3 eco/slice/wire_changes.py $(SLICE)/6_1_final.def $(FINAL_SLICE)/7_3_final.def --fail-ports
.PHONY: final-slice-wire-changes

# views for the top, one corner a session, as for base
FINAL_SLICE_VIEWS := $(FINAL_SLICE)/views
$(FINAL_SLICE_VIEWS)/media_slice.views.sdc: $(SLICE_SDC) | $(FINAL_SLICE)
	mkdir -p $(FINAL_SLICE_VIEWS)
	grep -v '^set_driving_cell' $< > $@
$(FINAL_SLICE_VIEWS)/media_slice.%.lib: $(FINAL_SLICE)/7_3_final.odb $(FINAL_SLICE_VIEWS)/media_slice.views.sdc $(SLICE_FLOW)/views.tcl \
	  $(SLICE_FLOW)/clear_pins.py $(SLICE_HOOKS) $(slice_common)
	SLICE_SDC=$(abspath $(FINAL_SLICE_VIEWS)/media_slice.views.sdc) SLICE_HOOKS=$(SLICE_HOOKS) VIEW_CORNER=$* STAGE_INPUT=$(abspath $<) \
	  STAGE_OUTPUT=$(abspath $(FINAL_SLICE_VIEWS)) $(PNR_RUN) $(SLICE_FLOW)/views.tcl > $(FINAL_SLICE_VIEWS)/views.$*.log 2>&1 \
	  || { tail -20 $(FINAL_SLICE_VIEWS)/views.$*.log; exit 1; }
$(FINAL_SLICE_VIEWS)/media_slice.lef $(FINAL_SLICE_VIEWS)/media_slice.v: $(FINAL_SLICE_VIEWS)/media_slice.SS.lib
final-slice-views: $(foreach corner,$(SLICE_VIEW_CORNERS),$(FINAL_SLICE_VIEWS)/media_slice.$(corner).lib)

final-slice-signoff: $(FINAL_SLICE)/media_slice.gds final-tb
	signoff run signoff/media_slice_final.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/final_slice_signoff

# ---------------------------------------------------------------------------
# Revision final at the top: the routed base top with the final slice's views,
# repaired where they call for it, finished and merged with the final slice.
FINAL_TOP := $(FINAL)/top
FINAL_TOP_VIEWS := $(FINAL_TOP)/views
final_top_env = TOP_OUT=$(abspath $(FINAL_TOP)) TOP_VIEWS=$(abspath $(FINAL_TOP_VIEWS))

.PHONY: final-top-eco final-top-route final-top-gds final-top-signoff

$(FINAL_TOP_VIEWS)/media_slice.lef: $(FINAL_SLICE_VIEWS)/media_slice.SS.lib
	@mkdir -p $(@D)
	cp $(FINAL_SLICE_VIEWS)/media_slice.lef $@
define final_top_view
$(FINAL_TOP_VIEWS)/media_slice_$(1).lib: $(FINAL_SLICE_VIEWS)/media_slice.$(top_corner_$(1)).lib
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach corner,slow typical fast,$(eval $(call final_top_view,$(corner))))
FINAL_TOP_VIEW_FILES := $(addprefix $(FINAL_TOP_VIEWS)/,media_slice.lef media_slice_slow.lib media_slice_typical.lib media_slice_fast.lib)

# the slice pins whose abstract differs between the revisions
$(FINAL_TOP)/changed_pins.txt: $(FINAL_SLICE_VIEWS)/media_slice.SS.lib $(SLICE_VIEWS)/media_slice.SS.lib $(CHECK_DIR)/lef_pins.py
	@mkdir -p $(@D)
	python3 $(CHECK_DIR)/lef_pins.py --list $@ $(SLICE_VIEWS)/media_slice.lef $(FINAL_SLICE_VIEWS)/media_slice.lef | tail -1 || true
	test -f $@

$(FINAL_TOP)/5_2_detail_route.odb: $(call top_sums,$(TOP_DIR)/6_1_final.odb $(FINAL_TOP_VIEW_FILES) $(TOP_SDC) $(TOP_SCRIPTS) \
	  $(TOP_ECO_FILES) $(FINAL_TOP)/changed_pins.txt)
	@mkdir -p $(FINAL_TOP)/logs
	$(final_top_env) TOP_BASE_DEF=$(abspath $(TOP_DIR)/6_1_final.def) TOP_CHANGED_PINS=$(abspath $(FINAL_TOP)/changed_pins.txt) \
	  $(TOP_ECO) > $(FINAL_TOP)/logs/5_2_eco.log 2>&1 || { tail -20 $(FINAL_TOP)/logs/5_2_eco.log; exit 1; }
	grep "^eco:" $(FINAL_TOP)/logs/5_2_eco.log
final-top-eco: $(FINAL_TOP)/5_2_detail_route.odb

$(FINAL_TOP)/6_1_final.odb: $(call top_sums,$(FINAL_TOP)/5_2_detail_route.odb $(TOP_SCRIPTS) $(TOP_FLOW)/finish.tcl)
	$(final_top_env) $(TOP_PNR_RUN) $(TOP_FLOW)/finish.tcl > $(FINAL_TOP)/logs/6_1_final.log 2>&1 \
	  || { tail -5 $(FINAL_TOP)/logs/6_1_final.log; exit 1; }
	grep "^finish:" $(FINAL_TOP)/logs/6_1_final.log
final-top-route: $(FINAL_TOP)/6_1_final.odb

FINAL_TOP_LEFS = $(filter-out $(TOP_SLICE_LEF),$(TOP_LEFS)) $(FINAL_TOP_VIEWS)/media_slice.lef
$(FINAL_TOP)/media_top.gds: $(call top_sums,$(FINAL_TOP)/6_1_final.odb $(FINAL_SLICE)/media_slice.gds $(TOP_FLOW)/gds_merge.py)
	$(PYTHON_EXE) $(TOP_FLOW)/gds_merge.py --def $(FINAL_TOP)/6_1_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(abspath $(FINAL_TOP_LEFS))) $(addprefix --gds ,$(TOP_CELL_GDS)) --block $(FINAL_SLICE)/media_slice.gds \
	  --out $@ > $(FINAL_TOP)/logs/gds.log 2>&1 || { rm -f $@; tail -5 $(FINAL_TOP)/logs/gds.log; exit 1; }
	tail -1 $(FINAL_TOP)/logs/gds.log
final-top-gds: $(FINAL_TOP)/media_top.gds

final-top-signoff: $(FINAL_TOP)/media_top.gds final-tb
	signoff run signoff/media_top_final.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/final_top_signoff

# the exceptions of the slice's frozen check, written into its configuration
# from the ECO's start and final layouts; the check form fails when the
# committed list is not the one that the ECO gives
final-slice-frozen-except: $(FINAL_SLICE)/7_3_final.odb
	python3 eco/slice/frozen_except.py --start $(SLICE)/6_1_final.def --final $(FINAL_SLICE)/7_3_final.def \
	  --toml signoff/media_slice_final.toml
check-final-frozen-except: $(FINAL_SLICE)/7_3_final.odb
	python3 eco/slice/frozen_except.py --start $(SLICE)/6_1_final.def --final $(FINAL_SLICE)/7_3_final.def \
	  --toml signoff/media_slice_final.toml --check
.PHONY: final-slice-frozen-except check-final-frozen-except

# hand-off views of the final top, one corner a session, as for base
FINAL_TOP_HANDOFF := $(FINAL_TOP)/handoff
$(FINAL_TOP_HANDOFF)/media_top.views.sdc: $(call top_sums,$(TOP_SDC))
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(TOP_SDC) > $@
define final_top_handoff_view
$(FINAL_TOP_HANDOFF)/media_top.$(top_corner_$(1)).lib: $(call top_sums,$(FINAL_TOP)/6_1_final.odb $(FINAL_TOP_HANDOFF)/media_top.views.sdc \
	  $(FINAL_TOP_VIEWS)/media_slice_$(1).lib $(TOP_SCRIPTS) $(TOP_FLOW)/views.tcl flow/slice/clear_pins.py $(SLICE_HOOKS:$(CURDIR)/%=%))
	$(final_top_env) TOP_HOOKS=$(SLICE_HOOKS) TOP_HANDOFF=$(FINAL_TOP_HANDOFF) TOP_HANDOFF_DB=$(FINAL_TOP)/6_1_final.odb \
	  TOP_HANDOFF_SDC=$(FINAL_TOP_HANDOFF)/media_top.views.sdc VIEW_CORNER=$(top_corner_$(1)) $(TOP_PNR_RUN) $(TOP_FLOW)/views.tcl \
	  > $(FINAL_TOP)/logs/handoff_$(1).log 2>&1 || { tail -20 $(FINAL_TOP)/logs/handoff_$(1).log; exit 1; }
$(FINAL_TOP_HANDOFF)/media_top.$(top_corner_$(1)).spef: $(FINAL_TOP_HANDOFF)/media_top.$(top_corner_$(1)).lib ;
endef
$(foreach corner,$(TOP_HANDOFF_CORNERS),$(eval $(call final_top_handoff_view,$(corner))))
$(FINAL_TOP_HANDOFF)/media_top.lef $(FINAL_TOP_HANDOFF)/media_top.v: $(FINAL_TOP_HANDOFF)/media_top.SS.lib ;
final-top-handoff: $(foreach corner,$(TOP_HANDOFF_CORNERS),$(addprefix $(FINAL_TOP_HANDOFF)/media_top.$(top_corner_$(corner)),.lib .spef)) \
	$(addprefix $(FINAL_TOP_HANDOFF)/media_top,.lef .v)
.PHONY: final-top-handoff

# ---------------------------------------------------------------------------
# The project's own checks of revision final, as for base: four-state after
# reset on the final RTL, scan shift through the final netlists, flat timing
# of the final top with its final slices, the targets, and the slice's pins
# identical in the LEF of both revisions
FINAL_CHECKS := $(BUILD)/checks_final
FINAL_TOP_RTL = $(patsubst rtl/%,$(FINAL)/rtl/%,$(CHECK_TOP_RTL)) $(FINAL)/rtl/slice/randomizer.sv
final_check = $(MAKE) --no-print-directory CHECKS=$(FINAL_CHECKS)

.PHONY: checks-final checks-final-bad check-final-four-state check-final-scan-shift check-final-flat-timing \
	check-final-targets check-final-pins check-final-pins-bad

checks-final: check-final-four-state check-final-scan-shift check-final-flat-timing check-final-targets check-final-pins \
	check-final-frozen-except

check-final-four-state: $(FINAL)/rtl/.patched
	$(final_check) check-four-state CHECK_SLICE_RTL="$(FINAL_SLICE_RTL)" CHECK_TOP_RTL="$(FINAL_TOP_RTL)"

check-final-scan-shift: $(FINAL_SLICE)/7_3_final.odb $(FINAL_TOP)/6_1_final.odb final-slice-views
	$(final_check) check-scan-shift CHECK_SLICE_SCAN_NETLIST=$(FINAL_SLICE)/7_3_final.v \
	  CHECK_TOP_SCAN_NETLIST=$(FINAL_TOP)/6_1_final.v CHECK_TOP_SLICE_NETLIST=$(FINAL_SLICE_VIEWS)/media_slice.v

check-final-flat-timing:
	$(final_check) check-flat-timing CHECK_TOP_NETLIST=$(BUILD)/final_top_signoff/layout/final.v \
	  CHECK_TOP_SPEF=$(BUILD)/final_top_signoff/parasitics/CORNER.spef CHECK_SLICE_NETLIST=$(BUILD)/final_slice_signoff/layout/final.v \
	  CHECK_SLICE_SPEF=$(BUILD)/final_slice_signoff/parasitics/CORNER.spef

check-final-targets:
	$(final_check) check-targets CHECK_REVISION=final CHECK_SLICE_CELLS=$(FINAL_SLICE)/2_2_scan.def \
	  CHECK_SLICE_LAYOUT=$(FINAL_SLICE)/7_3_final.def CHECK_TOP_LAYOUT=$(FINAL_TOP)/6_1_final.def \
	  CHECK_SLICE_LEF=$(FINAL_TOP_VIEWS)/media_slice.lef \
	  CHECK_LATENCY_LOGS="$(wildcard $(BUILD)/final_top_signoff/bench/run.test=latency.log $(FINAL)/top_bench/sim/test=latency.log)" \
	  CHECK_SLICE_SIGNOFF_REPORT=$(BUILD)/final_slice_signoff/report.json CHECK_TOP_SIGNOFF_REPORT=$(BUILD)/final_top_signoff/report.json

# the slice's pins in the LEF of both revisions, and the same check on a copy
# of the base LEF with one pin moved by a site, which must fail
check-final-pins: $(FINAL_SLICE_VIEWS)/media_slice.SS.lib $(SLICE_VIEWS)/media_slice.SS.lib
	python3 $(CHECK_DIR)/lef_pins.py $(SLICE_VIEWS)/media_slice.lef $(FINAL_SLICE_VIEWS)/media_slice.lef

check-final-pins-bad: $(SLICE_VIEWS)/media_slice.SS.lib
	@mkdir -p $(FINAL_CHECKS)
	python3 $(CHECK_DIR)/lef_pins.py --write-moved $(SLICE_VIEWS)/media_slice.lef req_valid $(FINAL_CHECKS)/moved_pin.lef
	! python3 $(CHECK_DIR)/lef_pins.py $(SLICE_VIEWS)/media_slice.lef $(FINAL_CHECKS)/moved_pin.lef > $(FINAL_CHECKS)/moved_pin.log
	cat $(FINAL_CHECKS)/moved_pin.log
	grep -q '^differs: req_valid' $(FINAL_CHECKS)/moved_pin.log

checks-final-bad: check-final-pins-bad

# sign-off's early check of the final slice's constraints, on its synthesized netlist
final-slice-early: $(FINAL_SLICE)/synth/media_slice.v
	signoff run signoff/media_slice_final.toml --early $(FINAL_SLICE)/synth/media_slice.v --out $(BUILD)/final_slice_early
.PHONY: final-slice-early

# the committed picture of the routed final slice, cut to 64 colours
final-slice-picture: runs/media_slice_final_routed.png
$(FINAL_SLICE)/slice_routed.png: $(FINAL_SLICE)/7_3_final.odb
	PICTURE_DEF=$(abspath $(FINAL_SLICE)/7_3_final.def) PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=0.3 \
	  QT_QPA_PLATFORM=offscreen openroad -threads 1 -exit $(SLICE_FLOW)/picture.tcl > $(FINAL_SLICE)/picture_routed.log 2>&1
runs/media_slice_final_routed.png: $(FINAL_SLICE)/slice_routed.png
	convert $< -colors 64 PNG8:$@
.PHONY: final-slice-picture

# the committed picture of the routed final top, as the base top's is drawn
final-top-picture: runs/media_top_final_routed.png
$(FINAL_TOP)/media_top_routed.png: $(FINAL_TOP)/6_1_final.odb
	QT_QPA_PLATFORM=offscreen TOP_VIEWS=$(abspath $(FINAL_TOP_VIEWS)) PICTURE_DEF=$(abspath $(FINAL_TOP)/6_1_final.def) \
	  PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=0.7 PICTURE_ROUTES=1 \
	  openroad -threads 1 -exit $(TOP_FLOW)/picture.tcl > $(FINAL_TOP)/picture_routed.log 2>&1
runs/media_top_final_routed.png: $(FINAL_TOP)/media_top_routed.png
	convert $< -colors 64 PNG8:$@
.PHONY: final-top-picture
