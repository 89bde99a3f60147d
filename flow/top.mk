-include tools/top_flow.mk

TOP_DIR := $(BUILD)/top
TOP_VIEWS := $(TOP_DIR)/views
TOP_SUMS := $(TOP_DIR)/sums
TOP_LOGS := $(TOP_DIR)/logs
TOP_REPORTS := $(TOP_DIR)/reports
TOP_SYNTH_DIR := $(TOP_DIR)/synth
TOP_NETLIST := $(TOP_SYNTH_DIR)/media_top.v
TOP_SDC := constraints/media_top.func.sdc
TOP_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))

# the slice as the top sees it: its routed views, or views written here from a
# placed database of the slice while it has no routed one
TOP_VIEW_SOURCE ?= routed
TOP_SLICE_VIEWS ?= $(BUILD)/slice/views
TOP_SLICE_DB ?= $(BUILD)/slice/3_4_detail.odb
TOP_SLICE_SDC ?= constraints/media_slice.func.sdc

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS
export TOP_FLOW := flow/top
export TOP_OUT := $(TOP_DIR)
export TOP_VIEWS TOP_SYNTH_DIR TOP_NETLIST TOP_SDC
export TOP_SLICE_LIB := $(TOP_VIEWS)/media_slice_slow.lib
export TOP_SLICE_LEF := $(TOP_VIEWS)/media_slice.lef
TOP_SLICE_FAST_LIB := $(TOP_VIEWS)/media_slice_fast.lib

# A stage depends on the checksums of its inputs, so that it is redone only
# when their content changes, not when they are merely rewritten.
top_sums = $(patsubst %,$(TOP_SUMS)/%.sum,$(1))

$(TOP_SUMS)/%.sum: %
	@mkdir -p $(@D)
	@md5sum $< | cut -d ' ' -f 1 > $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

TOP_SCRIPTS := $(TOP_FLOW)/libraries.tcl $(TOP_FLOW)/settings.tcl
TOP_PLACE_SCRIPTS := $(TOP_SCRIPTS) $(TOP_FLOW)/spine_budget.sdc

# slice views: an abstract and one timing model for each corner
top_corner_slow := SS
top_corner_typical := TT
top_corner_fast := FF

ifeq ($(TOP_VIEW_SOURCE),routed)
$(TOP_VIEWS)/media_slice.lef: $(call top_sums,$(TOP_SLICE_VIEWS)/media_slice.lef)
	@mkdir -p $(@D)
	cp $(TOP_SLICE_VIEWS)/media_slice.lef $@

define top_routed_view
$(TOP_VIEWS)/media_slice_$(1).lib: $(call top_sums,$(TOP_SLICE_VIEWS)/media_slice.$(top_corner_$(1)).lib)
	@mkdir -p $$(@D)
	cp $(TOP_SLICE_VIEWS)/media_slice.$(top_corner_$(1)).lib $$@
endef
$(foreach corner,slow typical fast,$(eval $(call top_routed_view,$(corner))))
else
# each corner in a session of its own, from the slice's constraints less the driving cells
$(TOP_VIEWS)/media_slice.views.sdc: $(call top_sums,$(TOP_SLICE_SDC))
	@mkdir -p $(@D)
	grep -v set_driving_cell $(TOP_SLICE_SDC) > $@

# the abstract is written in the session of the slow corner
$(TOP_VIEWS)/media_slice.lef: $(TOP_VIEWS)/media_slice_slow.lib ;

$(TOP_VIEWS)/media_slice_%.lib: $(call top_sums,$(TOP_SLICE_DB) $(TOP_VIEWS)/media_slice.views.sdc $(TOP_FLOW)/slice_views.tcl)
	@mkdir -p $(TOP_LOGS)
	TOP_SLICE_DB=$(TOP_SLICE_DB) TOP_VIEW_CORNER=$* $(TOP_PNR_RUN) $(TOP_FLOW)/slice_views.tcl > $(TOP_LOGS)/views_$*.log 2>&1
endif

# synthesis, with the slices as cells of their slow view
$(TOP_NETLIST): $(call top_sums,$(TOP_RTL) $(TOP_SDC) $(TOP_SLICE_LIB) $(TOP_SLICE_LEF) tools/top_synth.tcl)
	@mkdir -p $(TOP_SYNTH_DIR) $(TOP_LOGS)
	TOP_RTL="$(TOP_RTL)" $(TOP_SYNTH_RUN) > $(TOP_LOGS)/synth.log 2>&1

# layout stages, one database each
$(TOP_DIR)/2_1_floorplan.odb: $(call top_sums,$(TOP_NETLIST) $(TOP_SDC) $(TOP_SLICE_LIB) $(TOP_SLICE_LEF) $(TOP_SCRIPTS) $(TOP_FLOW)/floorplan.tcl)
	@mkdir -p $(TOP_LOGS)
	$(TOP_PNR_RUN) $(TOP_FLOW)/floorplan.tcl > $(TOP_LOGS)/2_1_floorplan.log 2>&1

# the slice's own swap to scan flops, run on the top's database and constraints
TOP_SCAN_SWAP := flow/slice/scan_swap.tcl flow/slice/load.tcl flow/slice/settings.tcl
$(TOP_DIR)/2_2_scan.odb: $(call top_sums,$(TOP_DIR)/2_1_floorplan.odb $(TOP_SDC) $(TOP_SCAN_SWAP))
	STAGE_INPUT=$(abspath $(TOP_DIR)/2_1_floorplan.odb) STAGE_OUTPUT=$(abspath $(TOP_DIR)/2_2_scan) SLICE_SDC=$(abspath $(TOP_SDC)) \
	  $(TOP_PNR_RUN) $(firstword $(TOP_SCAN_SWAP)) > $(TOP_LOGS)/2_2_scan.log 2>&1

$(TOP_DIR)/2_3_pdn.odb: $(call top_sums,$(TOP_DIR)/2_2_scan.odb $(TOP_SCRIPTS) $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/pins.tcl)
	$(TOP_PNR_RUN) $(TOP_FLOW)/pdn.tcl > $(TOP_LOGS)/2_3_pdn.log 2>&1

$(TOP_DIR)/3_1_global_place.odb: $(call top_sums,$(TOP_DIR)/2_3_pdn.odb $(TOP_SDC) $(TOP_PLACE_SCRIPTS) $(TOP_FLOW)/global_place.tcl)
	$(TOP_PNR_RUN) $(TOP_FLOW)/global_place.tcl > $(TOP_LOGS)/3_1_global_place.log 2>&1

$(TOP_DIR)/3_2_repair.odb: $(call top_sums,$(TOP_DIR)/3_1_global_place.odb $(TOP_SDC) $(TOP_PLACE_SCRIPTS) $(TOP_FLOW)/repair.tcl)
	$(TOP_PNR_RUN) $(TOP_FLOW)/repair.tcl > $(TOP_LOGS)/3_2_repair.log 2>&1

$(TOP_DIR)/3_3_detail_place.odb: $(call top_sums,$(TOP_DIR)/3_2_repair.odb $(TOP_SDC) $(TOP_PLACE_SCRIPTS) $(TOP_FLOW)/detail_place.tcl)
	$(TOP_PNR_RUN) $(TOP_FLOW)/detail_place.tcl > $(TOP_LOGS)/3_3_detail_place.log 2>&1

# the top's own chain, stitched by location
$(TOP_DIR)/3_4_scan_chain.odb: $(call top_sums,$(TOP_DIR)/3_3_detail_place.odb $(TOP_SDC) $(TOP_SCRIPTS) $(TOP_FLOW)/scan_chain.tcl)
	$(TOP_PNR_RUN) $(TOP_FLOW)/scan_chain.tcl > $(TOP_LOGS)/3_4_scan_chain.log 2>&1

$(TOP_DIR)/4_1_clock_tree.odb: $(call top_sums,$(TOP_DIR)/3_4_scan_chain.odb $(TOP_SDC) $(TOP_SCRIPTS) $(TOP_SLICE_FAST_LIB) $(TOP_FLOW)/clock_tree.tcl flow/slice/scan_procs.tcl)
	$(TOP_PNR_RUN) $(TOP_FLOW)/clock_tree.tcl > $(TOP_LOGS)/4_1_clock_tree.log 2>&1

$(TOP_DIR)/5_1_global_route.odb: $(call top_sums,$(TOP_DIR)/4_1_clock_tree.odb $(TOP_SDC) $(TOP_SCRIPTS) $(TOP_FLOW)/global_route.tcl)
	$(TOP_PNR_RUN) $(TOP_FLOW)/global_route.tcl > $(TOP_LOGS)/5_1_global_route.log 2>&1

$(TOP_DIR)/5_2_detail_route.odb: $(call top_sums,$(TOP_DIR)/5_1_global_route.odb $(TOP_SCRIPTS) $(TOP_FLOW)/detail_route.tcl)
	$(TOP_PNR_RUN) $(TOP_FLOW)/detail_route.tcl > $(TOP_LOGS)/5_2_detail_route.log 2>&1

$(TOP_DIR)/6_1_final.odb: $(call top_sums,$(TOP_DIR)/5_2_detail_route.odb $(TOP_SCRIPTS) $(TOP_FLOW)/finish.tcl)
	$(TOP_PNR_RUN) $(TOP_FLOW)/finish.tcl > $(TOP_LOGS)/6_1_final.log 2>&1 || { tail -5 $(TOP_LOGS)/6_1_final.log; exit 1; }
	grep "^finish:" $(TOP_LOGS)/6_1_final.log

# GDS: the routed DEF with the kit's cells and the slice's own GDS as instances;
# the technology file finds relative LEF paths from the DEF's folder
PYTHON_EXE ?= python3
TOP_SLICE_GDS ?= $(BUILD)/slice/6_final.gds
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_SLICE_LEF)
TOP_CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
$(TOP_DIR)/media_top.gds: $(call top_sums,$(TOP_DIR)/6_1_final.odb $(TOP_SLICE_GDS) $(TOP_FLOW)/gds_merge.py)
	$(PYTHON_EXE) $(TOP_FLOW)/gds_merge.py --def $(TOP_DIR)/6_1_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(abspath $(TOP_LEFS))) $(addprefix --gds ,$(TOP_CELL_GDS)) --block $(TOP_SLICE_GDS) \
	  --out $@ > $(TOP_LOGS)/gds.log 2>&1 || { rm -f $@; tail -5 $(TOP_LOGS)/gds.log; exit 1; }
	tail -1 $(TOP_LOGS)/gds.log

$(TOP_REPORTS)/route.figures: $(call top_sums,$(TOP_DIR)/6_1_final.odb $(TOP_SDC) $(TOP_PLACE_SCRIPTS) $(TOP_FLOW)/report.tcl)
	@mkdir -p $(TOP_REPORTS)
	TOP_REPORT_DB=$(TOP_DIR)/6_1_final.odb TOP_REPORT=$(TOP_REPORTS)/route TOP_REPORT_ROUTED=1 \
	  $(TOP_PNR_RUN) $(TOP_FLOW)/report.tcl > $(TOP_LOGS)/report_route.log 2>&1
	@cat $@

$(TOP_DIR)/media_top_routed.png: $(TOP_DIR)/6_1_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_DIR)/6_1_final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.7 PICTURE_ROUTES=1 \
	  openroad -threads 1 -exit $(TOP_FLOW)/picture.tcl > $(TOP_LOGS)/picture_routed.log 2>&1

$(TOP_REPORTS)/place.figures: $(call top_sums,$(TOP_DIR)/3_3_detail_place.odb $(TOP_SDC) $(TOP_PLACE_SCRIPTS) $(TOP_FLOW)/report.tcl)
	@mkdir -p $(TOP_REPORTS)
	TOP_REPORT_DB=$(TOP_DIR)/3_3_detail_place.odb TOP_REPORT=$(TOP_REPORTS)/place $(TOP_PNR_RUN) $(TOP_FLOW)/report.tcl > $(TOP_LOGS)/report_place.log 2>&1
	@cat $@

$(TOP_REPORTS)/place_shift.figures: $(call top_sums,$(TOP_DIR)/3_3_detail_place.odb constraints/media_top.shift.sdc $(TOP_PLACE_SCRIPTS) $(TOP_FLOW)/report.tcl)
	@mkdir -p $(TOP_REPORTS)
	TOP_SDC=constraints/media_top.shift.sdc TOP_REPORT_DB=$(TOP_DIR)/3_3_detail_place.odb TOP_REPORT=$(TOP_REPORTS)/place_shift \
	  $(TOP_PNR_RUN) $(TOP_FLOW)/report.tcl > $(TOP_LOGS)/report_place_shift.log 2>&1

$(TOP_DIR)/media_top.png: $(TOP_DIR)/3_3_detail_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_DIR)/3_3_detail_place.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.2 \
	  openroad -exit $(TOP_FLOW)/picture.tcl > $(TOP_LOGS)/picture.log 2>&1

top-views: $(TOP_VIEWS)/media_slice.lef $(TOP_VIEWS)/media_slice_slow.lib $(TOP_VIEWS)/media_slice_typical.lib $(TOP_VIEWS)/media_slice_fast.lib
top-synth: $(TOP_NETLIST)
top-early: $(TOP_NETLIST)
top-floorplan: $(TOP_DIR)/2_3_pdn.odb
top-place: $(TOP_REPORTS)/place.figures $(TOP_REPORTS)/place_shift.figures $(TOP_DIR)/media_top.png
top-cts: $(TOP_DIR)/4_1_clock_tree.odb
top-route: $(TOP_DIR)/6_1_final.odb $(TOP_REPORTS)/route.figures
top-gds: $(TOP_DIR)/media_top.gds
top-picture-routed: runs/media_top_routed.png

# the committed picture, cut to 64 colours to stay small
runs/media_top_routed.png: $(TOP_DIR)/media_top_routed.png
	convert $< -colors 64 PNG8:$@

# sign-off of the routed top; the run empties its own folder first
# sign-off reads the slice's timing views of every corner, beyond the two
# that the top's flow takes
top-signoff: $(TOP_DIR)/media_top.gds $(foreach corner,SS TT FF,$(TOP_SLICE_VIEWS)/media_slice.$(corner).lib)
	signoff run signoff/media_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/top_signoff

.PHONY: top-views top-synth top-early top-floorplan top-place top-cts top-route top-gds top-picture-routed top-signoff

# port budgets measured on the routed top and slice, one corner a session:
# the slice's mean clock arrival and its worst path at each port group, then
# the top's side of every spine and media pin of the eight copies
TOP_BUDGET_DB ?= $(TOP_DIR)/6_1_final.odb
TOP_BUDGET_SLICE_DB ?= $(BUILD)/slice/6_1_final.odb
top-budgets:
	@mkdir -p $(TOP_REPORTS) $(TOP_LOGS)
	@for corner in SS FF; do \
	  VIEW_CORNER=$$corner STAGE_INPUT=$(abspath $(TOP_BUDGET_SLICE_DB)) SLICE_SDC=$(abspath $(TOP_SLICE_SDC)) \
	    SLICE_SPEF=$(TOP_SLICE_VIEWS)/media_slice.$$corner.spef SLICE_PORTS_OUT=$(TOP_REPORTS)/slice_ports.$$corner.txt \
	    $(PNR_RUN) $(TOP_FLOW)/slice_ports.tcl > $(TOP_LOGS)/slice_ports_$$corner.log 2>&1 || { tail -5 $(TOP_LOGS)/slice_ports_$$corner.log; exit 1; }; \
	  VIEW_CORNER=$$corner TOP_BUDGET_DB=$(TOP_BUDGET_DB) TOP_BUDGET_OUT=$(TOP_REPORTS)/budgets.$$corner \
	    TOP_BUDGET_SLICE_PORTS=$(TOP_REPORTS)/slice_ports.$$corner.txt \
	    $(TOP_PNR_RUN) $(TOP_FLOW)/budgets.tcl > $(TOP_LOGS)/budgets_$$corner.log 2>&1 || { tail -5 $(TOP_LOGS)/budgets_$$corner.log; exit 1; }; \
	  echo "budgets at $$corner"; cat $(TOP_REPORTS)/budgets.$$corner.txt; \
	done

.PHONY: top-budgets

# hand-off views of the routed top, one corner a session, each with the
# slices' view of its own corner, from the functional constraints without the
# driving cells, which would be counted into every arc of the timing view
TOP_HANDOFF := $(TOP_DIR)/handoff
TOP_HANDOFF_CORNERS := slow typical fast

$(TOP_HANDOFF)/media_top.views.sdc: $(call top_sums,$(TOP_SDC))
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(TOP_SDC) > $@

define top_handoff_view
$(TOP_HANDOFF)/media_top.$(top_corner_$(1)).lib: $(call top_sums,$(TOP_DIR)/6_1_final.odb $(TOP_HANDOFF)/media_top.views.sdc \
	  $(TOP_VIEWS)/media_slice_$(1).lib $(TOP_SCRIPTS) $(TOP_FLOW)/views.tcl flow/slice/clear_pins.py $(SLICE_HOOKS:$(CURDIR)/%=%))
	@mkdir -p $(TOP_LOGS)
	TOP_HOOKS=$(SLICE_HOOKS) TOP_HANDOFF=$(TOP_HANDOFF) TOP_HANDOFF_DB=$(TOP_DIR)/6_1_final.odb TOP_HANDOFF_SDC=$(TOP_HANDOFF)/media_top.views.sdc \
	  VIEW_CORNER=$(top_corner_$(1)) $(TOP_PNR_RUN) $(TOP_FLOW)/views.tcl > $(TOP_LOGS)/handoff_$(1).log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/handoff_$(1).log; exit 1; }
$(TOP_HANDOFF)/media_top.$(top_corner_$(1)).spef: $(TOP_HANDOFF)/media_top.$(top_corner_$(1)).lib ;
endef
$(foreach corner,$(TOP_HANDOFF_CORNERS),$(eval $(call top_handoff_view,$(corner))))

# the abstract and the netlist are written in the session of the slow corner,
# the abstract with the edge detail of the slice's hooks
$(TOP_HANDOFF)/media_top.lef $(TOP_HANDOFF)/media_top.v: $(TOP_HANDOFF)/media_top.SS.lib ;

$(TOP_HANDOFF)/media_top.func.sdc $(TOP_HANDOFF)/media_top.shift.sdc: $(TOP_HANDOFF)/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

TOP_HANDOFF_FILES := $(foreach corner,$(TOP_HANDOFF_CORNERS),$(addprefix $(TOP_HANDOFF)/media_top.$(top_corner_$(corner)),.lib .spef)) \
	$(addprefix $(TOP_HANDOFF)/media_top,.lef .v .func.sdc .shift.sdc)
top-handoff: $(TOP_HANDOFF_FILES)

.PHONY: top-handoff
