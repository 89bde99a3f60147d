CHECKS := $(BUILD)/checks
CHECK_DIR := tests/checks
CHECK_CASES := $(CHECK_DIR)/cases
CHECK_PLATFORM = $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
CHECK_LIB_DIR = $(CHECK_PLATFORM)/lib/NLDM

.PHONY: checks check-four-state check-four-state-slice check-four-state-top check-four-state-bad \
	check-scan-shift check-scan-shift-slice check-scan-shift-top check-scan-shift-bad \
	check-flat-timing check-flat-timing-bad check-targets check-targets-bad check-slice-pins \
	checks-bad

checks: check-four-state check-scan-shift check-flat-timing check-targets
checks-bad: check-four-state-bad check-scan-shift-bad check-flat-timing-bad check-targets-bad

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

# four flops, the third with its scan enable tied low
check-scan-shift-bad:
	mkdir -p $(CHECKS)
	! $(scan_shift_run) --netlist $(CHECK_CASES)/scan_shift/broken_enable.v --top broken_enable --clock clock \
	  --work $(CHECKS)/scan_bad > $(CHECKS)/scan_bad.log 2>&1 || { cat $(CHECKS)/scan_bad.log; exit 1; }
	cat $(CHECKS)/scan_bad.log
	grep -q '^SCAN FAIL' $(CHECKS)/scan_bad.log
