HAZARD_BENCH_DIR := $(BUILD)/hazard_bench
HAZARD_BENCH_PERIOD_NS := 0.941

# one run per entry, named by its plusargs
HAZARD_BENCH_RUNS := test=spare_select test=fill_response test=fill_response,seed=2 test=write_back_start test=gap_move \
	test=free_retire

HAZARD_BENCH_RTL = $(sort $(wildcard rtl/common/*_pkg.sv rtl/slice/*_pkg.sv)) \
	$(sort $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv rtl/slice/*.sv)))
HAZARD_BENCH_MODELS = $(wildcard tb/cells/*.sv) $(wildcard tb/models/*.v)
HAZARD_BENCH_FILES = $(HAZARD_BENCH_RTL) $(HAZARD_BENCH_MODELS) tb/media_device.sv tb/media_slice_hazard_tb.sv

$(HAZARD_BENCH_DIR)/files.f: $(HAZARD_BENCH_FILES)
	mkdir -p $(@D)
	printf '%s\n' $(abspath $(HAZARD_BENCH_FILES)) > $@

# every run in the simulator; the log of each is kept and the failures listed at the end
bench-slice-hazards: $(HAZARD_BENCH_DIR)/files.f
	mkdir -p $(HAZARD_BENCH_DIR)/sim
	@failed=""; \
	for run in $(HAZARD_BENCH_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(HAZARD_BENCH_DIR)/sim/$$run.log; \
	  start=$$(date +%s); \
	  $(SIM) $(SIM_FLAGS) -f $(HAZARD_BENCH_DIR)/files.f --top media_slice_hazard_tb $$args +period_ns=$(HAZARD_BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && tail -n 1 $$log | grep -qx 'BENCH PASS'; then result=pass; else result=FAIL; failed="$$failed $$run"; fi; \
	  echo "$$run: $$result ($$(( $$(date +%s) - start )) s)"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

.PHONY: bench-slice-hazards
