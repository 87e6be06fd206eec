# HAND-OFF VIEWS
# The views are made from the final layout as it stands. It is named by its full path, so that no rule of
# the flow runs from here and a hand-off never starts a new layout: make finish and gds come first. An ECO
# names its own layout and folder in FINAL and HANDOFF.
HANDOFF         = build/handoff
FINAL           = $(CURDIR)/$(BUILD)/6_final
HANDOFF_VIEWS   = func_ss func_ff shift_ss shift_ff
HANDOFF_MODELS  = $(HANDOFF_VIEWS:%=$(HANDOFF)/gfe_%.lib)
HANDOFF_SDCS    = $(HANDOFF_VIEWS:%=$(HANDOFF)/gfe_%.sdc)
HANDOFF_LAYOUT  = $(HANDOFF)/gfe.gds $(HANDOFF)/gfe.lef $(HANDOFF)/gfe.v $(HANDOFF)/gfe.spef
HANDOFF_REPORTS = $(HANDOFF)/clock_offsets.csv $(HANDOFF)/cell_share.txt
# Timing sessions of the view check that run side by side.
HANDOFF_JOBS   ?= 4

handoff_run = HANDOFF_DIR=$(HANDOFF) HANDOFF_LAYOUT=$(FINAL) $(call pnr_run,$(1),$(2))

# LAYOUT
$(HANDOFF)/gfe.gds: $(FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/gfe.v: $(FINAL).v
	@mkdir -p $(@D)
	cp $< $@

# ASAP7 has one set of extraction rules, so the one SPEF serves both corners.
$(HANDOFF)/gfe.spef: $(FINAL).spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/gfe.lef: $(FINAL).odb flow/handoff_abstract.tcl
	@mkdir -p $(@D)
	$(call handoff_run,flow/handoff_abstract.tcl,$(HANDOFF)/gfe_lef.log) || { tail -5 $(HANDOFF)/gfe_lef.log; exit 1; }
	@grep -h "^abstract:" $(HANDOFF)/gfe_lef.log

# CONSTRAINTS AND MODELS
# One session for each mode and corner, with only that corner's Liberty loaded.
$(HANDOFF)/gfe_%.sdc: $(FINAL).odb $(FINAL).spef $(CONSTRAINTS) flow/handoff_session.tcl flow/handoff_constraints.tcl | $(SS_LIBS) $(FAST_CELL_LIBS)
	@mkdir -p $(@D)
	HANDOFF_VIEW=$* $(call handoff_run,flow/handoff_constraints.tcl,$(HANDOFF)/gfe_$*_sdc.log) \
	  || { tail -5 $(HANDOFF)/gfe_$*_sdc.log; exit 1; }

$(HANDOFF)/gfe_%.lib: $(HANDOFF)/gfe_%.sdc $(FINAL).odb $(FINAL).spef flow/handoff_session.tcl flow/handoff_model.tcl | $(SS_LIBS) $(FAST_CELL_LIBS)
	HANDOFF_VIEW=$* HANDOFF_MODEL=$@ $(call handoff_run,flow/handoff_model.tcl,$(HANDOFF)/gfe_$*_lib.log) \
	  || { tail -5 $(HANDOFF)/gfe_$*_lib.log; exit 1; }
	@grep -h "^model " $(HANDOFF)/gfe_$*_lib.log

# SCHEDULE AND HOLD BUFFERS
$(HANDOFF)/clock_offsets.csv: $(CLOCK_OFFSETS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/cell_share.txt: $(FINAL).def scripts/check_cell_share.py
	@mkdir -p $(@D)
	python3 scripts/check_cell_share.py --def $(FINAL).def --lef $(LEFS) $(CELL_SHARE_FLAGS) > $@.new && mv $@.new $@
	@cat $@

# SPARE CELLS
# A layout with spare cells (SPARES=yes) hands over their list too: cell, type and place.
ifeq ($(SPARES),yes)
HANDOFF_REPORTS += $(HANDOFF)/spares.csv
endif

$(HANDOFF)/spares.csv: $(FINAL).def scripts/check_spares.py
	@mkdir -p $(@D)
	$(call spares_check,$(FINAL).def) --write-list $@.new > $(HANDOFF)/spares.txt && mv $@.new $@
	@grep -v FAIL $(HANDOFF)/spares.txt | head -8

# COMMITTED VIEWS
# views/ holds the abstract and the models as made here. Sign-off compares them with a fresh build.
views/%: $(HANDOFF)/%
	cp $< $@

# VIEW CHECK
# The models in a small top against the flat netlist with its parasitics, one session for each mode and
# corner. Each bad input must fail with the message that it expects.
HANDOFF_CHECK = python3 scripts/check_views.py --timer $(TIMER) --netlist $(HANDOFF)/gfe.v --spef $(HANDOFF)/gfe.spef \
  --constraints $(HANDOFF) --slow-libs $(LIBS) --fast-libs $(FAST_LIBS) --jobs $(HANDOFF_JOBS)

check_views: $(HANDOFF_MODELS) $(HANDOFF_SDCS) $(HANDOFF)/gfe.v $(HANDOFF)/gfe.spef
	$(HANDOFF_CHECK) --work $(HANDOFF)/check \
	  $(foreach view,$(HANDOFF_VIEWS),--model $(subst _, ,$(view)) $(HANDOFF)/gfe_$(view).lib)

check_views_bad: $(HANDOFF)/gfe_func_ss.lib $(HANDOFF_SDCS) $(HANDOFF)/gfe.v $(HANDOFF)/gfe.spef
	@mkdir -p $(HANDOFF)/bad
	@run() { name=$$1; expected=$$2; shift 2; log=$(HANDOFF)/bad/$$name.log; \
	  if $(HANDOFF_CHECK) --work $(HANDOFF)/bad/$$name "$$@" > $$log 2>&1; then echo "$$name: a bad input passed"; exit 1; fi; \
	  grep -q "$$expected" $$log || { echo "$$name: no failure '$$expected'"; tail -5 $$log; exit 1; }; \
	  echo "$$name: $$(grep -m1 "$$expected" $$log)"; }; \
	run slow_model_as_fast "^FAIL.*func ff .* optimistic" --model func ff $(HANDOFF)/gfe_func_ss.lib; \
	run driven_clock_port "^FAIL.*func ss .* optimistic" --model func ss $(HANDOFF)/gfe_func_ss.lib --model-clock-driver BUFx4_ASAP7_75t_R

# TARGETS
.PHONY: handoff views check_views check_views_bad
handoff: $(HANDOFF_LAYOUT) $(HANDOFF_MODELS) $(HANDOFF_SDCS) $(HANDOFF_REPORTS)

views: views/gfe.lef $(HANDOFF_VIEWS:%=views/gfe_%.lib)
