# The hand-off of both revisions and both levels, one folder per revision:
# GDS, LEF, Liberty at SS, TT and FF, the netlist, SPEF per corner, the SDC of
# each mode and the sign-off summary of each level. The sign-off runs come
# first (make signoff); a level whose run is missing or did not pass stops it.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF

.PHONY: handoff handoff-base handoff-final

# $(1) folder, $(2) block, $(3) GDS, $(4) folder of LEF, netlist, Liberty and SPEF, $(5) sign-off report
define handoff_level
	rm -rf $(1) && mkdir -p $(1)
	cp $(3) $(1)/$(2).gds
	cp $(4)/$(2).lef $(4)/$(2).v $(1)/
	for corner in $(HANDOFF_CORNERS); do cp $(4)/$(2).$$corner.lib $(4)/$(2).$$corner.spef $(1)/ || exit 1; done
	cp constraints/$(2).func.sdc constraints/$(2).shift.sdc $(1)/
	python3 flow/handoff_summary.py $(5) $(1)/$(2).signoff.txt
endef

handoff-base: $(SLICE)/6_final.gds slice-views $(TOP_DIR)/media_top.gds top-handoff
	$(call handoff_level,$(HANDOFF)/base/media_slice,media_slice,$(SLICE)/6_final.gds,$(SLICE_VIEWS),$(BUILD)/slice_signoff/report.json)
	$(call handoff_level,$(HANDOFF)/base/media_top,media_top,$(TOP_DIR)/media_top.gds,$(TOP_HANDOFF),$(BUILD)/top_signoff/report.json)

handoff-final: $(FINAL_SLICE)/media_slice.gds final-slice-views $(FINAL_TOP)/media_top.gds final-top-handoff
	$(call handoff_level,$(HANDOFF)/final/media_slice,media_slice,$(FINAL_SLICE)/media_slice.gds,$(FINAL_SLICE_VIEWS),$(BUILD)/final_slice_signoff/report.json)
	$(call handoff_level,$(HANDOFF)/final/media_top,media_top,$(FINAL_TOP)/media_top.gds,$(FINAL_TOP)/handoff,$(BUILD)/final_top_signoff/report.json)

handoff: handoff-base handoff-final
	@find $(HANDOFF) -type f | sort
