UNIT_DIR := $(BUILD)/unit

# a unit test passes when the simulator exits 0 and reports no failure
define unit_test
unit-$(1):
	mkdir -p $(UNIT_DIR)
	$(SIM) $(SIM_FLAGS) -f tests/$(1)/files.f --top $(1)_tb > $(UNIT_DIR)/$(1).log 2>&1; \
	  status=$$$$?; tail -n 3 $(UNIT_DIR)/$(1).log; \
	  [ $$$$status -eq 0 ] && grep -q "^$(1): [0-9]* passed, 0 failed" $(UNIT_DIR)/$(1).log
endef
$(eval $(call unit_test,ecc))
$(eval $(call unit_test,fifo))

.PHONY: unit-ecc unit-fifo
