# SQUARE DERIVATIVE (RELEASES 1.6 AND 1.7)
# The function of release 1.5 (the 1.1 sources with the patches of eco/eco1 and eco/eco2) at 888.9 ps,
# with the derivative's own patches of the RTL, model, bench and cases, laid out in a square outline for a
# slot of about 1:1. Synthesis and every layout stage are those of 1.1, run by a make of their own in the
# derivative's build folder, with its overlay of the layout settings and its own clock offsets.
SQ          = build/gfe_sq
SQ_SRC      = $(SQ)/src
SQ_PATCHES  = $(ECO2_PATCHES) $(foreach part,rtl model bench cases,derivatives/gfe_sq/$(part).patch)
SQ_RTL      = $(ECO2_BASE_RTL:%=$(SQ_SRC)/%)
SQ_OVERLAY  = derivatives/gfe_sq
SQ_OFFSETS  = derivatives/gfe_sq/clock_offsets.csv
SQ_PERIOD   = 888.9
# The SLVT flavour is read for the tight spare clusters alone; every design cell stays LVT. The reset
# synchronizers are cleared from their pins, so the kit's one flop with an asynchronous clear is allowed.
SQ_SETTINGS = BUILD=$(SQ) RTL='$(SQ_RTL)' FAST_VT=SL FLOW_GRADE=$(SQ_OVERLAY) CLOCK_OFFSETS=$(SQ_OFFSETS) \
  DONT_USE_CELLS='$(filter-out DFFASRHQN*,$(DONT_USE_CELLS)) *_ASAP7_75t_SL' HANDOFF=$(SQ)/handoff CHECKS=$(SQ)/checks SPARES=yes
SQ_MAKE     = $(MAKE) --no-print-directory -f Makefile $(SQ_SETTINGS)

# PATCHED SOURCES
# The sources of release 1.5 (the patches of eco/eco1 and eco/eco2 on the 1.1 sources) with the derivative's
# own patches, and clk_core at 888.9 ps in the copied design description, so that sign-off runs the bench,
# the gate simulation, the mutants and the workload power at this period. The RTL patch mends the port
# defects of releases 1.0 to 1.6, the model and cases patches classify frames of PLI 4 to 7 by their type
# header, and the bench patch adds a hold sweep and a port test for each mended defect.
$(SQ)/stamps/src: FORCE
	$(call stamp,$(ECO2_SOURCES) $(wildcard $(SQ_PATCHES)) derivatives/gfe_sq.mk,$(SQ_PERIOD))

$(SQ)/design.json: $(SQ)/stamps/src
	$(call patched_copy,$(ECO2_SOURCES),$(wildcard $(SQ_PATCHES)),$(SQ_SRC),$@,$(SQ_PERIOD))

# LAYOUT
# Each target of the 1.1 flow, for the derivative: make sq_place, sq_cts, sq_finish, sq_gds, sq_ir,
# sq_setup_classes_placed and so on.
.PHONY: sq_src sq_cases sq_model_test sq_bench
sq_src: $(SQ)/design.json

# The patched model's generator must give the patched cases, and its tests must pass.
sq_cases: $(SQ)/design.json
	python3 $(SQ_SRC)/model/gen_cases.py --check

sq_model_test: $(SQ)/design.json
	python3 -m unittest discover -s $(SQ_SRC)/model

sq_%: $(SQ)/design.json FORCE
	$(SQ_MAKE) $*

# The bench of the derivative at 888.9 ps, in both simulators.
sq_bench: $(SQ)/design.json
	BENCH_DESIGN=$(SQ)/design.json PERIOD_NS=0.8889 BENCH_SIM='$(BENCH_SIM)' tests/run_bench.sh $(SQ)/bench

# The bench's bad input: a planted assertion that fails while every check of the run passes must fail
# the run in both simulators.
.PHONY: sq_bench_bad
sq_bench_bad:
	$(call patched_copy,$(ECO2_SOURCES),$(wildcard $(SQ_PATCHES)) tests/cases/bench_failed_assertion.patch,$(SQ)/bench_bad/src,$(SQ)/bench_bad/design.json,$(SQ_PERIOD))
	! BENCH_DESIGN=$(SQ)/bench_bad/design.json PERIOD_NS=0.8889 BENCH_SIM='$(BENCH_SIM)' \
	  tests/run_bench.sh $(SQ)/bench_bad/bench +test=idle_gap > $(SQ)/bench_bad/summary.txt 2>&1
	@cat $(SQ)/bench_bad/summary.txt
	@test $$(grep -c ' FAIL .*gfe_encode.sv:420' $(SQ)/bench_bad/summary.txt) -eq 2

# SIGN-OFF OF THE DERIVATIVE
# Its own configuration, hand-off views and the project's checks, as for the grade, each run by the
# derivative's make. make signoff runs these steps after those of release 1.5.
SQ_SIGNOFF_STEPS = sq_layout sq_views sq_command sq_clock_tree sq_cell_share sq_spares sq_check sq_scan sq_reset
SQ_SIGNOFF_OUT   = build/signoff/gfe_sq
.PHONY: $(SQ_SIGNOFF_STEPS:%=signoff_%)

signoff_sq_layout: $(SQ)/design.json
	$(SQ_MAKE) gds

signoff_sq_views: $(SQ)/design.json
	$(SQ_MAKE) signoff_views FINAL=$(CURDIR)/$(SQ)/6_final

signoff_sq_command: $(SQ)/design.json
	@mkdir -p $(REPORTS)
	$(call signoff_command_run,signoff/gfe_sq.toml,$(SQ_SIGNOFF_OUT),$(REPORTS)/signoff_sq_command.out)

signoff_sq_clock_tree: $(SQ)/design.json
	$(SQ_MAKE) signoff_clock_tree SIGNOFF_OUT=$(SQ_SIGNOFF_OUT)

# Hold buffers at most 4% of cell area, and SLVT at most 35% of cells.
signoff_sq_cell_share: $(SQ)/design.json
	$(SQ_MAKE) check_cell_share CELL_SHARE_FLAGS='--hold-limit-pct 4'

signoff_sq_spares: $(SQ)/design.json
	$(SQ_MAKE) check_spares

signoff_sq_check: $(SQ)/design.json
	$(SQ_MAKE) check_layout LAYOUT_DEF=$(SQ)/6_final.def

signoff_sq_scan: $(SQ)/design.json
	$(SQ_MAKE) signoff_scan

signoff_sq_reset: $(SQ)/design.json
	XCHECK_DESIGN=$(SQ)/design.json XCHECK_SIM='$(XCHECK_SIM)' tests/xcheck/run.sh $(SQ)/checks/xcheck

# COMMITTED VIEWS
# The derivative has an abstract of its own beside its models in views/gfe_sq/.
SQ_VIEWS = views/gfe_sq/gfe.lef $(HANDOFF_VIEWS:%=views/gfe_sq/gfe_%.lib)
.PHONY: sq_views
sq_views: $(SQ_VIEWS)

views/gfe_sq/%: $(SQ)/handoff/%
	@mkdir -p $(@D)
	cp $< $@

# CI
# The derivative's model, cases and bench in both simulators, sign-off's lock, design and bench groups of its
# level, and its flow to the placed design with the floorplan check and the early sign-off checks.
.PHONY: sq_ci
sq_ci: sq_cases sq_model_test sq_bench sq_bench_bad
	signoff run signoff/gfe_sq.toml --only lock,design,bench -j $(THREADS) --out build/signoff/sq_ci \
	  > $(SQ)/signoff_ci.out 2>&1 || { tail -40 $(SQ)/signoff_ci.out; exit 1; }
	@grep -v "^ *note:" $(SQ)/signoff_ci.out | tail -8
	@tail -1 $(SQ)/signoff_ci.out | grep -q "^SIGNOFF PARTIAL" \
	  && ! grep -q "^FAIL\|^ERROR" $(SQ)/signoff_ci.out
	$(SQ_MAKE) place check
	signoff run signoff/gfe_sq.toml --early $(SQ)/3_3_placed.def -j $(THREADS) --out build/signoff/sq_early \
	  > $(SQ)/signoff_early.out 2>&1 || { tail -40 $(SQ)/signoff_early.out; exit 1; }
	@tail -3 $(SQ)/signoff_early.out

# PICTURE
# The spare clusters are highlighted.
.PHONY: sq_picture
sq_picture: $(SQ)/design.json
	$(SQ_MAKE) $(SQ)/6_final.def
	LEFS='$(LEFS) $(call fast_vt_lef,SL)' PICTURE_HIGHLIGHT='$(SPARE_PREFIX)*' \
	  $(call picture_run,$(SQ)/6_final.def,runs/gfe_sq_final.png,1200,$(SQ)/picture.log)
