# SYNTHESIS
SYNTH         = gatesyn
SYNTH_THREADS = $(THREADS)
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -1)

# Runs tools/synth.tcl; the caller exports SYNTH_TOP, SYNTH_RTL, SYNTH_LIBS, SYNTH_SDC and SYNTH_OUT.
synth_run = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SDC_DIR=/opt/signoff SYNTH_DONT_USE='$(DONT_USE_CELLS)' \
	$(SYNTH) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1

# PLACE AND ROUTE
PNR         = laypnr
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null | head -1)

# Runs one layout script in a fresh session and keeps its log beside the results.
pnr_run = $(PNR) -exit $(1) > $(2) 2>&1

# The timer of the clock-tree and view checks, which add the usual session options and a script.
TIMER       = $(PNR)

# SIMULATION AND EQUIVALENCE
SIM           = poppy
SIM_VERSION   := $(shell $(SIM) --version 2>/dev/null | head -1)

# Simulator calls of the bench, the four-state reset check and the scan shift; each takes a file list last.
BENCH_SIM     = $(SIM) sim --top gfe_tb --timescale 1ns/1ps -f
XCHECK_SIM    = $(SIM) sim --top xcheck_tb -f
SCAN_SIM      = $(SIM) sim -nospecify --top scan_tb -f
EQUIV         = eqcheck
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null | head -1)

# Proves netlist $(1) equal to the RTL with the synthesis stages $(2), working in $(3).
equiv_run = EQUIV_LIBS='$(LIBS)' tools/eqcheck/run.sh $(1) $(2) $(3)

TOOL_VERSIONS = $(SYNTH_VERSION) / $(PNR_VERSION)
