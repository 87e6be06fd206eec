# RELEASE 1.2 ECO
# The 1.1 sources stay as they are. make copies them under build/, applies the patches of eco/eco1 to the
# copy, synthesizes the patched RTL again, and runs the ECO stage on the 1.1 final database.
ECO1         = build/gfe_eco1
ECO1_SRC     = $(ECO1)/src
ECO1_PATCHES = eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/bench.patch eco/eco1/cases.patch
ECO1_SOURCES = design.json $(RTL) $(wildcard tb/*.sv model/*.py tests/cases/*.hex)

.PHONY: eco1_src eco1_cases eco1_model_test eco1_bench

# PATCHED SOURCES
# The copy is made afresh whenever a source or a patch changes. Its design description names the copied
# files from the project's root, as sign-off reads it.
$(ECO1)/stamps/src: FORCE
	$(call stamp,$(ECO1_SOURCES) $(wildcard $(ECO1_PATCHES)) eco/eco1.mk,)

# A patched copy of sources $(1) with patches $(2) in folder $(3), and its design description $(4), which
# names the copied files from the project's root; a period $(5) in ps, if given, is clk_core's.
define patched_copy
	rm -rf $(3)
	mkdir -p $(3)
	cp --parents $(1) $(3)/
	for patch in $(2); do patch -p1 -s -d $(3) < $$patch || exit 1; done
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]; \
	  design["model"] = prefix + design["model"]; \
	  clocks = [c for c in design["clocks"] if c["port"] == "clk_core" and len(sys.argv) > 4]; \
	  [c.update(period_ns=float(sys.argv[4]) / 1000, target_ns=float(sys.argv[4]) / 1000) for c in clocks]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $(3)/design.json $(3) $(4) $(5)
endef

$(ECO1)/design.json: $(ECO1)/stamps/src
	$(call patched_copy,$(ECO1_SOURCES),$(wildcard $(ECO1_PATCHES)),$(ECO1_SRC),$@)

eco1_src: $(ECO1)/design.json

# MODEL AND BENCH OF THE ECO
eco1_cases: $(ECO1)/design.json
	python3 $(ECO1_SRC)/model/gen_cases.py --check

eco1_model_test: $(ECO1)/design.json
	python3 -m unittest discover -s $(ECO1_SRC)/model

eco1_bench: $(ECO1)/design.json
	BENCH_DESIGN=$(ECO1)/design.json BENCH_SIM='$(BENCH_SIM)' tests/run_bench.sh $(ECO1)/bench

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as the 1.1 netlist. Sign-off proves the ECO netlist against this one.
ECO1_RTL = $(RTL:%=$(ECO1_SRC)/%)

$(ECO1)/stamps/synth: FORCE $(ECO1)/design.json
	$(call stamp,$(ECO1_RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk $(MACRO_LIBS),$(SYNTH_VERSION) $(THREADS) $(DONT_USE_CELLS) $(LIBS))

$(ECO1)/synth/gfe.v: $(ECO1)/stamps/synth | $(SS_LIBS)
	@mkdir -p $(ECO1)/synth
	SYNTH_TOP=$(TOP) SYNTH_RTL='$(ECO1_RTL)' SYNTH_LIBS='$(LIBS)' SYNTH_SDC=$(SDC) SYNTH_OUT=$(ECO1)/synth \
	  $(call synth_run,$(ECO1)/synth)

.PHONY: eco1_synth
eco1_synth: $(ECO1)/synth/gfe.v

# ECO STAGE
# On the 1.1 final database, which the unchanged flow rebuilds. The layout's outputs stand beside it
# under the ECO's own names.
ECO1_REPORTS = $(ECO1)/reports

$(ECO1)/stamps/eco: FORCE $(BUILD)/6_final.odb
	$(call stamp,$(BUILD)/6_final.odb $(BUILD)/6_final.spef $(BACKEND_COMMON) eco/eco1/eco.tcl eco/eco_steps.tcl,$(BACKEND_SETTINGS))

$(ECO1)/7_eco.odb: $(ECO1)/stamps/eco | $(SS_LIBS) $(FAST_CELL_LIBS)
	@mkdir -p $(ECO1_REPORTS)
	ECO_OUT=$(ECO1) REPORTS=$(ECO1_REPORTS) $(call pnr_run,eco/eco1/eco.tcl,$(ECO1)/7_eco.log) \
	  || { tail -20 $(ECO1)/7_eco.log; exit 1; }
	@grep -h "^eco: cells\|^eco: fill\|^eco: nets\|^eco: .* violations\|^eco: .* faults" $(ECO1)/7_eco.log

$(ECO1)/7_eco.def: $(ECO1)/7_eco.odb ;

$(ECO1)/7_eco.gds: $(ECO1)/7_eco.odb flow/gds.py
	$(call gds_merge,$(ECO1)/7_eco.def,$@,$(ECO1)/7_eco_gds.log)
	@tail -1 $(ECO1)/7_eco_gds.log

.PHONY: eco1 eco1_gds
eco1: $(ECO1)/7_eco.odb
eco1_gds: $(ECO1)/7_eco.gds

# SIGN-OFF OF THE ECO
# The ECO's own configuration, its hand-off views and the project's checks, as for 1.1. make signoff runs
# these steps after those of 1.1.
ECO1_SIGNOFF_STEPS = eco1_layout eco1_views eco1_command eco1_clock_tree eco1_cell_share eco1_scan eco1_reset
ECO1_SIGNOFF_OUT   = build/signoff/gfe_eco1
ECO1_HANDOFF       = $(ECO1)/handoff
ECO1_CHECKS        = $(ECO1)/checks
.PHONY: $(ECO1_SIGNOFF_STEPS:%=signoff_%)

signoff_eco1_layout: $(ECO1)/7_eco.gds

signoff_eco1_views: $(ECO1)/7_eco.gds
	$(MAKE) --no-print-directory signoff_views HANDOFF=$(ECO1_HANDOFF) FINAL=$(CURDIR)/$(ECO1)/7_eco

signoff_eco1_command: $(ECO1)/design.json $(ECO1)/synth/gfe.v
	@mkdir -p $(REPORTS)
	$(call signoff_command_run,signoff/gfe_eco1.toml,$(ECO1_SIGNOFF_OUT),$(REPORTS)/signoff_eco1_command.out)

signoff_eco1_clock_tree:
	$(call clock_tree_check,$(ECO1_SIGNOFF_OUT)/layout/final.v,$(ECO1_SIGNOFF_OUT)/parasitics/SS.spef,$(ECO1_SIGNOFF_OUT)/parasitics/FF.spef,$(ECO1_REPORTS)/signoff_clock_tree.csv)

signoff_eco1_cell_share: $(ECO1)/7_eco.def
	python3 scripts/check_cell_share.py --def $(ECO1)/7_eco.def --lef $(LEFS)

# The chain lengths come from the ECO's log, which has the one chain that the new flop joined.
signoff_eco1_scan: $(ECO1)/7_eco.def
	$(MAKE) --no-print-directory scan-check SCAN_DEF=$(ECO1)/7_eco.def SCAN_STITCH_LOG=$(ECO1)/7_eco.log CHECKS=$(ECO1_CHECKS)

signoff_eco1_reset: $(ECO1)/design.json
	XCHECK_DESIGN=$(ECO1)/design.json XCHECK_SIM='$(XCHECK_SIM)' tests/xcheck/run.sh $(ECO1_CHECKS)/xcheck

# CI
# The patched model, cases and bench, and sign-off's lock, design and bench groups of the ECO's level.
.PHONY: eco1_ci
eco1_ci: eco1_cases eco1_model_test eco1_bench
	signoff run signoff/gfe_eco1.toml --only lock,design,bench --out build/signoff/eco1_ci > $(ECO1)/signoff_ci.out 2>&1 \
	  || { tail -40 $(ECO1)/signoff_ci.out; exit 1; }
	@grep -v "^ *note:" $(ECO1)/signoff_ci.out | tail -8
	@tail -1 $(ECO1)/signoff_ci.out | grep -q "^SIGNOFF PARTIAL" \
	  && ! grep -q "^FAIL\|^ERROR" $(ECO1)/signoff_ci.out

# COMMITTED VIEWS
# The models of release 1.2 stand in views/gfe_eco1/; its abstract is the one of 1.1 in views/.
ECO1_VIEWS = $(HANDOFF_VIEWS:%=views/gfe_eco1/gfe_%.lib)
.PHONY: eco1_views
eco1_views: $(ECO1_VIEWS)

views/gfe_eco1/%.lib: $(ECO1_HANDOFF)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# PICTURE
.PHONY: eco1_picture
eco1_picture: $(ECO1)/7_eco.def
	$(call picture_run,$(ECO1)/7_eco.def,runs/gfe_final.png,1200,$(ECO1)/picture.log)
