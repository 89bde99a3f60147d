FINAL := $(BUILD)/final
FINAL_PATCH := eco/rtl/final.patch

.PHONY: final-rtl final-patch

# the RTL of revision final, a copy of the frozen RTL with the patch applied
# exactly, with no offset or fuzz
final-rtl:
	rm -rf $(FINAL)/rtl
	mkdir -p $(FINAL)
	cp -r rtl $(FINAL)/rtl
	patch -d $(FINAL)/rtl -p1 --batch --fuzz=0 --no-backup-if-mismatch < $(FINAL_PATCH) > $(FINAL)/patch.log 2>&1 \
	  || { cat $(FINAL)/patch.log; rm -rf $(FINAL)/rtl; exit 1; }
	@if grep -q 'offset\|fuzz' $(FINAL)/patch.log; then cat $(FINAL)/patch.log; rm -rf $(FINAL)/rtl; exit 1; fi
	@echo "final-rtl: $(FINAL)/rtl"

# writes the patch again from an edited copy in $(FINAL)/rtl
final-patch:
	test -d $(FINAL)/rtl
	rm -rf $(FINAL)/patch_base && mkdir -p $(FINAL)/patch_base
	cp -r rtl $(FINAL)/patch_base/a
	cp -r $(FINAL)/rtl $(FINAL)/patch_base/b
	cd $(FINAL)/patch_base && { LC_ALL=C diff -ruN a b > changes.diff; test $$? -le 1; }
	{ echo 'Revision final as a patch on the frozen RTL, applied by make final-rtl. It is written by'; \
	  echo 'make final-patch from the copy that make final-rtl makes, once that copy has been edited.'; echo; \
	  sed -E 's/^((---|\+\+\+) [^\t]*)\t.*/\1/' $(FINAL)/patch_base/changes.diff; } > $(FINAL_PATCH).new
	mv $(FINAL_PATCH).new $(FINAL_PATCH)
	rm -rf $(FINAL)/patch_base
