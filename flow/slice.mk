SLICE := $(BUILD)/slice
SLICE_FLOW := flow/slice
SLICE_SDC := constraints/media_slice.func.sdc
SLICE_RTL ?= $(sort $(wildcard rtl/common/*_pkg.sv rtl/slice/*_pkg.sv)) \
	$(sort $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv rtl/slice/*.sv)))
PENDING_DEPTH ?= 10
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

export PLATFORM_DIR THREADS PENDING_DEPTH
slice_env = SLICE_SDC=$(abspath $(SLICE_SDC)) SLICE_HOOKS=$(SLICE_HOOKS)
slice_common = $(SLICE_FLOW)/load.tcl $(SLICE_FLOW)/settings.tcl $(SLICE_SDC)

.PHONY: slice-synth slice-floorplan slice-gpl slice-place slice-equivalence slice-cts slice-grt slice-route slice-gds \
	slice-views slice-signoff slice-check-floorplan \
	slice-check-floorplan-bad slice-route-check slice-picture slice-picture-routed slice-clean FORCE

slice-synth: $(SLICE)/synth/media_slice.v
slice-floorplan: $(SLICE)/2_3_pdn.odb
slice-gpl: $(SLICE)/3_2_scan_chains.checked
slice-place: $(SLICE)/reports/placed.txt
slice-equivalence: $(SLICE)/equivalence.passed
slice-cts: $(SLICE)/4_1_cts.odb
slice-grt: $(SLICE)/5_1_grt.odb
slice-route: $(SLICE)/6_1_final.odb

$(SLICE) $(SLICE)/reports:
	mkdir -p $@

# Each stage reruns only when the content of its inputs changes: the .inputs
# file is rewritten on every call but keeps its date unless a sum moved.
define slice_inputs
$(SLICE)/$(1).inputs: FORCE $(2) | $(SLICE)
	@{ sha256sum $(2); echo '$(3)'; echo '$(TOOL_VERSIONS)'; } > $$@.new.$$$$$$$$; \
	  if cmp -s $$@.new.$$$$$$$$ $$@; then rm $$@.new.$$$$$$$$; else mv $$@.new.$$$$$$$$ $$@; fi
endef

# synthesis
$(eval $(call slice_inputs,synth,$(SLICE_SYNTH_FILES) $(SLICE_SDC) $(SLICE_RTL),PENDING_DEPTH=$(PENDING_DEPTH)))
$(SLICE)/synth/media_slice.v: $(SLICE)/synth.inputs
	rm -rf $(SLICE)/synth && mkdir -p $(SLICE)/synth
	$(slice_env) SLICE_SYNTH_DIR=$(abspath $(SLICE)/synth) SLICE_RTL="$(abspath $(SLICE_RTL))" \
	  $(SLICE_SYNTH) > $(SLICE)/synth/synth.log 2>&1 || { tail -20 $(SLICE)/synth/synth.log; exit 1; }
	grep -h "^cells\|^registers\|^area" $(SLICE)/synth/results.txt

# layout stages: name, script, input
define slice_stage
$(eval $(call slice_inputs,$(1),$(SLICE_FLOW)/$(2).tcl $(slice_common) $(3) $(4)))
$(SLICE)/$(1).odb: $(SLICE)/$(1).inputs
	$(slice_env) $(if $(filter %.v,$(3)),STAGE_NETLIST,STAGE_INPUT)=$(abspath $(3)) STAGE_OUTPUT=$(abspath $(SLICE)/$(1)) \
	  $(PNR_RUN) $(SLICE_FLOW)/$(2).tcl > $(SLICE)/$(1).log 2>&1 || { tail -20 $(SLICE)/$(1).log; exit 1; }
endef
$(eval $(call slice_stage,2_1_floorplan,floorplan,$(SLICE)/synth/media_slice.v,$(SLICE_FLOW)/pins.tcl))
$(eval $(call slice_stage,2_2_scan,scan_swap,$(SLICE)/2_1_floorplan.odb))
$(eval $(call slice_stage,2_3_pdn,power_grid,$(SLICE)/2_2_scan.odb))
$(eval $(call slice_stage,3_1_gpl,global_place,$(SLICE)/2_3_pdn.odb))
$(eval $(call slice_stage,3_2_scan_chains,scan_stitch,$(SLICE)/3_1_gpl.odb,$(SLICE_FLOW)/scan_procs.tcl))
$(eval $(call slice_stage,3_3_repair,repair,$(SLICE)/3_2_scan_chains.odb))
$(eval $(call slice_stage,3_4_detail,detail_place,$(SLICE)/3_3_repair.odb))
$(eval $(call slice_stage,4_1_cts,clock_tree,$(SLICE)/3_4_detail.odb,$(SLICE_FLOW)/scan_procs.tcl))
$(eval $(call slice_stage,5_1_grt,global_route,$(SLICE)/4_1_cts.odb))
$(eval $(call slice_stage,5_2_route,detail_route,$(SLICE)/5_1_grt.odb))

# setup and hold repair on the routed wires, before the fillers
SLICE_ROUTE_REPAIR := tools/slice_route_repair.tcl
$(eval $(call slice_inputs,5_3_repair,$(SLICE_ROUTE_REPAIR) $(slice_common) $(SLICE)/5_2_route.odb))
$(SLICE)/5_3_repair.odb: $(SLICE)/5_3_repair.inputs
	$(slice_env) STAGE_INPUT=$(abspath $(SLICE)/5_2_route.odb) STAGE_OUTPUT=$(abspath $(SLICE)/5_3_repair) \
	  $(PNR_RUN) $(SLICE_ROUTE_REPAIR) > $(SLICE)/5_3_repair.log 2>&1 || { tail -20 $(SLICE)/5_3_repair.log; exit 1; }

$(eval $(call slice_stage,6_1_final,finish,$(SLICE)/5_3_repair.odb))

# the flow through global placement fails on names that match nothing,
# unconstrained endpoints, illegal macros and open supply pins
$(SLICE)/3_2_scan_chains.checked: $(SLICE)/3_2_scan_chains.odb $(SLICE_FLOW)/ci_checks.tcl
	$(slice_env) STAGE_INPUT=$(abspath $<) $(PNR_RUN) $(SLICE_FLOW)/ci_checks.tcl > $(SLICE)/3_2_checks.log 2>&1 \
	  || { grep "^check:" $(SLICE)/3_2_checks.log; exit 1; }
	grep "^check:" $(SLICE)/3_2_checks.log
	touch $@

$(SLICE)/reports/placed.txt: $(SLICE)/3_4_detail.odb $(SLICE_FLOW)/report.tcl | $(SLICE)/reports
	$(slice_env) STAGE_INPUT=$(abspath $<) $(PNR_RUN) $(SLICE_FLOW)/report.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.log $@
	grep "^report:" $@

# GDS: the routed DEF with the kit's drawn cells as instances; the SRAMs
# have no drawing and stay empty cells
PYTHON_EXE ?= python3
SLICE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef
SLICE_CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
$(SLICE)/6_final.gds: $(SLICE)/6_1_final.odb $(SLICE_FLOW)/gds_merge.py
	$(PYTHON_EXE) $(SLICE_FLOW)/gds_merge.py --def $(SLICE)/6_1_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(SLICE_LEFS)) $(addprefix --gds ,$(SLICE_CELL_GDS)) --allow-empty '^fakeram_' \
	  --out $@ > $(SLICE)/6_final.gds.log 2>&1 || { rm -f $@; tail -5 $(SLICE)/6_final.gds.log; exit 1; }
	tail -1 $(SLICE)/6_final.gds.log

# views for the top, one corner a session, from constraints without the
# driving cells, which would be counted into every arc of the timing view
SLICE_VIEWS := $(SLICE)/views
SLICE_VIEW_CORNERS := SS TT FF
$(SLICE_VIEWS)/media_slice.views.sdc: $(SLICE_SDC) | $(SLICE)
	mkdir -p $(SLICE_VIEWS)
	grep -v '^set_driving_cell' $< > $@
$(SLICE_VIEWS)/media_slice.%.lib: $(SLICE)/6_1_final.odb $(SLICE_VIEWS)/media_slice.views.sdc $(SLICE_FLOW)/views.tcl \
	  $(SLICE_FLOW)/clear_pins.py $(SLICE_HOOKS) $(slice_common)
	SLICE_SDC=$(abspath $(SLICE_VIEWS)/media_slice.views.sdc) SLICE_HOOKS=$(SLICE_HOOKS) VIEW_CORNER=$* STAGE_INPUT=$(abspath $<) \
	  STAGE_OUTPUT=$(abspath $(SLICE_VIEWS)) $(PNR_RUN) $(SLICE_FLOW)/views.tcl > $(SLICE_VIEWS)/views.$*.log 2>&1 \
	  || { tail -20 $(SLICE_VIEWS)/views.$*.log; exit 1; }
$(SLICE_VIEWS)/media_slice.lef $(SLICE_VIEWS)/media_slice.v: $(SLICE_VIEWS)/media_slice.SS.lib
slice-views: $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_VIEWS)/media_slice.$(corner).lib)
slice-gds: $(SLICE)/6_final.gds

# sign-off of the routed slice; the run empties its own folder first
slice-signoff: $(SLICE)/6_final.gds
	signoff run signoff/media_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/slice_signoff

# equivalence of the netlist through global placement with the RTL
$(eval $(call slice_inputs,equivalence,$(SLICE_EQUIV_FILES) $(SLICE)/3_2_scan_chains.odb $(SLICE)/synth/media_slice.v $(SLICE_RTL),PENDING_DEPTH=$(PENDING_DEPTH)))
$(SLICE)/equivalence.passed: $(SLICE)/equivalence.inputs
	rm -f $@
	$(SLICE_EQUIV) $(SLICE)/equivalence $(SLICE)/3_2_scan_chains.v $(SLICE)/synth/stages $(abspath $(SLICE_RTL))
	touch $@

# floorplan and scan targets on the legal placement
slice-check-floorplan: $(SLICE)/3_4_detail.odb
	python3 $(SLICE_FLOW)/check_floorplan.py --settings $(SLICE_FLOW)/settings.tcl \
	  --floorplan $(SLICE)/2_3_pdn.def --placed $(SLICE)/3_4_detail.def

# the same check on a small layout with known faults must fail
slice-check-floorplan-bad:
	! python3 $(SLICE_FLOW)/check_floorplan.py --settings tests/cases/floorplan/settings.tcl \
	  --floorplan tests/cases/floorplan/bad.def --placed tests/cases/floorplan/bad.def

# pin access of every macro and cell pin and a global route of the placement,
# the trial that chose the table SRAM arrangement
slice-route-check: $(SLICE)/3_4_detail.odb
	$(slice_env) STAGE_INPUT=$(abspath $<) STAGE_OUTPUT=$(abspath $(SLICE)/route_check) \
	  $(PNR_RUN) $(SLICE_FLOW)/route_check.tcl > $(SLICE)/route_check.log 2>&1 || { tail -5 $(SLICE)/route_check.log; exit 1; }
	grep -A10 "congestion report" $(SLICE)/route_check.log

slice-picture: $(SLICE)/3_4_detail.odb
	PICTURE_DEF=$(abspath $(SLICE)/3_4_detail.def) PICTURE_PNG=$(abspath $(SLICE)/slice_placed.png) PICTURE_NO_ROUTES=1 \
	  QT_QPA_PLATFORM=offscreen openroad -exit $(SLICE_FLOW)/picture.tcl > $(SLICE)/picture.log 2>&1

slice-picture-routed: runs/media_slice_routed.png
$(SLICE)/slice_routed.png: $(SLICE)/6_1_final.odb
	PICTURE_DEF=$(abspath $(SLICE)/6_1_final.def) PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=0.3 \
	  QT_QPA_PLATFORM=offscreen openroad -threads 1 -exit $(SLICE_FLOW)/picture.tcl > $(SLICE)/picture_routed.log 2>&1

# the committed picture, cut to 64 colours to stay small
runs/media_slice_routed.png: $(SLICE)/slice_routed.png
	convert $< -colors 64 PNG8:$@

slice-clean:
	rm -rf $(SLICE)

FORCE:
