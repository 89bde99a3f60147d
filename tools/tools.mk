# tool commands used by the rest of the make flow
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy sim
EQUIV ?= eqcheck
THREADS ?= 4

# slice flow: the synthesis script, one layout script a run, the equivalence job
SLICE_SYNTH = $(SYNTH) tools/slice_synth.tcl
SLICE_SYNTH_FILES = tools/slice_synth.tcl
PNR_RUN = $(PNR) -exit
SLICE_EQUIV = SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" tools/slice_equivalence.sh
SLICE_EQUIV_FILES = tools/slice_equivalence.sh tools/slice_drop_port.py
SLICE_HOOKS = $(abspath tools/slice_hooks.tcl)
TOOL_VERSIONS = $(shell $(SYNTH) --version 2>&1; $(PNR) -version 2>&1; $(EQUIV) --version 2>&1)
SIM_FLAGS ?= --threads $(THREADS) --build-threads $(THREADS)

# the ECO of revision final on the routed base slice
SLICE_ECO = $(PNR) -exit tools/slice_eco.tcl
SLICE_ECO_FILES = tools/slice_eco.tcl
SLICE_ECO_REPAIR = $(PNR) -exit tools/slice_eco_repair.tcl
SLICE_ECO_REPAIR_FILES = tools/slice_eco_repair.tcl
TOP_ECO = $(PNR) -threads $(THREADS) -exit tools/top_eco.tcl
TOP_ECO_FILES = tools/top_eco.tcl
SLICE_HELD_ROUTE = $(PNR) -exit tools/slice_held_route.tcl
SLICE_HELD_ROUTE_FILES = tools/slice_held_route.tcl
