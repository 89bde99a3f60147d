# each area adds its own targets from its include file
.DEFAULT_GOAL := help

BUILD ?= build

-include tools/tools.mk
-include flow/slice.mk
-include flow/top.mk
-include model/model.mk
-include tb/bench.mk
-include tb/top_bench.mk

help:
	@echo "targets: test model bench slice-place top-place signoff"

.PHONY: help
