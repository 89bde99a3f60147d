BUILD ?= build
DOC_SOURCES := $(wildcard doc/*.rst)

# the first interpreter that has docutils, from pip or from the distribution
DOC_PYTHON ?= $(firstword $(foreach python,python3 /usr/bin/python3,$(shell $(python) -c 'import docutils' 2>/dev/null && echo $(python))))

docs: $(DOC_SOURCES) doc/build_docs.py
	@test -n "$(DOC_PYTHON)" || { echo "docs: no Python with docutils (package python3-docutils)"; exit 1; }
	$(DOC_PYTHON) doc/build_docs.py --out $(BUILD)/doc $(DOC_SOURCES)

.PHONY: docs
