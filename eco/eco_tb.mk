FINAL_DIR := $(BUILD)/final
FINAL_TB := $(FINAL_DIR)/tb
FINAL_MODEL := $(FINAL_DIR)/model
FINAL_RTL ?= $(FINAL_DIR)/rtl
FINAL_TB_PATCH := eco/tb/final.patch
FINAL_PERIOD_NS := 0.941

.PHONY: final-tb final-rtl-present bench-slice-final bench-top-final bench-slice-hazards-final bench-final-on-base \
	check-randomizer-run \
	check-randomizer check-randomizer-bad model-final model-final-faults

# copies of tb/ and model/ with the patch of revision final, and the case
# files that its reference model generates
$(FINAL_TB)/.patched: $(FINAL_TB_PATCH) $(shell find tb model -type f ! -name '*.pyc')
	rm -rf $(FINAL_TB) $(FINAL_MODEL)
	mkdir -p $(FINAL_DIR)
	cp -r tb model $(FINAL_DIR)/
	find $(FINAL_MODEL) -name __pycache__ -prune -exec rm -rf {} +
	patch -d $(FINAL_DIR) -p1 --batch --quiet --no-backup-if-mismatch < $(FINAL_TB_PATCH)
	mkdir -p $(FINAL_TB)/cases
	cd $(FINAL_DIR) && python3 -m model check
	cd $(FINAL_DIR) && python3 -m model cases --out tb/cases
	touch $@

final-tb: $(FINAL_TB)/.patched

# the final RTL is a patched copy made by make final-rtl
final-rtl-present:
	@test -d $(FINAL_RTL)/slice || \
	  { echo "no RTL of revision final in $(FINAL_RTL); make final-rtl builds it"; exit 1; }

# $(1) RTL, $(2) its folders, $(3) benches, $(4) bench; packages first, as in the base benches
final_files = { ls $(foreach dir,$(2),$(1)/$(dir)/*_pkg.sv) 2>/dev/null; \
	ls $(foreach dir,$(2),$(1)/$(dir)/*.sv) | grep -v '_pkg\.sv$$'; \
	ls $(3)/cells/*.sv $(3)/models/*.v; \
	echo $(3)/feistel_model.sv $(3)/media_device.sv $(3)/$(4); } | xargs realpath

# $(1) folder, $(2) bench top, $(3) runs, $(4) case files; the log of each is
# kept and the failures listed at the end
define final_runs
	@mkdir -p $(1)/sim
	@failed=""; \
	for run in $(3); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(1)/sim/$$run.log; \
	  start=$$(date +%s); \
	  $(SIM) $(SIM_FLAGS) -f $(1)/files.f --top $(2) $$args +period_ns=$(FINAL_PERIOD_NS) +cases=$(4) \
	    > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && tail -n 1 $$log | grep -qx 'BENCH PASS'; then result=pass; else result=FAIL; failed="$$failed $$run"; fi; \
	  echo "$$run: $$result ($$(( $$(date +%s) - start )) s)"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
endef

# the slice's configuration run checks the randomizer's map too, as in the
# design's bench
FINAL_SLICE_RUNS = $(subst test=config,test=config+randomizer_map,$(SLICE_BENCH_RUNS)) test=key_registers test=key_write_order \
	test=key_write_refused test=key_write_idle test=key_write_gap_move test=key_restore

# the design's bench of the final top runs keys and region sizes after the
# configuration test, in one run, since a bench has twelve runs at most
FINAL_TOP_RUNS = $(subst test=config,test=config+keys+sizes,$(TOP_BENCH_RUNS))
FINAL_HAZARD_RUNS = $(HAZARD_BENCH_RUNS) test=unmapped_trigger

bench-slice-final: final-tb final-rtl-present
	@mkdir -p $(FINAL_DIR)/slice_bench
	@$(call final_files,$(FINAL_RTL),common slice,$(FINAL_TB),media_slice_tb.sv) > $(FINAL_DIR)/slice_bench/files.f
	$(call final_runs,$(FINAL_DIR)/slice_bench,media_slice_tb,$(FINAL_SLICE_RUNS),$(FINAL_TB)/cases)

bench-top-final: final-tb final-rtl-present
	@mkdir -p $(FINAL_DIR)/top_bench
	@$(call final_files,$(FINAL_RTL),common slice top,$(FINAL_TB),media_top_tb.sv) > $(FINAL_DIR)/top_bench/files.f
	$(call final_runs,$(FINAL_DIR)/top_bench,media_top_tb,$(FINAL_TOP_RUNS),$(FINAL_TB)/cases)

bench-slice-hazards-final: final-tb final-rtl-present
	@mkdir -p $(FINAL_DIR)/hazard_bench
	@$(call final_files,$(FINAL_RTL),common slice,$(FINAL_TB),media_slice_hazard_tb.sv) > $(FINAL_DIR)/hazard_bench/files.f
	$(call final_runs,$(FINAL_DIR)/hazard_bench,media_slice_hazard_tb,$(FINAL_HAZARD_RUNS),$(FINAL_TB)/cases)

# The benches of final on the base RTL, with the rounds of their reference
# model turned into the identity, SLICE_ID at its base value and key writes
# ignored, as the base window ignores them. Every base run must pass so,
# which holds the benches' own changes to the base results; the runs of
# final are left out, since they need the keys.
FINAL_ON_BASE := $(FINAL_DIR)/on_base

bench-final-on-base: final-tb
	@rm -rf $(FINAL_ON_BASE)
	@mkdir -p $(FINAL_ON_BASE)/slice_bench $(FINAL_ON_BASE)/top_bench $(FINAL_ON_BASE)/hazard_bench
	@cp -r $(FINAL_TB) $(FINAL_ON_BASE)/tb
	@sed -i 's/^    even_mask = low_mask((width + 1) \/ 2);/    return offset;\n&/' $(FINAL_ON_BASE)/tb/feistel_model.sv
	@sed -i "s/64'h4D530002/64'h4D530001/; s/^        shadow_region_key\[r\] = value & KEY_FIELDS;/        ;/" \
	  $(FINAL_ON_BASE)/tb/media_slice_tb.sv
	@sed -i "s/64'h4D53_0002/64'h4D53_0001/" $(FINAL_ON_BASE)/tb/media_top_tb.sv
	@[ "$$(grep -B1 'even_mask = low_mask((width + 1) / 2);' $(FINAL_ON_BASE)/tb/feistel_model.sv | grep -c 'return offset;')" -eq 2 ] && \
	  grep -q "64'h4D530001" $(FINAL_ON_BASE)/tb/media_slice_tb.sv && \
	  ! grep -q 'shadow_region_key\[r\] = value' $(FINAL_ON_BASE)/tb/media_slice_tb.sv && \
	  grep -q "64'h4D53_0001" $(FINAL_ON_BASE)/tb/media_top_tb.sv || \
	  { echo "bench-final-on-base: an edit of the benches did not apply"; exit 1; }
	@$(call final_files,rtl,common slice,$(FINAL_ON_BASE)/tb,media_slice_tb.sv) > $(FINAL_ON_BASE)/slice_bench/files.f
	@$(call final_files,rtl,common slice top,$(FINAL_ON_BASE)/tb,media_top_tb.sv) > $(FINAL_ON_BASE)/top_bench/files.f
	@$(call final_files,rtl,common slice,$(FINAL_ON_BASE)/tb,media_slice_hazard_tb.sv) > $(FINAL_ON_BASE)/hazard_bench/files.f
	$(call final_runs,$(FINAL_ON_BASE)/slice_bench,media_slice_tb,$(SLICE_BENCH_RUNS),tests/cases)
	$(call final_runs,$(FINAL_ON_BASE)/top_bench,media_top_tb,$(TOP_BENCH_RUNS),tests/cases)
	$(call final_runs,$(FINAL_ON_BASE)/hazard_bench,media_slice_hazard_tb,$(HAZARD_BENCH_RUNS),tests/cases)

# The rounds of the reference model: a proof that the inverse rounds undo
# them and that exactly the key bits below each half's width act, at every
# width from 1 to 27, then a simulation against the listed map, the Python
# model's vectors and every offset up to width 20. $(1) folder, $(2) model.
define randomizer_check
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp $(2) $(1)/feistel_model.sv
	@cp $(FINAL_TB)/feistel_proof.sv $(FINAL_TB)/feistel_proof.sby $(1)/
	@(cd $(1) && sby -f feistel_proof.sby > proof.log 2>&1); \
	  status=$$?; grep -E 'Assert failed|DONE' $(1)/proof.log; [ $$status -eq 0 ] && grep -q 'DONE (PASS' $(1)/proof.log
	@$(SIM) $(SIM_FLAGS) $(1)/feistel_model.sv $(FINAL_TB)/feistel_check_tb.sv --top feistel_check_tb \
	  +vectors=$(FINAL_TB)/cases/randomizer_vectors.hex > $(1)/simulation.log 2>&1; \
	  status=$$?; grep -E '^(RANDOMIZER|[0-9]+ vectors|widths)' $(1)/simulation.log | head -n 6; \
	  [ $$status -eq 0 ] && [ "$$(grep -c '^RANDOMIZER CHECK PASS$$' $(1)/simulation.log)" -eq 1 ]
endef

check-randomizer: final-tb
	$(call randomizer_check,$(FINAL_DIR)/randomizer_check,$(FINAL_TB)/feistel_model.sv)

# each wrong round must fail the check: round 2 of the forward rounds with
# K1, rounds 1 and 3 with each other's keys, round 1 of the forward rounds
# modulo 2^e
RANDOMIZER_FAULTS := 1 2 3
randomizer_fault_1 := 0,/even = even ^ (even_mask & (odd + key\[29:16\]));/s//even = even ^ (even_mask \& (odd + key[13:0]));/
randomizer_fault_2 := s/key\[13:0\]/key[first]/; s/key\[45:32\]/key[13:0]/; s/key\[first\]/key[45:32]/
randomizer_fault_3 := 0,/odd = odd ^ (odd_mask & (even + key\[13:0\]));/s//odd = odd ^ (even_mask \& (even + key[13:0]));/

check-randomizer-bad: $(addprefix check-randomizer-bad-,$(RANDOMIZER_FAULTS))

check-randomizer-bad-%: final-tb
	@mkdir -p $(FINAL_DIR)/randomizer_faults
	@sed -e '$(randomizer_fault_$*)' $(FINAL_TB)/feistel_model.sv > $(FINAL_DIR)/randomizer_faults/model_$*.sv
	@! cmp -s $(FINAL_TB)/feistel_model.sv $(FINAL_DIR)/randomizer_faults/model_$*.sv || \
	  { echo "randomizer fault $*: the model is unchanged"; exit 1; }
	@if $(MAKE) -s --no-print-directory check-randomizer-run CHECK_RUN_DIR=$(FINAL_DIR)/randomizer_faults/fault_$* \
	  CHECK_RUN_MODEL=$(FINAL_DIR)/randomizer_faults/model_$*.sv > $(FINAL_DIR)/randomizer_faults/fault_$*.log 2>&1; \
	  then echo "randomizer fault $*: NOT caught"; exit 1; \
	  else echo "randomizer fault $*: caught"; grep -E 'Assert failed|RANDOMIZER CHECK FAIL:' \
	    $(FINAL_DIR)/randomizer_faults/fault_$*.log | head -n 2; fi

check-randomizer-run:
	$(call randomizer_check,$(CHECK_RUN_DIR),$(CHECK_RUN_MODEL))

# Pipeline model of revision final, two-block size: the mapping register
# writes an entry's media address in any cycle after its allocation, which
# covers the delays of one to five cycles, and the entry's commands wait for
# it. Seeded fault 10 takes them at once, with the address the entry held.
FINAL_MURPHI := $(FINAL_DIR)/murphi
FINAL_PIPELINE_FAULTS := 1 2 3 4 5 6 7 8 9 10

final_pipeline_fault_1 := valid entry allocated again
final_pipeline_fault_2 := reads wait only for a line read or a fill of their own entry
final_pipeline_fault_3 := two commands of one entry wait for its mapping
final_pipeline_fault_4 := block written to media differs from the latest writes
final_pipeline_fault_5 := block written to media differs from the latest writes
final_pipeline_fault_6 := one entry per block
final_pipeline_fault_7 := media holds the latest data of every block without an entry
final_pipeline_fault_8 := read returned data other than the latest write accepted before it
final_pipeline_fault_9 := deadlock
final_pipeline_fault_10 := media holds the latest data of every block without an entry

model-final: final-tb model-rumur
	@mkdir -p $(FINAL_MURPHI)
	@rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $(FINAL_MURPHI)/media_pipeline.c \
	  $(FINAL_MODEL)/murphi/media_pipeline.m
	@$(MODEL_CC) -o $(FINAL_MURPHI)/media_pipeline $(FINAL_MURPHI)/media_pipeline.c -lpthread
	@if $(FINAL_MURPHI)/media_pipeline > $(FINAL_MURPHI)/media_pipeline.log 2>&1; then \
	  echo "media_pipeline (final): no error, $$(grep -m1 'states, ' $(FINAL_MURPHI)/media_pipeline.log | sed 's/^[[:space:]]*//')"; \
	else \
	  grep -v 'states explored' $(FINAL_MURPHI)/media_pipeline.log | tail -40; \
	  echo "media_pipeline (final): FAILED, full log in $(FINAL_MURPHI)/media_pipeline.log"; \
	  exit 1; \
	fi

model-final-faults: $(addprefix model-final-fault-,$(FINAL_PIPELINE_FAULTS))

model-final-fault-%: final-tb model-rumur
	@mkdir -p $(FINAL_MURPHI)/faults
	@sed -e 's/^  FAULT : 0;/  FAULT : $*;/' $(FINAL_MODEL)/murphi/media_pipeline.m > $(FINAL_MURPHI)/faults/pipeline_$*.m
	@grep -q '^  FAULT : $*;' $(FINAL_MURPHI)/faults/pipeline_$*.m
	@rumur --quiet --threads 1 --deadlock-detection stuttering --output $(FINAL_MURPHI)/faults/pipeline_$*.c \
	  $(FINAL_MURPHI)/faults/pipeline_$*.m
	@$(MODEL_CC) -o $(FINAL_MURPHI)/faults/pipeline_$* $(FINAL_MURPHI)/faults/pipeline_$*.c -lpthread
	@if $(FINAL_MURPHI)/faults/pipeline_$* > $(FINAL_MURPHI)/faults/pipeline_$*.log 2>&1; then \
	  echo "pipeline (final) fault $*: NOT caught"; exit 1; fi
	@grep -qF '$(final_pipeline_fault_$*)' $(FINAL_MURPHI)/faults/pipeline_$*.log || \
	  { echo "pipeline (final) fault $*: failed, but not with \"$(final_pipeline_fault_$*)\""; exit 1; }
	@echo "pipeline (final) fault $*: caught, $(final_pipeline_fault_$*)"
