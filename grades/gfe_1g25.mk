# SPEED GRADE 1.25 GHZ (RELEASE 1.3)
# The function of release 1.2 (the 1.1 sources with the patches of eco/eco1) laid out anew with clk_core
# at 800 ps, on the outline, pins, macros and power grid of 1.1. Synthesis and every layout stage are
# those of 1.1, run by a make of their own in the grade's build folder, with the grade's period, its
# overlay of the layout settings, its clock offsets and the faster flavour that repair may swap in.
G25          = build/gfe_1g25
G25_PERIOD   = 800
G25_OVERLAY  = grades/gfe_1g25
G25_OFFSETS  = grades/gfe_1g25/clock_offsets.csv
G25_FAST_VT  = SL
G25_SETTINGS = BUILD=$(G25) RTL='$(ECO1_RTL)' CLK_CORE_PERIOD=$(G25_PERIOD) FAST_VT=$(G25_FAST_VT) \
  FLOW_GRADE=$(G25_OVERLAY) CLOCK_OFFSETS=$(G25_OFFSETS) DONT_USE_CELLS='$(DONT_USE_CELLS) *_ASAP7_75t_SL' \
  HANDOFF=$(G25)/handoff CHECKS=$(G25)/checks SPARES=yes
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

# SIGN-OFF OF THE GRADE
# Its own configuration, its hand-off views and the project's checks, as for 1.1, each run by the make of
# the grade. make signoff runs these steps after those of 1.1 and 1.2.
G25_SIGNOFF_STEPS = g25_layout g25_views g25_command g25_clock_tree g25_cell_share g25_spares g25_check g25_scan g25_reset
G25_SIGNOFF_OUT   = build/signoff/gfe_1g25
.PHONY: $(G25_SIGNOFF_STEPS:%=signoff_%)

signoff_g25_layout: $(G25)/design.json
	$(G25_MAKE) gds

signoff_g25_views: $(G25)/design.json
	$(G25_MAKE) signoff_views FINAL=$(CURDIR)/$(G25)/6_final

signoff_g25_command: $(G25)/design.json
	@mkdir -p $(REPORTS)
	$(call signoff_command_run,signoff/gfe_1g25.toml,$(G25_SIGNOFF_OUT),$(REPORTS)/signoff_g25_command.out)

signoff_g25_clock_tree: $(G25)/design.json
	$(G25_MAKE) signoff_clock_tree SIGNOFF_OUT=$(G25_SIGNOFF_OUT)

# Hold buffers at most 4% of cell area, and SLVT at most 35% of cells.
signoff_g25_cell_share: $(G25)/design.json
	$(G25_MAKE) check_cell_share CELL_SHARE_FLAGS='--hold-limit-pct 4'

# Spares at 1% to 3% of cell area, every cell within 30 um of a complete cluster, the tight classes within
# 15 um of one with SLVT gates, and every spare tied and unloaded.
signoff_g25_spares: $(G25)/design.json
	$(G25_MAKE) check_spares

# The floorplan and scan check of a layout of the grade's design, DEF $(1), in the grade's settings. A level
# built on the grade's layout adds the step with one rule like this one.
g25_layout_check = $(G25_MAKE) check_layout LAYOUT_DEF=$(1)

signoff_g25_check: $(G25)/design.json
	$(call g25_layout_check,$(G25)/6_final.def)

signoff_g25_scan: $(G25)/design.json
	$(G25_MAKE) signoff_scan

signoff_g25_reset: $(G25)/design.json
	XCHECK_DESIGN=$(G25)/design.json XCHECK_SIM='$(XCHECK_SIM)' tests/xcheck/run.sh $(G25)/checks/xcheck

# COMMITTED VIEWS
# The models of release 1.3 stand in views/gfe_1g25/; its abstract is the one of 1.1 in views/.
G25_VIEWS = $(HANDOFF_VIEWS:%=views/gfe_1g25/gfe_%.lib)
.PHONY: g25_views
g25_views: $(G25_VIEWS)

views/gfe_1g25/%.lib: $(G25)/handoff/%.lib
	@mkdir -p $(@D)
	cp $< $@

# CI
# The grade's design description and bench, and sign-off's lock, design and bench groups of its level.
.PHONY: g25_ci
g25_ci: $(G25)/design.json
	signoff run signoff/gfe_1g25.toml --only lock,design,bench --out build/signoff/g25_ci > $(G25)/signoff_ci.out 2>&1 \
	  || { tail -40 $(G25)/signoff_ci.out; exit 1; }
	@grep -v "^ *note:" $(G25)/signoff_ci.out | tail -8
	@tail -1 $(G25)/signoff_ci.out | grep -q "^SIGNOFF PARTIAL" \
	  && ! grep -q "^FAIL\|^ERROR" $(G25)/signoff_ci.out

# PICTURE
.PHONY: g25_picture
# The spare clusters are highlighted.
g25_picture: $(G25)/design.json
	$(G25_MAKE) $(G25)/6_final.def
	LEFS='$(LEFS) $(call fast_vt_lef,$(G25_FAST_VT))' PICTURE_HIGHLIGHT='$(SPARE_PREFIX)*' \
	  $(call picture_run,$(G25)/6_final.def,runs/gfe_1g25_final.png,1200,$(G25)/picture.log)
