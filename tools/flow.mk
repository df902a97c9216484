# TOOLS
# The versions enter every stage hash, so a new release reruns its stages.
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
PNR_VERSION := $(shell laypnr --version 2>/dev/null)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

SYNTHESIZE = gatesyn tools/synth.tcl
PNR = laypnr -threads $(THREADS) -no_splash -exit
EQUIVALENCE = python3 tools/equivalence.py --threads $(THREADS)
