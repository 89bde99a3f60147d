BUILD ?= build
DOC_SOURCES := $(wildcard doc/*.rst)

docs: $(DOC_SOURCES) doc/build_docs.py
	python3 doc/build_docs.py --out $(BUILD)/doc $(DOC_SOURCES)

.PHONY: docs
