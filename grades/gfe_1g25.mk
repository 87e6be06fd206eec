# SPEED GRADE 1.25 GHZ (RELEASE 1.3)
# The function of release 1.2 (the 1.1 sources with the patches of eco/eco1) laid out anew with clk_core
# at 800 ps, on the outline, pins, macros and power grid of 1.1. Synthesis and every layout stage are
# those of 1.1, run by a make of their own in the grade's build folder, with the grade's period, its
# overlay of the layout settings, its clock offsets and the faster flavour that repair may swap in.
G25          = build/gfe_1g25
G25_PERIOD   = 800
G25_OVERLAY  = grades/gfe_1g25/settings.tcl
G25_OFFSETS  = grades/gfe_1g25/clock_offsets.csv
G25_SETTINGS = BUILD=$(G25) RTL='$(ECO1_RTL)' CLK_CORE_PERIOD=$(G25_PERIOD) FAST_VT=SL \
  FLOW_GRADE=$(G25_OVERLAY) CLOCK_OFFSETS=$(G25_OFFSETS) DONT_USE_CELLS='$(DONT_USE_CELLS) *_ASAP7_75t_SL' \
  HANDOFF=$(G25)/handoff CHECKS=$(G25)/checks
G25_MAKE     = $(MAKE) --no-print-directory -f Makefile $(G25_SETTINGS)

# DESIGN DESCRIPTION
# That of release 1.2 with clk_core at 0.800 ns, so that sign-off runs the bench, the gate simulation, the
# mutants and the workload power at the grade's period.
$(G25)/design.json: $(ECO1)/design.json grades/gfe_1g25.mk
	@mkdir -p $(@D)
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  clock = [c for c in design["clocks"] if c["port"] == "clk_core"][0]; \
	  clock["period_ns"] = clock["target_ns"] = float(sys.argv[2]) / 1000; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $< $(G25_PERIOD) $@

# LAYOUT
# Each target of the 1.1 flow, for the grade: make g25_place, g25_cts, g25_finish, g25_gds, and the
# setup classes of the trial and of each lever, g25_setup_classes.
.PHONY: g25_src g25_bench
g25_src: $(G25)/design.json

g25_%: $(G25)/design.json FORCE
	$(G25_MAKE) $*

# The bench of release 1.2 at the grade's period, in both simulators.
g25_bench: $(G25)/design.json
	BENCH_DESIGN=$(G25)/design.json PERIOD_NS=0.8 BENCH_SIM='$(BENCH_SIM)' tests/run_bench.sh $(G25)/bench
