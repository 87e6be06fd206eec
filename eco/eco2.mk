# RELEASE 1.5 ECO
# The transmit hold, made with spare cells and wires alone on the grade's 1.4 final database. make copies
# the 1.1 sources under build/, applies the patches of eco/eco1 and then those of eco/eco2 to the copy,
# synthesizes the patched RTL again for the proof, and runs the ECO stage on the grade's final database.
ECO2         = build/gfe_1g25_eco2
ECO2_SRC     = $(ECO2)/src
ECO2_PATCHES = $(ECO1_PATCHES) eco/eco2/rtl.patch eco/eco2/model.patch eco/eco2/bench.patch eco/eco2/cases.patch
ECO2_PERIOD  = $(G25_PERIOD)
# The grade's make sets RTL to the copies of release 1.2, so the sources are read from the design
# description here.
ECO2_BASE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO2_SOURCES  = design.json $(ECO2_BASE_RTL) $(wildcard tb/*.sv model/*.py tests/cases/*.hex)

.PHONY: eco2_src eco2_cases eco2_model_test eco2_bench

# PATCHED SOURCES
# As for release 1.2, with clk_core at the grade's period in the copied design description.
$(ECO2)/stamps/src: FORCE
	$(call stamp,$(ECO2_SOURCES) $(wildcard $(ECO2_PATCHES)) eco/eco2.mk,$(ECO2_PERIOD))

$(ECO2)/design.json: $(ECO2)/stamps/src
	$(call patched_copy,$(ECO2_SOURCES),$(wildcard $(ECO2_PATCHES)),$(ECO2_SRC),$@,$(ECO2_PERIOD))

eco2_src: $(ECO2)/design.json

# MODEL AND BENCH OF THE ECO
eco2_cases: $(ECO2)/design.json
	python3 $(ECO2_SRC)/model/gen_cases.py --check

eco2_model_test: $(ECO2)/design.json
	python3 -m unittest discover -s $(ECO2_SRC)/model

eco2_bench: $(ECO2)/design.json
	BENCH_DESIGN=$(ECO2)/design.json PERIOD_NS=0.8 BENCH_SIM='$(BENCH_SIM)' tests/run_bench.sh $(ECO2)/bench

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as the grade's netlist, with its operators built as the grade's run built
# them, so that the part of the design that the ECO leaves alone comes out as in the base. Sign-off proves
# the ECO netlist against this one. It runs in the grade's make, so BUILD is the grade's folder.
ECO2_RTL = $(ECO2_BASE_RTL:%=$(ECO2_SRC)/%)

$(ECO2)/stamps/synth: FORCE $(ECO2)/design.json $(BUILD)/synth/$(TOP).v
	$(call stamp,$(ECO2_RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk $(MACRO_LIBS) $(BUILD)/synth/choices.txt,$(SYNTH_VERSION) $(THREADS) $(DONT_USE_CELLS) $(LIBS) $(ECO2_PERIOD))

$(ECO2)/synth/gfe.v: $(ECO2)/stamps/synth | $(SS_LIBS)
	@mkdir -p $(ECO2)/synth
	SYNTH_TOP=$(TOP) SYNTH_RTL='$(ECO2_RTL)' SYNTH_LIBS='$(LIBS)' SYNTH_SDC=$(SDC) SYNTH_OUT=$(ECO2)/synth \
	  SYNTH_LIKE=$(BUILD)/synth/choices.txt $(call synth_run,$(ECO2)/synth)

.PHONY: eco2_synth
eco2_synth: $(G25)/design.json
	$(G25_MAKE) $(ECO2)/synth/gfe.v

# ECO STAGE
# On the grade's final database, so it runs in the grade's make (BUILD is the grade's folder there).
ECO2_REPORTS = $(ECO2)/reports

$(ECO2)/stamps/eco: FORCE $(BUILD)/6_final.odb
	@test "$(BUILD)" = "$(G25)" || { echo "eco2: the ECO stage runs on the grade's database; use make eco2"; exit 1; }
	$(call stamp,$(BUILD)/6_final.odb $(BUILD)/6_final.spef $(BACKEND_COMMON) flow/path_class.tcl \
	  $(call grade_files,global_place eco) eco/eco2/eco.tcl eco/eco_steps.tcl,$(BACKEND_SETTINGS))

$(ECO2)/7_eco.odb: $(ECO2)/stamps/eco | $(SS_LIBS) $(FAST_CELL_LIBS)
	@mkdir -p $(ECO2_REPORTS)
	ECO_OUT=$(ECO2) REPORTS=$(ECO2_REPORTS) $(call pnr_run,eco/eco2/eco.tcl,$(ECO2)/7_eco.log) \
	  || { tail -20 $(ECO2)/7_eco.log; exit 1; }
	@grep -h "^eco: cells\|^eco: nets\|^eco: .* spares used\|^eco: .* violations\|^eco: .* faults" $(ECO2)/7_eco.log

$(ECO2)/7_eco.def: $(ECO2)/7_eco.odb ;

$(ECO2)/7_eco.gds: $(ECO2)/7_eco.odb flow/gds.py
	$(call gds_merge,$(ECO2)/7_eco.def,$@,$(ECO2)/7_eco_gds.log)
	@tail -1 $(ECO2)/7_eco_gds.log

.PHONY: eco2 eco2_gds
eco2: $(G25)/design.json
	$(G25_MAKE) $(ECO2)/7_eco.odb
eco2_gds: $(G25)/design.json
	$(G25_MAKE) $(ECO2)/7_eco.gds

# SIGN-OFF OF THE ECO
# Its own configuration, its hand-off views and the project's checks, each run by the grade's make, since
# the ECO stands on the grade's layout and libraries. make signoff runs these steps after the grade's.
ECO2_SIGNOFF_STEPS = eco2_layout eco2_views eco2_command eco2_clock_tree eco2_cell_share eco2_spares eco2_check eco2_scan eco2_reset
ECO2_SIGNOFF_OUT   = build/signoff/gfe_1g25_eco2
ECO2_HANDOFF       = $(ECO2)/handoff
ECO2_CHECKS        = $(ECO2)/checks
ECO2_SPARES_FLAGS  = --eco-log $(ECO2)/7_eco.log
.PHONY: $(ECO2_SIGNOFF_STEPS:%=signoff_%) eco2_cell_share eco2_spares

signoff_eco2_layout: $(G25)/design.json
	$(G25_MAKE) $(ECO2)/7_eco.gds

signoff_eco2_views: $(G25)/design.json
	$(G25_MAKE) signoff_views HANDOFF=$(ECO2_HANDOFF) FINAL=$(CURDIR)/$(ECO2)/7_eco SPARES_FLAGS='$(ECO2_SPARES_FLAGS)'

signoff_eco2_command: $(ECO2)/design.json eco2_synth
	@mkdir -p $(REPORTS)
	$(call signoff_command_run,signoff/gfe_1g25_eco2.toml,$(ECO2_SIGNOFF_OUT),$(REPORTS)/signoff_eco2_command.out)

signoff_eco2_clock_tree: $(G25)/design.json
	$(G25_MAKE) signoff_clock_tree SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT) REPORTS=$(ECO2_REPORTS)

# Hold buffers at most 4% of cell area, and SLVT at most 35% of cells, as for the grade.
signoff_eco2_cell_share: $(G25)/design.json
	$(G25_MAKE) eco2_cell_share

eco2_cell_share:
	python3 scripts/check_cell_share.py --def $(ECO2)/7_eco.def --lef $(LEFS) --hold-limit-pct 4

# Every used spare in the ECO's log, the others tied and unloaded, and their reach given as figures.
signoff_eco2_spares: $(G25)/design.json
	$(G25_MAKE) eco2_spares

eco2_spares:
	$(call spares_check,$(ECO2)/7_eco.def) $(ECO2_SPARES_FLAGS)

# The floorplan check on the ECO's final layout, as on the grade's, with the used spares of its log as
# design cells.
signoff_eco2_check: $(G25)/design.json
	$(call g25_layout_check,$(ECO2)/7_eco.def) CHECK_ECO_LOG=$(ECO2)/7_eco.log

# The chain lengths come from the ECO's log, which lists the used spare flop that joined a chain.
signoff_eco2_scan: $(G25)/design.json
	$(G25_MAKE) scan-check SCAN_DEF=$(ECO2)/7_eco.def SCAN_STITCH_LOG=$(G25)/3_2_stitched.log \
	  SCAN_ECO_LOG=$(ECO2)/7_eco.log CHECKS=$(ECO2_CHECKS)

signoff_eco2_reset: $(ECO2)/design.json
	XCHECK_DESIGN=$(ECO2)/design.json XCHECK_SIM='$(XCHECK_SIM)' tests/xcheck/run.sh $(ECO2_CHECKS)/xcheck

# COMMITTED VIEWS
# The models of release 1.5 stand in views/gfe_1g25_eco2/; its abstract is the one of 1.1 in views/.
ECO2_VIEWS = $(HANDOFF_VIEWS:%=views/gfe_1g25_eco2/gfe_%.lib)
.PHONY: eco2_views
eco2_views: $(ECO2_VIEWS)

views/gfe_1g25_eco2/%.lib: $(ECO2_HANDOFF)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# PICTURE
# The used spares are marked, and the new nets drawn along their routes.
.PHONY: eco2_picture
eco2_picture: $(G25)/design.json
	$(G25_MAKE) $(ECO2)/7_eco.def
	sed -n 's/^spare: used \([^ ]*\) .*/\1/p' $(ECO2)/7_eco.log > $(ECO2)/picture_spares.txt
	cut -d, -f1 $(ECO2_REPORTS)/7_eco_nets.csv | tail -n +2 > $(ECO2)/picture_nets.txt
	python3 scripts/net_segments.py --def $(ECO2)/7_eco.def --nets $(ECO2)/picture_nets.txt --out $(ECO2)/picture_segments.txt
	LEFS='$(LEFS) $(call fast_vt_lef,$(G25_FAST_VT))' PICTURE_HIGHLIGHT="$$(cat $(ECO2)/picture_spares.txt)" \
	  PICTURE_SEGMENTS=$(ECO2)/picture_segments.txt \
	  $(call picture_run,$(ECO2)/7_eco.def,runs/gfe_1g25_eco2_final.png,1200,$(ECO2)/picture.log)

# CI
# The patched model, cases and bench, and sign-off's lock, design and bench groups of the ECO's level.
.PHONY: eco2_ci
eco2_ci: eco2_cases eco2_model_test eco2_bench
	signoff run signoff/gfe_1g25_eco2.toml --only lock,design,bench -j $(THREADS) --out build/signoff/eco2_ci \
	  > $(ECO2)/signoff_ci.out 2>&1 || { tail -40 $(ECO2)/signoff_ci.out; exit 1; }
	@grep -v "^ *note:" $(ECO2)/signoff_ci.out | tail -8
	@tail -1 $(ECO2)/signoff_ci.out | grep -q "^SIGNOFF PARTIAL" \
	  && ! grep -q "^FAIL\|^ERROR" $(ECO2)/signoff_ci.out

# COST OF THE USED SPARES
# The worst setup path through each gate that the ECO put into an existing path, before and after, on
# sign-off's netlist and extraction of each level with 5% OCV, beside what make spare_cost predicts.
# The two base nets are those that the ECO stage's log names: the net that carries upcoming_valid, and
# the other net that it timed before the edit, the D net of the read register.
ECO2_READ_PIN = u_regs.u_core.access_rdata\[7\]$$_DFF_P_/D
ECO2_PATHS    = $(ECO2_REPORTS)/paths_list.txt
eco2_paths_run = PATHS_LIBS='$(LIBS)' PATHS_NETLIST=$(1)/layout/final.v PATHS_SPEF=$(1)/parasitics/SS.spef \
  PATHS_TOP=$(TOP) PATHS_SDC=$(SDC) PATHS_LIST="$$(cat $(ECO2_PATHS))" PATHS_OUT=$(2) \
  $(TIMER) -no_init -exit scripts/eco_paths.tcl > $(2:.csv=.log) 2>&1 || { tail -5 $(2:.csv=.log); exit 1; }

.PHONY: eco2_paths eco2_paths_run
eco2_paths: $(G25)/design.json
	$(G25_MAKE) eco2_paths_run

eco2_paths_run:
	@mkdir -p $(ECO2_REPORTS)
	@log=$(ECO2)/7_eco.log; \
	  upcoming=$$(sed -n 's/^eco: upcoming_valid \(inverted \)\{0,1\}on \([^ ,]*\), driven by .*/\2/p' $$log); \
	  read=$$(sed -n 's/^eco: \([^ ]*\) is on a path of class .*/\1/p' $$log | grep -vxF -e "$$upcoming"); \
	  if [ $$(echo $$upcoming | wc -w) != 1 ] || [ $$(echo $$read | wc -w) != 1 ]; then \
	    echo "eco2_paths: $$log names no single upcoming_valid net and other timed net ('$$upcoming', '$$read')"; \
	    exit 1; \
	  fi; \
	  echo "$$upcoming - $$read" '$(ECO2_READ_PIN)' > $(ECO2_PATHS)
	@echo "eco2_paths: $$(cat $(ECO2_PATHS))"
	$(call eco2_paths_run,$(G25_SIGNOFF_OUT),$(ECO2_REPORTS)/paths_base.csv)
	$(call eco2_paths_run,$(ECO2_SIGNOFF_OUT),$(ECO2_REPORTS)/paths_eco.csv)
	@paste -d, $(ECO2_REPORTS)/paths_base.csv $(ECO2_REPORTS)/paths_eco.csv | cut -d, -f1,3,6 | column -s, -t
