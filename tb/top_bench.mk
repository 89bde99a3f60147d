TOP_BENCH_DIR := $(BUILD)/top_bench
TOP_BENCH_PERIOD_NS := 0.941

# one run per entry, named by its plusargs
TOP_BENCH_RUNS := test=workload test=latency test=misses test=interleave test=config test=errors \
	test=credits test=ordering test=core_reset_flush test=core_reset test=media_reset test=random,seed=2 \
	test=table_base_sweep test=credit_after_reset test=move_backlog test=fill_merge_poison

TOP_BENCH_RTL = $(wildcard rtl/common/*_pkg.sv rtl/slice/*_pkg.sv rtl/top/*_pkg.sv) \
	$(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv))
TOP_BENCH_MODELS = $(wildcard tb/cells/*.sv) $(wildcard tb/models/*.v)
TOP_BENCH_FILES = $(TOP_BENCH_RTL) $(TOP_BENCH_MODELS) tb/media_device.sv tb/media_top_tb.sv

$(TOP_BENCH_DIR)/files.f: $(TOP_BENCH_FILES)
	mkdir -p $(@D)
	printf '%s\n' $(abspath $(TOP_BENCH_FILES)) > $@

# every run in the simulator; the log of each is kept and the failures listed at the end
bench-top: $(TOP_BENCH_DIR)/files.f
	mkdir -p $(TOP_BENCH_DIR)/sim
	@failed=""; \
	for run in $(TOP_BENCH_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(TOP_BENCH_DIR)/sim/$$run.log; \
	  start=$$(date +%s); \
	  $(SIM) $(SIM_FLAGS) -f $(TOP_BENCH_DIR)/files.f --top media_top_tb $$args +period_ns=$(TOP_BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && tail -n 1 $$log | grep -qx 'BENCH PASS'; then result=pass; else result=FAIL; failed="$$failed $$run"; fi; \
	  echo "$$run: $$result ($$(( $$(date +%s) - start )) s)"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

.PHONY: bench-top
