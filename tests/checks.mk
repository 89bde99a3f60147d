CHECKS := $(BUILD)/checks
CHECK_DIR := tests/checks
CHECK_CASES := $(CHECK_DIR)/cases
CHECK_PLATFORM = $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
CHECK_LIB_DIR = $(CHECK_PLATFORM)/lib/NLDM

.PHONY: checks check-four-state check-four-state-slice check-four-state-top check-four-state-bad \
	check-scan-shift check-scan-shift-slice check-scan-shift-top check-scan-shift-bad check-scan-shift-bad-slice \
	check-scan-shift-bad-top check-targets-turned-bad \
	check-flat-timing check-flat-timing-bad check-targets check-targets-bad check-slice-pins \
	checks-bad

checks: check-four-state check-scan-shift check-flat-timing check-targets
checks-bad: check-four-state-bad check-scan-shift-bad check-flat-timing-bad check-targets-bad check-targets-turned-bad

# four-state runs of the RTL from X, with the kit cell and SRAM models of the benches
CHECK_MODELS = $(sort $(wildcard tb/cells/*.sv)) $(sort $(wildcard tb/models/*.v))
CHECK_SLICE_RTL = $(sort $(wildcard rtl/common/*_pkg.sv rtl/slice/*_pkg.sv)) \
	$(sort $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv rtl/slice/*.sv)))
CHECK_TOP_RTL = $(sort $(wildcard rtl/common/*_pkg.sv rtl/slice/*_pkg.sv rtl/top/*_pkg.sv)) \
	$(sort $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv)))

# name, bench, files; passes on exit 0 with FOUR-STATE PASS as the last line
four_state_run = { mkdir -p $(CHECKS)/four_state; \
	printf '%s\n' $(abspath $(3)) > $(CHECKS)/four_state/$(1).f; \
	$(SIM) $(SIM_FLAGS) -f $(CHECKS)/four_state/$(1).f --top $(2) > $(CHECKS)/four_state/$(1).log 2>&1; status=$$?; \
	grep -E '^(unknown|error|read|FIGURE)' $(CHECKS)/four_state/$(1).log; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $(CHECKS)/four_state/$(1).log)" = 'FOUR-STATE PASS' ]; }

check-four-state: check-four-state-slice check-four-state-top

check-four-state-slice:
	@$(call four_state_run,slice,four_state_slice_tb,$(CHECK_SLICE_RTL) $(CHECK_MODELS) tb/media_device.sv $(CHECK_DIR)/four_state_slice_tb.sv)

check-four-state-top:
	@$(call four_state_run,top,four_state_top_tb,$(CHECK_TOP_RTL) $(CHECK_MODELS) tb/media_device.sv $(CHECK_DIR)/four_state_top_tb.sv)

# a slice whose completion request is never reset
check-four-state-bad:
	@! $(call four_state_run,bad,four_state_slice_tb,$(CHECK_CASES)/four_state/media_slice.sv tb/media_device.sv $(CHECK_DIR)/four_state_slice_tb.sv)
	grep -q '^unknown: cpl_req' $(CHECKS)/four_state/bad.log

# scan shift through the stitched netlists, cells modelled from their Liberty
CHECK_LIBERTY = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(CHECK_LIB_DIR)/asap7sc7p5t_$(group))) \
	$(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
CHECK_SRAM_MODELS = tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v
CHECK_SLICE_SCAN_NETLIST ?= $(lastword $(wildcard $(addprefix $(BUILD)/slice/,3_2_scan_chains.v 3_4_detail.v 6_1_final.v)))
CHECK_TOP_SCAN_NETLIST ?= $(BUILD)/top/6_1_final.v
CHECK_TOP_SLICE_NETLIST ?= $(BUILD)/slice/views/media_slice.v
scan_shift_run = python3 $(CHECK_DIR)/scan_shift.py $(addprefix --liberty ,$(CHECK_LIBERTY)) \
	--clock-gate-model $(CHECK_DIR)/cells/clock_gate_latch.sv --simulator "$(SIM) $(SIM_FLAGS)"

check-scan-shift: check-scan-shift-slice check-scan-shift-top

check-scan-shift-slice:
	$(scan_shift_run) --netlist $(or $(CHECK_SLICE_SCAN_NETLIST),$(BUILD)/slice/3_2_scan_chains.v) --top media_slice \
	  --clock core_clk --clock media_clk $(addprefix --model ,$(CHECK_SRAM_MODELS)) --work $(CHECKS)/scan_slice

check-scan-shift-top:
	$(scan_shift_run) --netlist $(CHECK_TOP_SCAN_NETLIST) --netlist $(CHECK_TOP_SLICE_NETLIST) --top media_top \
	  --clock core_clk $(foreach n,0 1 2 3 4 5 6 7,--clock media$(n)_clk) $(addprefix --model ,$(CHECK_SRAM_MODELS)) \
	  --work $(CHECKS)/scan_top

check-scan-shift-bad: check-scan-shift-bad-slice check-scan-shift-bad-top

# name, top, netlists; passes when the shift fails
scan_shift_bad = mkdir -p $(CHECKS); \
	! $(scan_shift_run) $(addprefix --netlist ,$(3)) --top $(2) --clock clock \
	  --work $(CHECKS)/scan_$(1) > $(CHECKS)/scan_$(1).log 2>&1 || { cat $(CHECKS)/scan_$(1).log; exit 1; }; \
	cat $(CHECKS)/scan_$(1).log; \
	grep -q '^SCAN FAIL' $(CHECKS)/scan_$(1).log

# four flops, the third with its scan enable tied low
check-scan-shift-bad-slice:
	$(call scan_shift_bad,bad,broken_enable,$(CHECK_CASES)/scan_shift/broken_enable.v)

# two block copies on one chain, the second with its scan enable tied low at the top
check-scan-shift-bad-top:
	$(call scan_shift_bad,bad_top,broken_top,$(CHECK_CASES)/scan_shift/broken_top.v $(CHECK_CASES)/scan_shift/chain_block.v)

# Flat timing of the routed top with every slice copy under its instance. The
# netlists and parasitics are those that each level's sign-off run exported and
# extracted, so that both sides use the same extraction.
CHECK_TOP_NETLIST ?= $(BUILD)/top_signoff/layout/final.v
CHECK_TOP_SPEF ?= $(BUILD)/top_signoff/parasitics/CORNER.spef
CHECK_SLICE_NETLIST ?= $(BUILD)/slice_signoff/layout/final.v
CHECK_SLICE_SPEF ?= $(BUILD)/slice_signoff/parasitics/CORNER.spef
flat_liberty = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,$(CHECK_LIB_DIR)/asap7sc7p5t_$(group))) \
	$(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz $(CHECK_LIB_DIR)/fakeram_256x64.lib $(CHECK_LIB_DIR)/fakeram_256x128.lib

# log, mode, corner, checks, libraries, netlists, top, block, sdc, top spef, block spef, block sdc;
# passes on exit 0 with a PASS line of the script
flat_run = { mkdir -p $(CHECKS)/flat_timing; \
	FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_CHECKS="$(4)" FLAT_LIBERTY="$(5)" FLAT_NETLISTS="$(6)" FLAT_TOP=$(7) FLAT_BLOCK=$(8) \
	FLAT_SDC=$(9) FLAT_TOP_SPEF=$(10) FLAT_BLOCK_SPEF=$(11) FLAT_BLOCK_SDC=$(12) sta -no_splash -exit $(CHECK_DIR)/flat_timing.tcl \
	> $(CHECKS)/flat_timing/$(1).log 2>&1; status=$$?; \
	grep '^flat timing' $(CHECKS)/flat_timing/$(1).log || tail -n 5 $(CHECKS)/flat_timing/$(1).log; \
	[ $$status -eq 0 ] && grep -q '^flat timing $(2) $(3): PASS' $(CHECKS)/flat_timing/$(1).log; }

# setup at SS, hold at SS and FF, in both modes
define flat_target
check-flat-timing-$(1)-$(2):
	@$$(call flat_run,$(1)_$(2),$(1),$(2),$(3),$$(call flat_liberty,$(2)),$$(CHECK_SLICE_NETLIST) $$(CHECK_TOP_NETLIST),media_top,media_slice,constraints/media_top.$(1).sdc,$$(subst CORNER,$(2),$$(CHECK_TOP_SPEF)),$$(subst CORNER,$(2),$$(CHECK_SLICE_SPEF)),constraints/media_slice.$(1).sdc)
.PHONY: check-flat-timing-$(1)-$(2)
endef
$(eval $(call flat_target,func,SS,setup hold))
$(eval $(call flat_target,func,FF,hold))
$(eval $(call flat_target,shift,SS,setup hold))
$(eval $(call flat_target,shift,FF,hold))

check-flat-timing: check-flat-timing-func-SS check-flat-timing-func-FF check-flat-timing-shift-SS check-flat-timing-shift-FF

# a block under a top, both timed against a 20 ps clock
check-flat-timing-bad:
	@! $(call flat_run,bad,short,SS,setup hold,$(call flat_liberty,SS),$(CHECK_CASES)/flat_timing/block.v $(CHECK_CASES)/flat_timing/top.v,short_top,short_block,$(CHECK_CASES)/flat_timing/short.sdc,$(CHECK_CASES)/flat_timing/top.spef,$(CHECK_CASES)/flat_timing/block.spef,$(CHECK_CASES)/flat_timing/short.sdc)
	grep -q '^flat timing short SS setup: worst slack -' $(CHECKS)/flat_timing/bad.log

# targets of the specification that sign-off does not measure
CHECK_REVISION ?= base
CHECK_LEF_DIR = $(CHECK_PLATFORM)/lef
CHECK_LEFS = $(CHECK_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(CHECK_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(CHECK_LEF_DIR)/fakeram_256x64.lef $(CHECK_LEF_DIR)/fakeram_256x128.lef
CHECK_SLICE_FLOORPLAN ?= $(BUILD)/slice/2_3_pdn.def
# revision final counts the cells of its scan netlist over the base floorplan
CHECK_SLICE_CELLS ?=
CHECK_SLICE_LAYOUT ?= $(lastword $(wildcard $(addprefix $(BUILD)/slice/,3_4_detail.def 6_1_final.def)))
CHECK_TOP_LAYOUT ?= $(lastword $(wildcard $(addprefix $(BUILD)/top/,3_3_detail_place.def 6_1_final.def)))
CHECK_SLICE_LEF ?= $(BUILD)/top/views/media_slice.lef
# the base top's own bench and sign-off runs only: a wider pattern took the
# final top's runs (13 cycles, against its own bound) into the base check
CHECK_LATENCY_LOGS ?= $(wildcard $(BUILD)/top_bench/sim/test=latency.log $(BUILD)/top_signoff/bench/run.test=latency.log)
CHECK_SLICE_SIGNOFF_REPORT ?= $(BUILD)/slice_signoff/report.json
CHECK_TOP_SIGNOFF_REPORT ?= $(BUILD)/top_signoff/report.json
targets_run = openroad -python -exit $(CHECK_DIR)/targets.py $(addprefix --lef ,$(CHECK_LEFS))

check-targets:
	@mkdir -p $(CHECKS)
	@$(targets_run) --revision $(CHECK_REVISION) --slice-floorplan $(CHECK_SLICE_FLOORPLAN) $(addprefix --slice-cells ,$(CHECK_SLICE_CELLS)) \
	  --slice-layout $(or $(CHECK_SLICE_LAYOUT),$(BUILD)/slice/3_4_detail.def) --pins $(CHECK_DIR)/slice_pins.txt \
	  --slice-lef $(CHECK_SLICE_LEF) --top-layout $(or $(CHECK_TOP_LAYOUT),$(BUILD)/top/3_3_detail_place.def) \
	  $(addprefix --latency-log ,$(CHECK_LATENCY_LOGS)) --slice-report $(CHECK_SLICE_SIGNOFF_REPORT) \
	  --top-report $(CHECK_TOP_SIGNOFF_REPORT) > $(CHECKS)/targets.log 2>&1; status=$$?; \
	  grep '^ok\|^FAIL\|^targets' $(CHECKS)/targets.log || tail -n 5 $(CHECKS)/targets.log; \
	  [ $$status -eq 0 ] && grep -qx 'targets: 0 failed' $(CHECKS)/targets.log

# a slice copy turned R90 in the north row and one at R0 in the south row
check-targets-turned-bad:
	@mkdir -p $(CHECKS)
	@! $(targets_run) --slice-lef $(CHECK_CASES)/targets/slice.lef --top-layout $(CHECK_CASES)/targets/top_turned.def \
	  > $(CHECKS)/targets_turned.log 2>&1
	@grep '^FAIL slice copies\|^FAIL every macro' $(CHECKS)/targets_turned.log
	grep -q '^FAIL every macro of the top at R0, R180, MX, MY: u_slice2 R90$$' $(CHECKS)/targets_turned.log
	grep -q '^FAIL slice copies .*u_slice5 R0 in the south row' $(CHECKS)/targets_turned.log

# the committed pin positions, written again from the placed slice
check-slice-pins:
	mkdir -p $(CHECKS)
	$(targets_run) --slice-layout $(CHECK_SLICE_LAYOUT) --pins $(CHECK_DIR)/slice_pins.txt --write-pins > $(CHECKS)/slice_pins.log 2>&1 \
	  || { tail -5 $(CHECKS)/slice_pins.log; exit 1; }
	tail -1 $(CHECKS)/slice_pins.log

# every target missed but the top's IR drop, whose sum with the slice's is over
check-targets-bad:
	@mkdir -p $(CHECKS)
	@! $(targets_run) --slice-floorplan $(CHECK_CASES)/targets/slice.def --slice-layout $(CHECK_CASES)/targets/slice.def \
	  --pins $(CHECK_CASES)/targets/pins.txt --slice-lef $(CHECK_CASES)/targets/slice.lef --top-layout $(CHECK_CASES)/targets/top.def \
	  --latency-log $(CHECK_CASES)/targets/latency.log --slice-report $(CHECK_CASES)/targets/slice_report.json \
	  --top-report $(CHECK_CASES)/targets/top_report.json > $(CHECKS)/targets_bad.log 2>&1
	@grep '^ok\|^FAIL\|^targets' $(CHECKS)/targets_bad.log
	grep -qx 'targets: 11 failed' $(CHECKS)/targets_bad.log
