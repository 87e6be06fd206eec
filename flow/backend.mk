# LIBRARIES
# Hold is repaired and timed at the fast corner too.
FAST_CELL_LIBS = $(BUILD)/lib/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib \
                 $(BUILD)/lib/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib \
                 $(BUILD)/lib/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib \
                 $(BUILD)/lib/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib \
                 $(BUILD)/lib/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib \
                 $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib \
                 $(subst _SS_nldm_,_FF_nldm_,$(FAST_VT_SS_LIBS))
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

export FAST_LIBS = $(FAST_CELL_LIBS) $(MACRO_LIBS)
export CLOCK_OFFSETS = flow/clock_offsets.csv
# A sign-off run's parasitics folder, for an ECO on its extraction; empty takes the router's own.
export ECO_PARASITICS ?=

BACKEND_COMMON = $(FLOW_COMMON) $(CONSTRAINTS) flow/backend.tcl flow/remap.tcl
BACKEND_SETTINGS = $(FLOW_SETTINGS) $(FAST_LIBS)

# CONTENT STAMPS
$(STAMPS)/cts: FORCE $(BUILD)/3_3_placed.odb
	$(call stamp,$(BUILD)/3_3_placed.odb $(BACKEND_COMMON) flow/cts.tcl flow/scan_restitch.tcl $(call grade_files,cts),$(BACKEND_SETTINGS))
$(STAMPS)/offsets: FORCE $(BUILD)/4_1_cts.odb
	$(call stamp,$(BUILD)/4_1_cts.odb $(BACKEND_COMMON) flow/clock_offsets.tcl $(CLOCK_OFFSETS) $(call grade_files,cts offsets),$(BACKEND_SETTINGS))
$(STAMPS)/repair: FORCE $(BUILD)/4_2_offsets.odb
	$(call stamp,$(BUILD)/4_2_offsets.odb $(BACKEND_COMMON) flow/repair.tcl $(call grade_files,repair),$(BACKEND_SETTINGS))
$(STAMPS)/route: FORCE $(BUILD)/4_3_repair.odb
	$(call stamp,$(BUILD)/4_3_repair.odb $(BACKEND_COMMON) flow/route.tcl $(call grade_files,repair),$(BACKEND_SETTINGS))
$(STAMPS)/eco: FORCE $(BUILD)/5_2_route.odb
	$(call stamp,$(BUILD)/5_2_route.odb $(BACKEND_COMMON) flow/eco.tcl $(call grade_files,repair eco) $(wildcard $(ECO_PARASITICS)/*.spef),$(BACKEND_SETTINGS))
$(STAMPS)/finish: FORCE $(BUILD)/5_3_eco.odb
	$(call stamp,$(BUILD)/5_3_eco.odb $(BACKEND_COMMON) flow/finish.tcl $(call grade_files,finish),$(BACKEND_SETTINGS))

# CLOCK TREE AND REPAIR
$(BUILD)/4_1_cts.odb: $(STAMPS)/cts | $(SS_LIBS) $(FAST_CELL_LIBS)
	$(call pnr_run,flow/cts.tcl,$(BUILD)/4_1_cts.log)

$(BUILD)/4_2_offsets.odb: $(STAMPS)/offsets | $(SS_LIBS) $(FAST_CELL_LIBS)
	$(call pnr_run,flow/clock_offsets.tcl,$(BUILD)/4_2_offsets.log)

$(BUILD)/4_3_repair.odb: $(STAMPS)/repair | $(SS_LIBS) $(FAST_CELL_LIBS)
	$(call pnr_run,flow/repair.tcl,$(BUILD)/4_3_repair.log)

# ROUTING AND ECO
$(BUILD)/5_2_route.odb: $(STAMPS)/route | $(SS_LIBS) $(FAST_CELL_LIBS)
	$(call pnr_run,flow/route.tcl,$(BUILD)/5_2_route.log)

$(BUILD)/5_3_eco.odb: $(STAMPS)/eco | $(SS_LIBS) $(FAST_CELL_LIBS)
	$(call pnr_run,flow/eco.tcl,$(BUILD)/5_3_eco.log)

# FINISHING
$(BUILD)/6_final.odb: $(STAMPS)/finish | $(SS_LIBS) $(FAST_CELL_LIBS)
	$(call pnr_run,flow/finish.tcl,$(BUILD)/6_final.log)

$(BUILD)/6_final.def: $(BUILD)/6_final.odb ;

# The DEF $(1) merged with the cells' GDS into $(2), logging to $(3). The kit has no layout for its SRAMs
# and register files, so they stay empty cells in the GDS.
gds_merge = python3 flow/gds.py --def $(1) --tech $(PLATFORM)/KLayout/asap7.lyt --lef $(LEFS) \
  --gds $(CELL_GDS) --allow-empty 'fake.*' --out $(2) > $(3) 2>&1 || { tail -5 $(3); exit 1; }

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/gds.py
	$(call gds_merge,$(BUILD)/6_final.def,$@,$(BUILD)/6_final_gds.log)
	@tail -1 $(BUILD)/6_final_gds.log

final_picture: $(BUILD)/6_final.odb
	$(call picture_run,$(BUILD)/6_final.def,runs/gfe_final.png,1200,$(BUILD)/final_picture.log)

# OWN CHECKS
# On the router's own extraction, which has one RC set for both corners; sign-off's extraction is judged
# by the full sign-off target.
# Clock-tree check of netlist $(1) with slow and fast parasitics $(2) and $(3), writing its table to $(4).
clock_tree_check = python3 scripts/check_clock_tree.py --timer $(TIMER) --netlist $(1) --sdc $(SDC) --offsets $(CLOCK_OFFSETS) \
  --slow-libs $(LIBS) --slow-spef $(2) --fast-libs $(FAST_LIBS) --fast-spef $(3) --write-table $(4)

check_clock_tree: $(BUILD)/6_final.odb
	$(call clock_tree_check,$(BUILD)/6_final.v,$(BUILD)/6_final.spef,$(BUILD)/6_final.spef,$(REPORTS)/6_final_clock_tree.csv)

# A speed grade may hold the hold buffers to a lower share than the check's own 10%.
CELL_SHARE_FLAGS ?=
check_cell_share: $(BUILD)/6_final.odb
	python3 scripts/check_cell_share.py --def $(BUILD)/6_final.def --lef $(LEFS) $(CELL_SHARE_FLAGS)

# After a metal-only ECO, SPARES_FLAGS names its log (--eco-log), whose used spares are then no longer
# held to their ties.
SPARES_FLAGS ?=
# The spare check of DEF $(1). The logs of the stages that repair setup name the cells that carry each logic
# cell that repair removed, and the level's settings give the mixes whose kinds are reported one by one.
REMAP_LOGS = $(BUILD)/4_3_repair.log $(BUILD)/5_2_route.log $(BUILD)/5_3_eco.log
spares_check = mix=$$(tclsh scripts/setting.tcl spare_mix) && fast_mix=$$(tclsh scripts/setting.tcl spare_fast_mix) && \
  python3 scripts/check_spares.py --def $(1) --lef $(LEFS) --spare-prefix '$(SPARE_PREFIX)' \
  --tight-cells $(BUILD)/3_1_tight_cells.csv --remap-logs $(REMAP_LOGS) --mix $$mix --fast-mix $$fast_mix $(SPARES_FLAGS)

check_spares: $(BUILD)/6_final.odb
	$(call spares_check,$(BUILD)/6_final.def)

# Each bad input listed in tests/cases/backend_checks.tsv must be rejected by its check with the
# failure that the list names.
CASE_LEFS = $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
# A spares case named for a use of spares is judged in the ECO form, against the case log.
SPARES_CASE = scripts/check_spares.py --lef $(CASE_LEFS) --spare-prefix $(SPARE_PREFIX) \
  --tight-cells tests/cases/spares_tight_cells.csv --remap-logs tests/cases/spares_remap.log \
  --mix inv INVx1_ASAP7_75t_L 1 nand2 NAND2xp5_ASAP7_75t_L 1 --fast-mix nand2 NAND2x2_ASAP7_75t_SL 1

test_backend_checks:
	@mkdir -p $(REPORTS)
	@while IFS='	' read -r input expected; do \
	  case $$input in \
	    clock_tree_*) command="scripts/check_clock_tree.py --table tests/cases/$$input --offsets tests/cases/clock_tree_offsets.csv";; \
	    cell_share_*) command="scripts/check_cell_share.py --def tests/cases/$$input --lef $(CASE_LEFS)";; \
	    spares_*_use.def) command="$(SPARES_CASE) --def tests/cases/$$input --eco-log tests/cases/spares_eco.log";; \
	    spares_*) command="$(SPARES_CASE) --def tests/cases/$$input";; \
	  esac; \
	  log=$(REPORTS)/case_$${input%.*}.log; \
	  if python3 $$command > $$log 2>&1; then echo "$$input: a bad case passed"; exit 1; fi; \
	  grep -q "$$expected" $$log || { echo "$$input: no failure '$$expected'"; tail -5 $$log; exit 1; }; \
	  echo "$$input: $$(grep -m1 "$$expected" $$log)"; \
	done < tests/cases/backend_checks.tsv
	@python3 $(SPARES_CASE) --def tests/cases/spares_good.def > $(REPORTS)/case_spares_good.log 2>&1 \
	  || { echo "spares_good.def: the good case failed"; tail -5 $(REPORTS)/case_spares_good.log; exit 1; }
	@echo "spares_good.def: $$(tail -1 $(REPORTS)/case_spares_good.log)"

.PHONY: cts offsets repair route eco finish gds final_picture check_clock_tree check_cell_share check_spares test_backend_checks
cts: $(BUILD)/4_1_cts.odb
offsets: $(BUILD)/4_2_offsets.odb
repair: $(BUILD)/4_3_repair.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
finish: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# HOLD REPAIR BY CLASS
# The failing hold endpoints before repair and the hold buffers after it, by the classes of the offset plan.
HOLD_CLASSES = $(REPORTS)/hold_endpoints.csv $(REPORTS)/hold_buffers_repair.csv $(REPORTS)/hold_buffers_final.csv
$(REPORTS)/hold_endpoints.csv: $(BUILD)/4_2_offsets.odb scripts/hold_classes.tcl
	HOLD_ENDPOINTS_STAGE=4_2_offsets HOLD_OUT=$@ $(call pnr_run,scripts/hold_classes.tcl,$(REPORTS)/hold_endpoints.log)
$(REPORTS)/hold_buffers_repair.csv: $(BUILD)/4_3_repair.odb scripts/hold_classes.tcl
	HOLD_BUFFERS_STAGE=4_3_repair HOLD_OUT=$@ $(call pnr_run,scripts/hold_classes.tcl,$(REPORTS)/hold_buffers_repair.log)
$(REPORTS)/hold_buffers_final.csv: $(BUILD)/6_final.odb scripts/hold_classes.tcl
	HOLD_BUFFERS_STAGE=6_final HOLD_SPEF=$(BUILD)/6_final.spef HOLD_EARLIER=$(BUILD)/4_3_repair.v HOLD_OUT=$@ \
	  $(call pnr_run,scripts/hold_classes.tcl,$(REPORTS)/hold_buffers_final.log)

hold_classes: $(HOLD_CLASSES)
	python3 scripts/hold_table.py $(HOLD_CLASSES)
.PHONY: hold_classes

# SETUP BY PATH CLASS
# Failing setup endpoints by class at placement (ideal clocks) and behind the tree, before repair: the
# trial of a speed grade and the judge of each lever.
SETUP_CLASSES = $(REPORTS)/setup_classes_placed.csv $(REPORTS)/setup_classes_cts.csv
setup_classes_run = $(call pnr_run,scripts/setup_classes.tcl,$(1)) || { tail -5 $(1); exit 1; }
$(REPORTS)/setup_classes_placed.csv: $(BUILD)/3_3_placed.odb scripts/setup_classes.tcl flow/path_class.tcl | $(SS_LIBS) $(FAST_CELL_LIBS)
	SETUP_STAGE=3_3_placed SETUP_OUT=$@ $(call setup_classes_run,$(REPORTS)/setup_classes_placed.log)
$(REPORTS)/setup_classes_cts.csv: $(BUILD)/4_1_cts.odb scripts/setup_classes.tcl flow/path_class.tcl | $(SS_LIBS) $(FAST_CELL_LIBS)
	SETUP_STAGE=4_1_cts SETUP_TREE=1 SETUP_OUT=$@ $(call setup_classes_run,$(REPORTS)/setup_classes_cts.log)

# Every endpoint under 100 ps on the router's extraction of the final layout, for the cost of a spare gate
# by class.
$(REPORTS)/setup_classes_final.csv: $(BUILD)/6_final.odb scripts/setup_classes.tcl flow/path_class.tcl | $(SS_LIBS) $(FAST_CELL_LIBS)
	SETUP_STAGE=6_final SETUP_TREE=1 SETUP_SPEF=$(BUILD)/6_final.spef SETUP_SLACK_MAX=100 SETUP_OUT=$@ \
	  $(call setup_classes_run,$(REPORTS)/setup_classes_final.log)

# What one spare gate adds to a path at SS, by distance (the specification's table).
SPARE_COST_LIBS = $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
spare_cost:
	python3 scripts/spare_cost.py --wire-rc $(PLATFORM)/setRC.tcl --distance 0 5 10 15 20 30 \
	  --driver $(word 1,$(SPARE_COST_LIBS)) NAND2x1_ASAP7_75t_L A \
	  --gate "NAND2x1 LVT" $(word 1,$(SPARE_COST_LIBS)) NAND2x1_ASAP7_75t_L A \
	  --gate "NAND2x2 SLVT" $(word 2,$(SPARE_COST_LIBS)) NAND2x2_ASAP7_75t_SL A \
	  --gate "OR2x2 LVT" $(word 1,$(SPARE_COST_LIBS)) OR2x2_ASAP7_75t_L A

setup_classes: $(SETUP_CLASSES)
	@for file in $(SETUP_CLASSES); do echo "$$file"; column -s, -t $$file | cut -c1-200; done
setup_classes_final: $(REPORTS)/setup_classes_final.csv
	@column -s, -t $< | cut -c1-200
.PHONY: setup_classes setup_classes_final spare_cost

# MACRO WINDOWS
# Latency and the worst slack into and out of each macro clock pin: hold at FF before repair, and setup
# at SS on the final layout.
MACRO_WINDOWS = $(REPORTS)/macro_windows_offsets.csv $(REPORTS)/macro_windows_final.csv
# Behind the tree and before any offset, each pin's own window, from which a new layout's offsets are sized.
$(REPORTS)/macro_windows_cts.csv: $(BUILD)/4_1_cts.odb scripts/macro_windows.tcl
	WINDOW_STAGE=4_1_cts WINDOW_OUT=$@ $(call pnr_run,scripts/macro_windows.tcl,$(REPORTS)/macro_windows_cts.log)
$(REPORTS)/macro_windows_offsets.csv: $(BUILD)/4_2_offsets.odb scripts/macro_windows.tcl
	WINDOW_STAGE=4_2_offsets WINDOW_OUT=$@ $(call pnr_run,scripts/macro_windows.tcl,$(REPORTS)/macro_windows_offsets.log)
$(REPORTS)/macro_windows_final.csv: $(BUILD)/6_final.odb scripts/macro_windows.tcl
	WINDOW_STAGE=6_final WINDOW_SPEF=$(BUILD)/6_final.spef WINDOW_OUT=$@ \
	  $(call pnr_run,scripts/macro_windows.tcl,$(REPORTS)/macro_windows_final.log)

macro_windows_cts: $(REPORTS)/macro_windows_cts.csv
	@column -s, -t $< | cut -c1-200

macro_windows: $(MACRO_WINDOWS)
	@for file in $(MACRO_WINDOWS); do echo "$$file"; column -s, -t $$file | cut -c1-200; done
.PHONY: macro_windows macro_windows_cts
