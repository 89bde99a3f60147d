MODEL_SOURCE := model/murphi
MODEL_DIR := $(BUILD)/model
MODEL_CC := cc -O2 -mcx16
MODEL_THREADS := 4

# second size of the pipeline model: three blocks and three entries, one line a block
PIPELINE_THREE := -e 's/^  BLOCKS : 2;/  BLOCKS : 3;/' -e 's/^  ENTRIES : 2;/  ENTRIES : 3;/' -e 's/^  LINES : 2;/  LINES : 1;/'

MESSAGE_FAULTS := 1 2 3 4 5
PIPELINE_FAULTS := 1 2 3 4 5 6 7 8 9

expect_media_message_1 := deadlock
expect_media_message_2 := deadlock
expect_media_message_3 := read data arrived with nowhere to go
expect_media_message_4 := device received a data beat outside a frame
expect_media_message_5 := deadlock
expect_media_pipeline_1 := valid entry allocated again
expect_media_pipeline_2 := reads wait only for a line read or a fill of their own entry
expect_media_pipeline_3 := media queue overflows
expect_media_pipeline_4 := block written to media differs from the latest writes
expect_media_pipeline_5 := block written to media differs from the latest writes
expect_media_pipeline_6 := one entry per block
expect_media_pipeline_7 := media holds the latest data of every block without an entry
expect_media_pipeline_8 := read returned data other than the latest write accepted before it
expect_media_pipeline_9 := deadlock

# $(1) run name, $(2) source, $(3) sed expressions, $(4) deadlock mode
define model_check
	@sed -e '' $(3) $(MODEL_SOURCE)/$(2).m > $(MODEL_DIR)/$(1).m
	@rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $(4) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	@$(MODEL_CC) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@if $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; then \
	  echo "$(1): no error, $$(grep -m1 'states, ' $(MODEL_DIR)/$(1).log | sed 's/^[[:space:]]*//')"; \
	else \
	  grep -v 'states explored' $(MODEL_DIR)/$(1).log | tail -40; \
	  echo "$(1): FAILED, full log in $(MODEL_DIR)/$(1).log"; \
	  exit 1; \
	fi
endef

# $(1) source, $(2) fault number, $(3) deadlock mode
define model_fault
	@mkdir -p $(MODEL_DIR)/faults
	@sed -e 's/^  FAULT : 0;/  FAULT : $(2);/' $(MODEL_SOURCE)/$(1).m > $(MODEL_DIR)/faults/$(1)_$(2).m
	@grep -q '^  FAULT : $(2);' $(MODEL_DIR)/faults/$(1)_$(2).m
	@rumur --quiet --threads 1 --deadlock-detection $(3) --output $(MODEL_DIR)/faults/$(1)_$(2).c $(MODEL_DIR)/faults/$(1)_$(2).m
	@$(MODEL_CC) -o $(MODEL_DIR)/faults/$(1)_$(2) $(MODEL_DIR)/faults/$(1)_$(2).c -lpthread
	@if $(MODEL_DIR)/faults/$(1)_$(2) > $(MODEL_DIR)/faults/$(1)_$(2).log 2>&1; then \
	  echo "$(1) fault $(2): NOT caught"; \
	  exit 1; \
	fi
	@grep -qF '$(expect_$(1)_$(2))' $(MODEL_DIR)/faults/$(1)_$(2).log || \
	  { echo "$(1) fault $(2): failed, but not with \"$(expect_$(1)_$(2))\""; exit 1; }
	@echo "$(1) fault $(2): caught, $(expect_$(1)_$(2))"
endef

model: model-rumur
	@mkdir -p $(MODEL_DIR)
	$(call model_check,media_message,media_message,,stuck)
	$(call model_check,media_pipeline,media_pipeline,,stuttering)
	$(call model_check,media_pipeline_three,media_pipeline,$(PIPELINE_THREE),stuttering)

model-faults: $(addprefix model-fault-message-,$(MESSAGE_FAULTS)) $(addprefix model-fault-pipeline-,$(PIPELINE_FAULTS))

model-fault-message-%: model-rumur
	$(call model_fault,media_message,$*,stuck)

model-fault-pipeline-%: model-rumur
	$(call model_fault,media_pipeline,$*,stuttering)

model-rumur:
	@command -v rumur > /dev/null || \
	  { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }

.PHONY: model model-faults model-rumur
