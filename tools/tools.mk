# tool commands used by the rest of the make flow
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy sim
EQUIV ?= eqcheck
THREADS ?= 4
