SYNTH ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl

PNR ?= laypnr
PNR_FLAGS = -exit -no_splash -threads $(PNR_THREADS)
PNR_HOOK_DIR := tools/hooks

SIMULATOR ?= poppy
EQUIVALENCE ?= eqcheck

OPENROAD ?= openroad
PYTHON ?= python3
