SLICE_BENCH_DIR := $(BUILD)/slice_bench
SLICE_BENCH_PERIOD_NS := 0.941

# one run per entry, named by its plusargs
SLICE_BENCH_RUNS := test=workload test=ordering test=gap test=core_reset test=media_reset test=table_ecc \
	test=config test=random,seed=1 test=random,seed=2 test=pointer_restore test=media_reset_cut test=abort_frame \
	test=region_size test=poisoned_line test=cut_read_error test=table_base_sweep test=move_backlog \
	test=fill_merge_poison

SLICE_BENCH_RTL = $(sort $(wildcard rtl/common/*_pkg.sv rtl/slice/*_pkg.sv)) \
	$(sort $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv rtl/slice/*.sv)))
SLICE_BENCH_MODELS = $(wildcard tb/cells/*.sv) $(wildcard tb/models/*.v)
SLICE_BENCH_FILES = $(SLICE_BENCH_RTL) $(SLICE_BENCH_MODELS) tb/media_device.sv tb/media_slice_tb.sv

$(SLICE_BENCH_DIR)/files.f: $(SLICE_BENCH_FILES)
	mkdir -p $(@D)
	printf '%s\n' $(abspath $(SLICE_BENCH_FILES)) > $@

# every run in the simulator; the log of each is kept and the failures listed at the end
bench-slice: $(SLICE_BENCH_DIR)/files.f
	mkdir -p $(SLICE_BENCH_DIR)/sim
	@failed=""; \
	for run in $(SLICE_BENCH_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(SLICE_BENCH_DIR)/sim/$$run.log; \
	  start=$$(date +%s); \
	  $(SIM) $(SIM_FLAGS) -f $(SLICE_BENCH_DIR)/files.f --top media_slice_tb $$args +period_ns=$(SLICE_BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && tail -n 1 $$log | grep -qx 'BENCH PASS'; then result=pass; else result=FAIL; failed="$$failed $$run"; fi; \
	  echo "$$run: $$result ($$(( $$(date +%s) - start )) s)"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

.PHONY: bench-slice
