TOP       = gfe
# The placer and the router repeat a layout exactly only at the same thread count.
override THREADS = 8
BUILD     = build/$(TOP)
STAMPS    = $(BUILD)/stamps
REPORTS   = $(BUILD)/reports
PLATFORM  = $(FLOW_HOME)/platforms/asap7
LIB_DIR   = $(PLATFORM)/lib/NLDM

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC ?= constraints/gfe_func.sdc
CONSTRAINTS = $(sort $(SDC) $(wildcard constraints/*.sdc))

include tools/tools.mk

.DEFAULT_GOAL := all

# LIBRARIES
# Slow corner, LVT only. DFFHQx4 has no scan twin, and the scan flops are swapped in after the floorplan.
# The RVT buffers are read only for the port driver that the constraints name.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R
SS_LIBS = $(BUILD)/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib \
          $(BUILD)/lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib \
          $(BUILD)/lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib \
          $(BUILD)/lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib \
          $(BUILD)/lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib \
          $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
TT_LIBS = $(BUILD)/lib/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib \
          $(BUILD)/lib/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib \
          $(BUILD)/lib/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib \
          $(BUILD)/lib/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib \
          $(BUILD)/lib/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib \
          $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
# A speed grade may name a faster flavour (FAST_VT = SL) that repair swaps in on late paths, at both
# corners. Synthesis maps to the flavours above alone, and the 1.125 GHz grade names none.
FAST_VT ?=
FAST_VT_SS_LIBS = $(if $(FAST_VT),$(foreach kind,AO_$(FAST_VT)VT_SS_nldm_211120 INVBUF_$(FAST_VT)VT_SS_nldm_220122 \
  OA_$(FAST_VT)VT_SS_nldm_211120 SIMPLE_$(FAST_VT)VT_SS_nldm_211120,$(BUILD)/lib/asap7sc7p5t_$(kind).lib))
fast_vt_lef = $(if $(1),$(PLATFORM)/lef/asap7sc7p5t_28_$(1)_1x_220121a.lef)
FAST_VT_LEF = $(call fast_vt_lef,$(FAST_VT))
MACROS     = fakeram_256x64 fakeregfile_32x46 fakeram7_64x28
MACRO_LIBS = $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
MACRO_LEFS = $(foreach m,$(MACROS),$(PLATFORM)/lef/$(m).lef)

$(BUILD)/lib/%.lib: $(LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# Layout scripts read their inputs from the environment. The slow libraries go out as SLOW_LIBS, not
# LIBS: a LIBS in the environment is linked by every generated makefile below (the bench's and the
# sign-off's simulator builds among them).
SYNTH_LIBS = $(SS_LIBS) $(MACRO_LIBS)
LIBS = $(SS_LIBS) $(FAST_VT_SS_LIBS) $(MACRO_LIBS)
# A speed grade's period of clk_core in ps, which the constraints read (empty: the 1.125 GHz grade's), and
# its overlay of the layout settings.
CLK_CORE_PERIOD ?=
FLOW_GRADE ?=
export FLOW_HOME PLATFORM TOP THREADS BUILD REPORTS DONT_USE_CELLS FLOW_GRADE
ifneq ($(CLK_CORE_PERIOD),)
export CLK_CORE_PERIOD
endif
export SLOW_LIBS = $(LIBS)
export TYPICAL_LIBS = $(TT_LIBS) $(MACRO_LIBS)
export LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FAST_VT_LEF) $(MACRO_LEFS)
export SDC_FILE = $(SDC)
export NETLIST = $(BUILD)/synth/$(TOP).v
# The layout settings name the spare cells by a prefix, and the scripts outside the layout take it from here,
# as the level's settings and overlay give it.
SPARE_PREFIX := $(shell FLOW_GRADE='$(FLOW_GRADE)' tclsh scripts/setting.tcl spare_prefix)
ifeq ($(SPARE_PREFIX),)
$(error the layout settings give no spare prefix (tclsh scripts/setting.tcl spare_prefix))
endif

# CONTENT STAMPS
# A stamp holds the md5 sums of a stage's inputs and its settings, and is rewritten only when they change,
# so a stage reruns on new content and never on a touched file.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; md5sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(@F)"; fi
endef

# The shared files that overlays source go into every stamp with the settings.
FLOW_COMMON = flow/settings.tcl tools/tools.mk flow/second_base_grid.tcl flow/spare_clusters.tcl
# The files of an overlay that stages $(1) read with flow_grade; a stage may have none.
grade_files = $(if $(FLOW_GRADE),$(wildcard $(1:%=$(FLOW_GRADE)/%.tcl)))
FLOW_SETTINGS = $(PNR_VERSION) $(THREADS) $(DONT_USE_CELLS) $(LIBS) $(LEFS) $(CLK_CORE_PERIOD)

$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk $(SS_LIBS:$(BUILD)/lib/%.lib=$(LIB_DIR)/%.lib.gz) $(MACRO_LIBS),$(SYNTH_VERSION) $(THREADS) $(DONT_USE_CELLS) $(CLK_CORE_PERIOD))
$(STAMPS)/floorplan: FORCE $(NETLIST)
	$(call stamp,$(NETLIST) $(CONSTRAINTS) $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl $(call grade_files,floorplan),$(FLOW_SETTINGS))
$(STAMPS)/global_place: FORCE $(BUILD)/2_floorplan.odb
	$(call stamp,$(BUILD)/2_floorplan.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/global_place.tcl flow/spares.tcl flow/spare_plan.tcl flow/path_class.tcl $(call grade_files,global_place),$(FLOW_SETTINGS))
$(STAMPS)/scan_stitch: FORCE $(BUILD)/3_1_global.odb
	$(call stamp,$(BUILD)/3_1_global.odb $(FLOW_COMMON) flow/scan_stitch.tcl,$(FLOW_SETTINGS))
$(STAMPS)/detail_place: FORCE $(BUILD)/3_2_stitched.odb
	$(call stamp,$(BUILD)/3_2_stitched.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/detail_place.tcl flow/spares.tcl $(call grade_files,global_place),$(FLOW_SETTINGS))
$(STAMPS)/ir: FORCE $(BUILD)/2_floorplan.odb
	$(call stamp,$(BUILD)/2_floorplan.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/ir_floorplan.tcl $(call grade_files,floorplan),$(FLOW_SETTINGS))

# SYNTHESIS
$(NETLIST): $(STAMPS)/synth | $(SS_LIBS)
	@mkdir -p $(BUILD)/synth
	SYNTH_TOP=$(TOP) SYNTH_RTL='$(RTL)' SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_SDC=$(SDC) SYNTH_OUT=$(BUILD)/synth \
	  $(call synth_run,$(BUILD)/synth)
	@grep -h "FLOW-040" $(BUILD)/synth/synth.log || true

# LAYOUT
# Each stage is a fresh session that writes a database for the next one and a DEF for checks and pictures.
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan | $(SS_LIBS) $(FAST_VT_SS_LIBS)
	@mkdir -p $(REPORTS)
	$(call pnr_run,flow/floorplan.tcl,$(BUILD)/2_floorplan.log)

$(BUILD)/3_1_global.odb: $(STAMPS)/global_place | $(SS_LIBS) $(FAST_VT_SS_LIBS)
	$(call pnr_run,flow/global_place.tcl,$(BUILD)/3_1_global.log)

$(BUILD)/3_2_stitched.odb: $(STAMPS)/scan_stitch | $(SS_LIBS) $(FAST_VT_SS_LIBS)
	$(call pnr_run,flow/scan_stitch.tcl,$(BUILD)/3_2_stitched.log)

$(BUILD)/3_3_placed.odb: $(STAMPS)/detail_place | $(SS_LIBS) $(FAST_VT_SS_LIBS)
	$(call pnr_run,flow/detail_place.tcl,$(BUILD)/3_3_placed.log)

$(REPORTS)/ir_floorplan.rpt: $(STAMPS)/ir | $(SS_LIBS) $(TT_LIBS)
	$(call pnr_run,flow/ir_floorplan.tcl,$(BUILD)/ir_floorplan.log)

# TARGETS
.PHONY: all synth floorplan global_place place ir check check_layout picture test_checks equiv early signoff_quick ci clean FORCE
.PHONY: cases model_test bench
.DELETE_ON_ERROR:

all: place ir check picture

synth: $(NETLIST)
floorplan: $(BUILD)/2_floorplan.odb
global_place: $(BUILD)/3_1_global.odb
place: $(BUILD)/3_3_placed.odb
ir: $(REPORTS)/ir_floorplan.rpt

# The floorplan and scan targets, held against the placed design, and with check_layout against any layout
# of the design (LAYOUT_DEF, the final one by default; CHECK_ECO_LOG names a metal-only ECO's log, whose
# used spares are design cells). The check of DEF $(1) logs to $(2).
define floorplan_check
	CHECK_DEF=$(1) CHECK_ECO_LOG=$(CHECK_ECO_LOG) $(call pnr_run,scripts/check_floorplan.tcl,$(2)) \
	  || { grep -h "^FAIL\|checks:\|rror" $(2); exit 1; }
	@grep -h "^chain\|^utilization\|^spare\|^scan_en\|checks:" $(2)
endef

check: $(BUILD)/3_3_placed.odb
	$(call floorplan_check,$(BUILD)/3_3_placed.def,$(REPORTS)/check_floorplan.log)

LAYOUT_DEF ?= $(BUILD)/6_final.def
CHECK_ECO_LOG ?=
check_layout: $(LAYOUT_DEF)
	$(call floorplan_check,$(LAYOUT_DEF),$(REPORTS)/check_$(notdir $(basename $(LAYOUT_DEF))).log)

# The router draws no pictures, so openroad renders a DEF: $(1) into $(2), $(3) pixels wide, logging to $(4).
picture_run = PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_WIDTH=$(3) QT_QPA_PLATFORM=offscreen \
  openroad -exit -no_init scripts/layout_picture.tcl > $(4) 2>&1

picture: $(BUILD)/3_3_placed.odb
	@mkdir -p runs
	@rm -f runs/gfe_placed.png
	$(call picture_run,$(BUILD)/3_3_placed.def,runs/gfe_placed.png,1600,$(BUILD)/picture.log)
	@test -s runs/gfe_placed.png || { tail -5 $(BUILD)/picture.log; exit 1; }

# Each bad case in tests/cases/ changes the design, a setting or the constraints, and must be rejected
# with the failure that it expects. Cases named check_* go to the floorplan and scan check on the placed
# design, and flow_* cases to the flow's own checks on the floorplan.
test_checks: $(BUILD)/3_3_placed.odb
	@for bad in tests/cases/check_*.tcl tests/cases/flow_*.tcl; do \
	  name=$$(basename $$bad .tcl); log=$(REPORTS)/case_$$name.log; \
	  expected=$$(sed -n 's/^set expected {\(.*\)}$$/\1/p' $$bad); \
	  case $$name in check_*) script=scripts/check_floorplan.tcl;; *) script=scripts/flow_case.tcl;; esac; \
	  if CHECK_DEF=$(BUILD)/3_3_placed.def CHECK_CASE=$$bad FLOW_CASE=$$bad $(call pnr_run,$$script,$$log); then \
	    echo "$$name: a bad case passed"; exit 1; \
	  fi; \
	  grep -q "$$expected" $$log || { echo "$$name: no failure '$$expected'"; tail -5 $$log; exit 1; }; \
	  echo "$$name: $$(grep -m1 "$$expected" $$log)"; \
	done

# MODEL AND BENCH
# The case files are generated by the model; --check fails when a committed case differs from it.
cases:
	python3 model/gen_cases.py --check

model_test:
	python3 -m unittest discover -s model

# Every run of the bench in Verilator and in the simulator.
bench:
	BENCH_SIM='$(BENCH_SIM)' tests/run_bench.sh build/bench

# EQUIVALENCE AND SIGN-OFF
equiv: $(BUILD)/3_3_placed.odb
	$(call equiv_run,$(BUILD)/3_3_placed.v,$(BUILD)/synth/stages,$(BUILD)/equiv)

early: $(BUILD)/3_3_placed.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/3_3_placed.def --out build/signoff/early

signoff_quick:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff/quick

# FULL SIGN-OFF
# From a clean checkout: synthesis and every layout stage of the delivered level to the merged GDS, the
# hand-off views, the sign-off command, and then the project's own checks of the targets that the command
# does not measure. Every step runs even when an earlier one fails (unless its layout is missing), and the
# last lines give one verdict a step. The steps of the earlier levels (layout views command clock_tree
# cell_share scan reset, and those of eco1, g25 and eco2) can still be named in SIGNOFF_STEPS.
SIGNOFF_OUT   = build/signoff/$(TOP)
SIGNOFF_STEPS ?= $(SQ_SIGNOFF_STEPS)
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff_layout signoff_views signoff_command signoff_clock_tree signoff_cell_share signoff_scan signoff_reset

signoff:
	@mkdir -p $(REPORTS)
	@rm -f $(REPORTS)/signoff_steps.txt
	@for step in $(SIGNOFF_STEPS); do \
	  log=$(REPORTS)/signoff_$$step.log; echo "signoff: $$step, log in $$log"; \
	  case $$step in layout) needs=;; eco1_layout) needs=$(BUILD)/6_final.gds;; eco1_*) needs=$(ECO1)/7_eco.gds;; \
	    g25_layout) needs=;; g25_*) needs=$(G25)/6_final.gds;; eco2_layout) needs=$(G25)/6_final.gds;; eco2_*) needs=$(ECO2)/7_eco.gds;; \
	    sq_layout) needs=;; sq_*) needs=$(SQ)/6_final.gds;; *) needs=$(BUILD)/6_final.gds;; esac; \
	  if [ -n "$$needs" ] && [ ! -s $$needs ]; then \
	    echo "FAIL  $$step  not run, the layout $$needs is missing" >> $(REPORTS)/signoff_steps.txt; continue; \
	  fi; \
	  if $(MAKE) --no-print-directory signoff_$$step > $$log 2>&1; then verdict=PASS; else verdict=FAIL; tail -20 $$log; fi; \
	  echo "$$verdict  $$step  $$(grep -v 'Nothing to be done\|: PASS$$\|: [0-9]* s$$' $$log | tail -1)" >> $(REPORTS)/signoff_steps.txt; \
	done
	@echo; cat $(REPORTS)/signoff_steps.txt
	@! grep -q '^FAIL' $(REPORTS)/signoff_steps.txt

signoff_layout: $(BUILD)/6_final.gds

signoff_views: handoff check_views check_views_bad
	@echo "views: $$(($$(wc -l < $(HANDOFF)/check/comparison.csv) - 1)) figures of the models within 2 ps of the flat netlist, and both bad inputs failed"

# Sign-off of configuration $(1) into folder $(2), its output kept in $(3). The command's exit status is 0
# for an open or partial run too, so its last line is read.
define signoff_command_run
	signoff run $(1) -j $(THREADS) --out $(2) $(SIGNOFF_FLAGS) > $(3) 2>&1 || { tail -40 $(3); exit 1; }
	@grep -v "^PASS\|^N/A\|^ *note:" $(3) | tail -20
	@tail -1 $(3) | grep "^SIGNOFF PASS"
endef

signoff_command:
	$(call signoff_command_run,signoff/$(TOP).toml,$(SIGNOFF_OUT),$(REPORTS)/signoff_command.out)

# The clock trees are judged on the netlist and parasitics that sign-off extracted, at both corners.
signoff_clock_tree:
	$(call clock_tree_check,$(SIGNOFF_OUT)/layout/final.v,$(SIGNOFF_OUT)/parasitics/SS.spef,$(SIGNOFF_OUT)/parasitics/FF.spef,$(REPORTS)/signoff_clock_tree.csv)

signoff_cell_share: check_cell_share

signoff_scan:
	$(MAKE) --no-print-directory scan-check SCAN_DEF=$(BUILD)/6_final.def SCAN_STITCH_LOG=$(BUILD)/3_2_stitched.log

signoff_reset: xcheck

# CI
# The generated cases and model tests, the bench in both simulators, sign-off's quick groups with
# coverage, the flow to the placed design with its fatal checks, the floorplan and scan check with its
# bad cases, the equivalence of the placed netlist, sign-off's early checks on it, the reset, scan and
# back-end checks with their bad inputs, and for the delivered level its model, cases and bench, its quick
# groups, its flow to the placed design with the floorplan check and the early checks.
ci: cases model_test bench signoff_quick global_place place check test_checks equiv early xcheck xcheck-bad scan-check scan-check-bad scan-check-bad-spare scan-check-bad-eco-spare test_backend_checks sq_ci

clean:
	rm -rf $(BUILD)

FORCE:

# LATER STAGES AND OWN CHECKS
include flow/backend.mk
include flow/handoff.mk
include tests/checks.mk
include eco/eco1.mk
include grades/gfe_1g25.mk
include eco/eco2.mk
include derivatives/gfe_sq.mk
