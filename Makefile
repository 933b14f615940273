# ------------------------------------------------------------------
# Makefile  Synthesis, layout flow, checks and CI of fordyce_dpd
# ------------------------------------------------------------------

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include flow/settings.mk
include flow/route.mk
include flow/recover.mk

# ------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------

DESIGN       = fordyce_dpd
FLOW_DIR     = build/flow
STAMP_DIR    = $(FLOW_DIR)/stamps
FLOW_SCRIPTS = flow
FLOW_SDC     = constraints/flow.sdc
NETLIST      = $(SYNTH_NETLIST)
SIGNOFF      = signoff/$(DESIGN).toml
RTL_SOURCES  = $(sort $(wildcard rtl/*.sv))
MODES        = func_a func_b shift
STAMP        = python3 scripts/stamp.py

# The stage whose database is the routed layout
ROUTED       = $(if $(filter 1,$(VT_RECOVER)),11_vt_recover,10_detail_route)

LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      = $(PLATFORM_DIR)/lef
FLAVORS      = LVT RVT SLVT
LEF_FILES    = $(LEF_DIR)/asap7_tech_1x_201209.lef \
               $(foreach flavor,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
               $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
cell_libs    = $(foreach flavor,$(FLAVORS), \
                 $(LIB_DIR)/asap7sc7p5t_AO_$(flavor)_$(1)_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavor)_$(1)_nldm_220122.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_OA_$(flavor)_$(1)_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavor)_$(1)_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_$(1)_nldm_220123.lib)
MACRO_LIBS   = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
LIB_SLOW     = $(strip $(call cell_libs,SS) $(MACRO_LIBS))
LIB_FAST     = $(strip $(call cell_libs,FF) $(MACRO_LIBS))

export FLOW_HOME PLATFORM_DIR DESIGN FLOW_DIR FLOW_SCRIPTS FLOW_SDC NETLIST THREADS RF_PERIOD
export LEF_FILES LIB_SLOW LIB_FAST SITE TAP_CELL TAP_DISTANCE DONT_USE_CELLS
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER PIN_LAYER_HOR PIN_LAYER_VER PIN_FILE PLACE_DENSITY
export CTS_BUFFERS CTS_ROOT_BUFFER CTS_WIRE_LAYER CTS_ARGS CTS_MACRO_REACH CTS_MACRO_TRIES CTS_MACRO_SLOPE CTS_MACRO_GATES CLOCK_ROOT_PIN
export SCAN_ORDER SCAN_ORDER_GATE_COST
export ROUTED SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT RECOVER_MARGIN CLOCK_MIN_LAYER ROUTE_ADJUST ROUTE_ADJUST_M2 ROUTE_ITERATIONS REGFILE_PIN_COLUMN FILL_CELLS
export VT_BATCH VT_PASSES VT_TOLERANCE VT_SETUP_MARGIN VT_REGISTERS

# ------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, whatever their dates.
COMMON_INPUTS = flow/load.tcl flow/stage.tcl flow/settings.mk
STAGE_TEXT    = $(LEF_FILES) $(LIB_SLOW) $(LIB_FAST) RF_PERIOD=$(RF_PERIOD)

FLOORPLAN_INPUTS = $(NETLIST) $(FLOW_SDC) $(RTL_SOURCES) flow/floorplan.py flow/flowlib.py flow/scan.py \
                   flow/1_floorplan.tcl $(PIN_FILE) $(COMMON_INPUTS)

define stage_rule
$(STAMP_DIR)/$(1).sum: $(STAMP_DIR)/$(2).sum $(3) FORCE
	@$(STAMP) $$@ --text "$(STAGE_TEXT)" $(if $(4),--text "$(4)") $(STAMP_DIR)/$(2).sum $(FLOW_SDC) flow/$(1).tcl \
	  $(3) $(COMMON_INPUTS)

$(FLOW_DIR)/$(1).odb: $(STAMP_DIR)/$(1).sum | $(FLOW_DIR)/$(2).odb
endef

# Runs one stage, logs its wall time and peak memory, and fails on any
# constraint that matches nothing.
define run_stage
	@echo "stage $(1)"
	@/usr/bin/time -f "$(1) %e s %M kB" -a -o $(FLOW_DIR)/times.log \
	  $(LAYOUT_CMD) $(FLOW_SCRIPTS)/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ]; then \
	  grep -E 'ERROR|Error' $(FLOW_DIR)/$(1).log | head -n 20; \
	  echo "stage $(1) failed, see $(FLOW_DIR)/$(1).log"; exit 1; \
	fi
	@if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(FLOW_DIR)/$(1).log; then \
	  echo "stage $(1): a constraint matches nothing"; exit 1; \
	fi
endef

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

.PHONY: FORCE vt-recover-fails routed-def rf-period floorplan place picture place-global cts cts-repair global-route timing-place timing-cts timing-global timing-route gds views latency-report views-check views-check-fails views-check-timing-fails clock-report check-clock-fails check-cells check-cells-fails check-spares check-spares-fails pin-table pin-table-fails early check-floorplan check-floorplan-fails \
        equiv-flow ci-flow ci route signoff clean-flow

$(FLOW_DIR) $(STAMP_DIR):
	mkdir -p $@

$(STAMP_DIR)/1_floorplan.sum: $(FLOORPLAN_INPUTS) FORCE | $(STAMP_DIR)
	@$(STAMP) $@ --text "$(STAGE_TEXT)" $(FLOORPLAN_INPUTS)

$(FLOW_DIR)/1_floorplan.odb: $(STAMP_DIR)/1_floorplan.sum
	python3 flow/floorplan.py --netlist $(NETLIST) --settings flow/settings.mk --rtl rtl \
	  $(addprefix --lef ,$(LEF_FILES)) --tcl $(FLOW_DIR)/floorplan.tcl --json $(FLOW_DIR)/floorplan.json
	python3 flow/scan.py exclude --rtl rtl --tcl $(FLOW_DIR)/scan_exclude.tcl
	$(call run_stage,1_floorplan)

$(eval $(call stage_rule,2_power,1_floorplan,))
$(FLOW_DIR)/2_power.odb:
	$(call run_stage,2_power)

$(eval $(call stage_rule,3_scan_swap,2_power,))
$(FLOW_DIR)/3_scan_swap.odb:
	$(call run_stage,3_scan_swap)

# Spare clusters stand on a grid over the regions from the start, fixed, so that
# placement, the tree and the chains take them in like any other cell.
SPARE_LEFS = $(addprefix --lef ,$(LEF_FILES))
$(eval $(call stage_rule,3_spare_cells,3_scan_swap,flow/spares.py flow/flowlib.py))
$(FLOW_DIR)/3_spare_cells.odb:
	python3 flow/spares.py --def $(FLOW_DIR)/3_scan_swap.def --floorplan $(FLOW_DIR)/floorplan.json \
	  --settings flow/settings.mk $(SPARE_LEFS) --tcl $(FLOW_DIR)/spare_cells.tcl --json $(FLOW_DIR)/spare_cells.json
	$(call run_stage,3_spare_cells)

$(eval $(call stage_rule,4_place,3_spare_cells,))
$(FLOW_DIR)/4_place.odb:
	$(call run_stage,4_place)

# The chains are stitched by location here and ordered again by clock leaf once the
# tree stands, so the placed netlists and the later ones have a chain record each.
$(eval $(call stage_rule,5_scan_stitch,4_place,flow/scan.py flow/flowlib.py))
$(FLOW_DIR)/5_scan_stitch.odb:
	python3 flow/scan.py stitch --def $(FLOW_DIR)/4_place.def --settings flow/settings.mk \
	  --tcl $(FLOW_DIR)/scan_chains.tcl --json $(FLOW_DIR)/scan_chains_placed.json
	$(call run_stage,5_scan_stitch)

$(eval $(call stage_rule,6_detail_place,5_scan_stitch,))
$(FLOW_DIR)/6_detail_place.odb:
	$(call run_stage,6_detail_place)

# The tree's own clock report reads the mode constraints, but the database
# does not depend on it, so the report's inputs are no inputs of the stage.
# The scan order may be set on the command line, so its settings count as text.
SCAN_ORDER_TEXT = $(SCAN_ORDER) $(SCAN_ORDER_GATE_COST)
$(eval $(call stage_rule,7_cts,6_detail_place,flow/route.mk flow/scan_order.py flow/scan.py flow/flowlib.py,$(SCAN_ORDER_TEXT)))
$(FLOW_DIR)/7_cts.odb:
	$(call run_stage,7_cts)
	@($(call clock_report,7_cts,placement)) || true

# Stages behind the tree run at their own thread count, which later stages and
# reruns keep, so that a rerun repeats the result exactly.
ROUTE_STAGES = 8_cts_repair 9_global_route 10_detail_route
$(foreach stage,$(ROUTE_STAGES),$(eval $(FLOW_DIR)/$(stage).odb: private THREADS = $(ROUTE_THREADS)))

$(eval $(call stage_rule,8_cts_repair,7_cts,flow/route.mk))
$(FLOW_DIR)/8_cts_repair.odb:
	$(call run_stage,8_cts_repair)

$(eval $(call stage_rule,9_global_route,8_cts_repair,flow/route.mk))
$(FLOW_DIR)/9_global_route.odb:
	$(call run_stage,9_global_route)

$(eval $(call stage_rule,10_detail_route,9_global_route,flow/route.mk))
$(FLOW_DIR)/10_detail_route.odb:
	$(call run_stage,10_detail_route)

# ------------------------------------------------------------------
# Threshold recovery
# ------------------------------------------------------------------

# The stage runs one session a mode and corner: extraction, the routed
# database's own slack in every mode and corner, the decision in func_a at SS,
# a check of the swap list in every mode and corner, and the database written
# last. A check that puts swaps back starts another round of checks, until one
# round leaves the list as it is.
VT_WORK     = $(FLOW_DIR)/11_vt_recover
VT_SESSIONS = func_a:slow func_b:slow shift:slow func_a:fast func_b:fast shift:fast
VT_TEXT     = $(VT_BATCH) $(VT_PASSES) $(VT_ROUNDS) $(VT_TOLERANCE) $(VT_SETUP_MARGIN) $(HOLD_MARGIN) $(VT_REGISTERS)
VT_INPUTS   = flow/recover.mk flow/route.mk $(addprefix constraints/,$(addsuffix .sdc,$(MODES))) \
              scripts/check_vt_recover.py
VT_CHECK    = python3 scripts/check_vt_recover.py --setup-margin $(VT_SETUP_MARGIN) --hold-margin $(HOLD_MARGIN) \
              --tolerance $(VT_TOLERANCE)

# One session: step, mode, corner and the name of its log, the step's by default
define vt_session
	VT_STEP=$(1) MODE=$(2) CORNER=$(3) MODE_SDC=constraints/$(2).sdc VT_WORK=$(VT_WORK) \
	  /usr/bin/time -f "11_vt_recover $(or $(4),$(1)) $(2) $(3) %e s %M kB" -a -o $(FLOW_DIR)/times.log \
	  $(LAYOUT_CMD) $(FLOW_SCRIPTS)/11_vt_recover.tcl > $(VT_WORK)/$(or $(4),$(1)).$(2).$(3).log 2>&1 || \
	  { grep -E 'ERROR|Error' $(VT_WORK)/$(or $(4),$(1)).$(2).$(3).log | head -n 20; \
	    echo "stage 11_vt_recover: $(or $(4),$(1)) $(2) $(3) failed, see $(VT_WORK)/$(or $(4),$(1)).$(2).$(3).log"; \
	    exit 1; }; \
	if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(VT_WORK)/$(or $(4),$(1)).$(2).$(3).log; then \
	  echo "stage 11_vt_recover: a constraint matches nothing"; exit 1; \
	fi
endef

$(eval $(call stage_rule,11_vt_recover,10_detail_route,$(VT_INPUTS),$(VT_TEXT)))
$(FLOW_DIR)/11_vt_recover.odb:
	@echo "stage 11_vt_recover"
	@rm -rf $(VT_WORK) && mkdir -p $(VT_WORK)
	@start=$$(date +%s); \
	$(call vt_session,extract,all,both); \
	for session in $(VT_SESSIONS); do \
	  set -- $$(echo $$session | tr : ' '); \
	  $(call vt_session,baseline,$$1,$$2); \
	done; \
	$(call vt_session,decide,func_a,slow); \
	for round in $$(seq $(VT_ROUNDS)); do \
	  for session in $(VT_SESSIONS); do \
	    set -- $$(echo $$session | tr : ' '); \
	    $(call vt_session,check,$$1,$$2,check$$round); \
	  done; \
	  settled=1; \
	  for session in $(VT_SESSIONS); do \
	    cmp -s $(VT_WORK)/swaps.tsv $(VT_WORK)/swaps.$$(echo $$session | tr : .).tsv || settled=0; \
	  done; \
	  [ $$settled = 1 ] && break; \
	done; \
	$(VT_CHECK) --work $(VT_WORK) --def $(FLOW_DIR)/10_detail_route.def --sessions "$(VT_SESSIONS)" \
	  --report $(FLOW_DIR)/11_vt_recover.rpt > $(VT_WORK)/check.log 2>&1 || \
	  { grep FAIL $(VT_WORK)/check.log | head -n 20; echo "stage 11_vt_recover: the swaps break a margin"; exit 1; }; \
	$(call vt_session,write,all,both); \
	echo "11_vt_recover $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/times.log
	@tail -n +3 $(FLOW_DIR)/11_vt_recover.rpt

# The check must pass the records of a small recovery and fail each broken copy
# of them with the expected line. make_cases.py writes the cases.
VT_CASES     = tests/cases/vt_recover
VT_CASE_WORK = $(FLOW_DIR)/vt_recover_cases

vt-recover-fails:
	@rm -rf $(VT_CASE_WORK) && mkdir -p $(VT_CASE_WORK)/good
	@cp $(VT_CASES)/good/* $(VT_CASE_WORK)/good/
	@$(VT_CHECK) --work $(VT_CASE_WORK)/good --def $(VT_CASES)/good/small.def --sessions "$(VT_SESSIONS)" \
	  > $(VT_CASE_WORK)/good.log 2>&1 || \
	  { cat $(VT_CASE_WORK)/good.log; echo "check_vt_recover failed the good case"; exit 1; }
	@for case in $(VT_CASES)/bad_*; do \
	  name=$$(basename $$case); work=$(VT_CASE_WORK)/$$name; \
	  mkdir -p $$work && cp $(VT_CASES)/good/* $$work/ && cp $$case/* $$work/ || exit 1; \
	  if $(VT_CHECK) --work $$work --def $(VT_CASES)/good/small.def --sessions "$(VT_SESSIONS)" \
	       > $$work.log 2>&1; then \
	    echo "check_vt_recover passed the bad case $$name"; exit 1; \
	  fi; \
	  echo "check_vt_recover failed $$name as it must:"; \
	  grep -E -f $$case/expected $$work.log || \
	    { cat $$work.log; echo "check_vt_recover failed $$name without the expected line"; exit 1; }; \
	done

# ------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------

# The GDS is merged by KLayout from the routed DEF and the kit's cell layouts.
# The technology file names the LEFs relative to the DEF's folder, or the
# merge loses the vias. The macros ship no layout and stay empty cells. The
# library and cell dates are fixed, so that a rebuild gives the same file.
FINAL_DEF = $(FLOW_DIR)/$(ROUTED).def
FINAL_GDS = $(FLOW_DIR)/final.gds
LAYOUT_TECH = $(FLOW_DIR)/klayout.lyt
GDS_FILES = $(foreach flavor,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(LAYOUT_TECH): $(STAMP_DIR)/$(ROUTED).sum
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(LEF_FILES) --reference-dir $(FLOW_DIR)

$(FINAL_GDS): $(FLOW_DIR)/$(ROUTED).odb $(LAYOUT_TECH)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(FINAL_DEF) \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(LAYOUT_TECH) \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/final_gds.log 2>&1 || \
	  { tail -n 20 $(FLOW_DIR)/final_gds.log; exit 1; }
	@if grep -q 'ERROR' $(FLOW_DIR)/final_gds.log; then grep ERROR $(FLOW_DIR)/final_gds.log | head; exit 1; fi
	python3 $(FLOW_SCRIPTS)/gds_dates.py $@

gds: $(FINAL_GDS)

# Parasitics for the project's own reports and the hand-off views
FINAL_SPEF = $(FLOW_DIR)/final.spef

$(STAMP_DIR)/12_extract.sum: $(STAMP_DIR)/$(ROUTED).sum flow/12_extract.tcl FORCE
	@$(STAMP) $@ --text "$(STAGE_TEXT)" $(STAMP_DIR)/$(ROUTED).sum flow/12_extract.tcl $(COMMON_INPUTS)

$(FINAL_SPEF): $(STAMP_DIR)/12_extract.sum | $(FLOW_DIR)/$(ROUTED).odb
	$(call run_stage,12_extract)

clock-report: $(FINAL_SPEF)
	@$(call clock_report,$(ROUTED),spef:$(FINAL_SPEF))

# The routed DEF, which the sign-off takes as its layout
routed-def:
	@echo $(FINAL_DEF)

# clk_rf's period of the flow settings, which the sign-off is given
rf-period:
	@echo $(RF_PERIOD)

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# What the chip's top level takes of the block: GDS, abstract, netlist without
# fillers, parasitics, the constraints and a timing model of each mode and
# corner, the latency report and the insertion delay of each functional mode.
VIEW_DIR       = build/views
VIEW_WORK      = $(FLOW_DIR)/views
VIEW_CORNERS   = slow fast
VIEW_SDCS      = $(foreach mode,$(MODES),$(VIEW_DIR)/$(DESIGN).$(mode).sdc)
VIEW_MODELS    = $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(mode)_$(corner).lib))
VIEW_LAYOUT    = $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).v $(VIEW_SDCS) $(VIEW_MODELS)
VIEW_COPIES    = $(VIEW_DIR)/$(DESIGN).gds $(VIEW_DIR)/$(DESIGN).spef
VIEW_INPUTS    = flow/views.tcl flow/abstract_pins.py $(addprefix constraints/,$(addsuffix .sdc,$(MODES)))
VIEW_REPORTS   = clock.func_a.rpt clock.func_b.rpt clock.func_a.fast.rpt clock.func_b.fast.rpt clock.check \
                 latency.rpt

$(STAMP_DIR)/views.sum: $(STAMP_DIR)/12_extract.sum $(VIEW_INPUTS) FORCE
	@$(STAMP) $@ --text "$(STAGE_TEXT) $(FILL_CELLS)" $(STAMP_DIR)/12_extract.sum $(VIEW_INPUTS)

# One session of the views script: step, mode and corner. A constraint that
# matches nothing fails the step.
define view_step
	RF_PERIOD=$(or $(VIEW_PERIOD),$(RF_PERIOD)) VIEW_STEP=$(1) MODE=$(2) CORNER=$(3) VIEW_DIR=$(VIEW_DIR) VIEW_WORK=$(VIEW_WORK) \
	  VIEW_SDC=$(VIEW_WORK)/$(2).model.sdc $(LAYOUT_CMD) $(FLOW_SCRIPTS)/views.tcl \
	  > $(VIEW_WORK)/$(1).$(2).$(3).log 2>&1 || \
	  { grep -E 'ERROR|Error' $(VIEW_WORK)/$(1).$(2).$(3).log | head -n 20; \
	    echo "views: $(1) $(2) $(3) failed, see $(VIEW_WORK)/$(1).$(2).$(3).log"; exit 1; }; \
	if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(VIEW_WORK)/$(1).$(2).$(3).log; then \
	  echo "views: $(1) $(2) $(3): a constraint matches nothing"; exit 1; \
	fi
endef

# The constraints are written first, and the models read them without their
# driving cells, so that no arc can hold the clock port's driver.
# Each mode's constraints are then read back with the written netlist in a
# fresh session, which must warn of nothing.
$(VIEW_LAYOUT) &: $(STAMP_DIR)/views.sum $(FINAL_SPEF)
	@mkdir -p $(VIEW_DIR) $(VIEW_WORK)
	@$(call view_step,abstract,all,all)
	@python3 flow/abstract_pins.py --tech $(word 1,$(LEF_FILES)) --input $(VIEW_WORK)/$(DESIGN).abstract.lef \
	  --output $(VIEW_DIR)/$(DESIGN).lef
	@for mode in $(MODES); do \
	  $(call view_step,constraints,$$mode,both); \
	  grep -v '^set_driving_cell' $(VIEW_DIR)/$(DESIGN).$$mode.sdc > $(VIEW_WORK)/$$mode.model.sdc; \
	  for corner in $(VIEW_CORNERS); do \
	    $(call view_step,model,$$mode,$$corner); \
	  done; \
	done
	@for mode in $(MODES); do \
	  $(call view_step,readback,$$mode,slow); \
	  if sed -n '/^views: reading/,$$p' $(VIEW_WORK)/readback.$$mode.slow.log | grep -E '^\[(WARNING|ERROR)'; then \
	    echo "views: the $$mode constraints do not read back cleanly"; exit 1; \
	  fi; \
	done

$(VIEW_DIR)/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/$(DESIGN).spef: $(FINAL_SPEF)
	@mkdir -p $(VIEW_DIR)
	cp $< $@

views: $(VIEW_LAYOUT) $(VIEW_COPIES) clock-report latency-report
	@for report in $(filter clock.%,$(VIEW_REPORTS)); do \
	  cp $(FLOW_DIR)/$(ROUTED).$$report $(VIEW_DIR)/$(DESIGN).$$report; \
	done
	cp $(LATENCY_REPORT) $(VIEW_DIR)/$(DESIGN).latency.rpt
	@ls $(VIEW_DIR)

# ------------------------------------------------------------------
# Mode B power and the 1.0625 GHz grade
# ------------------------------------------------------------------

# The same layout with clk_rf at 941.18 ps: the sign-off's timing checks and
# the constraints and timing models of both functional modes. Only the
# constraints read the period, so no stage of the flow runs again.
GRADE_PERIOD    = 941.18
GRADE_VIEW_DIR  = $(VIEW_DIR)/grade_$(GRADE_PERIOD)
GRADE_VIEW_WORK = $(VIEW_WORK)/grade_$(GRADE_PERIOD)
GRADE_SIGNOFF   = build/signoff/grade_$(GRADE_PERIOD)
GRADE_MODES     = func_a func_b

.PHONY: grade-timing grade-views grade-view-models

# Mode B's workload power, held to its goal in signoff/goals_func_b.toml. The
# specification's goals on the bench's figures need the bench too.
POWER_B_SIGNOFF = build/signoff/power_mode_b

.PHONY: power-mode-b
power-mode-b: $(FINAL_GDS)
	signoff run $(SIGNOFF) --only placement,bench,power,goals -D power_mode=func_b -D power_workload=test=mode_b \
	  -D layout_def=$(FINAL_DEF) -D rf_period=$(RF_PERIOD) --out $(POWER_B_SIGNOFF) -j $(SIGNOFF_JOBS)

grade-timing: $(FINAL_GDS)
	signoff run $(SIGNOFF) --only timing -D rf_period=$(GRADE_PERIOD) -D layout_def=$(FINAL_DEF) \
	  --out $(GRADE_SIGNOFF) -j $(SIGNOFF_JOBS)

# The readback of each mode's constraints takes the routed netlist, the same
# for both grades.
# The workload's power at the grade's period, with the bench run at it
GRADE_POWER = build/signoff/grade_power_$(GRADE_PERIOD)

.PHONY: grade-power
grade-power: $(FINAL_GDS)
	signoff run $(SIGNOFF) --only placement,power -D rf_period=$(GRADE_PERIOD) -D layout_def=$(FINAL_DEF) \
	  -D power_workload="test=workload +period_ns=$$(python3 -c 'print($(GRADE_PERIOD) / 1000)')" \
	  --out $(GRADE_POWER) -j $(SIGNOFF_JOBS)

grade-views: $(VIEW_LAYOUT)
	@mkdir -p $(GRADE_VIEW_DIR) && cp $(VIEW_DIR)/$(DESIGN).v $(GRADE_VIEW_DIR)/
	@$(MAKE) --no-print-directory grade-view-models VIEW_DIR=$(GRADE_VIEW_DIR) VIEW_WORK=$(GRADE_VIEW_WORK) \
	  VIEW_PERIOD=$(GRADE_PERIOD)
	@ls $(GRADE_VIEW_DIR)

grade-view-models:
	@mkdir -p $(VIEW_DIR) $(VIEW_WORK)
	@for mode in $(GRADE_MODES); do \
	  $(call view_step,constraints,$$mode,both); \
	  grep -v '^set_driving_cell' $(VIEW_DIR)/$(DESIGN).$$mode.sdc > $(VIEW_WORK)/$$mode.model.sdc; \
	  for corner in $(VIEW_CORNERS); do \
	    $(call view_step,model,$$mode,$$corner); \
	  done; \
	  $(call view_step,readback,$$mode,slow); \
	  if sed -n '/^views: reading/,$$p' $(VIEW_WORK)/readback.$$mode.slow.log | grep -E '^\[(WARNING|ERROR)'; then \
	    echo "grade views: the $$mode constraints do not read back cleanly"; exit 1; \
	  fi; \
	  grep -q -E 'create_clock .*-period $(GRADE_PERIOD)' $(VIEW_DIR)/$(DESIGN).$$mode.sdc || \
	    { echo "grade views: $(DESIGN).$$mode.sdc does not hold clk_rf at $(GRADE_PERIOD) ps"; exit 1; }; \
	done

# The views against the routed layout, and the models' port slacks against flat
# timing in each mode, at SS for setup and at FF for hold. Beyond the terms of
# the reference register, which the check measures, 3 ps are allowed for the
# models' table interpolation and the clock port's driver.
VIEWS_MARGIN = 3
VIEWS_CHECK  = python3 scripts/check_views.py --design $(DESIGN) --def $(FINAL_DEF) --fill-cells "$(FILL_CELLS)" \
               --timing --layout-cmd "$(LAYOUT_CMD)" --margin-ps $(VIEWS_MARGIN)

views-check: $(VIEW_LAYOUT) $(VIEW_COPIES)
	$(VIEWS_CHECK) --modes "func_a:clk_rf func_b:clk_bb shift:scan_clk" --views $(VIEW_DIR) \
	  --files $(notdir $(VIEW_COPIES)) $(addprefix $(DESIGN).,$(VIEW_REPORTS)) --work $(FLOW_DIR)/views_check

# The slow model standing in for the fast one must fail the hold comparison.
VIEW_TIMING_CASE = $(FLOW_DIR)/view_timing_case

views-check-timing-fails: $(VIEW_LAYOUT)
	@python3 tests/cases/views/make_cases.py --views $(VIEW_DIR) --design $(DESIGN) --mode func_a \
	  --out $(VIEW_TIMING_CASE)/views
	@if $(VIEWS_CHECK) --modes func_a:clk_rf --views $(VIEW_TIMING_CASE)/views --work $(VIEW_TIMING_CASE)/work \
	     > $(VIEW_TIMING_CASE)/check.log 2>&1; then \
	  cat $(VIEW_TIMING_CASE)/check.log; echo "check_views passed the slow model as the fast one"; exit 1; \
	fi
	@echo "check_views failed the slow model as the fast one, as it must:"
	@grep -E '^FAIL  func_a fast hold: ' $(VIEW_TIMING_CASE)/check.log || \
	  { cat $(VIEW_TIMING_CASE)/check.log; echo "check_views failed without the expected line"; exit 1; }
	@python3 tests/cases/views/make_cases.py --views $(VIEW_DIR) --design $(DESIGN) --mode func_a \
	  --fault late-reset --out $(VIEW_TIMING_CASE)/late_reset
	@if $(VIEWS_CHECK) --modes func_a:clk_rf --views $(VIEW_TIMING_CASE)/late_reset \
	     --work $(VIEW_TIMING_CASE)/late_reset_work > $(VIEW_TIMING_CASE)/late_reset.log 2>&1; then \
	  cat $(VIEW_TIMING_CASE)/late_reset.log; echo "check_views passed reset arcs 20 ps late"; exit 1; \
	fi
	@echo "check_views failed reset arcs 20 ps late, as it must:"
	@grep -E '^FAIL  func_a slow setup: [0-9]+ outputs reached from ' $(VIEW_TIMING_CASE)/late_reset.log || \
	  { cat $(VIEW_TIMING_CASE)/late_reset.log; echo "check_views failed without the expected line"; exit 1; }

# A small block's views must pass the check, and each damaged copy of them fail
# with the expected line.
VIEW_CASES      = tests/cases/views
VIEW_CASE_WORK  = $(FLOW_DIR)/view_cases
VIEW_CASE_CHECK = python3 scripts/check_views.py --design toy --modes func_a:clk_rf --fill-cells FILLER_ASAP7_75t_L

views-check-fails:
	@rm -rf $(VIEW_CASE_WORK) && mkdir -p $(VIEW_CASE_WORK)
	@$(VIEW_CASE_CHECK) --views $(VIEW_CASES)/good --def $(VIEW_CASES)/good/toy.def > $(VIEW_CASE_WORK)/good.log 2>&1 || \
	  { cat $(VIEW_CASE_WORK)/good.log; echo "check_views failed the good case"; exit 1; }
	@for case in $(VIEW_CASES)/bad_*; do \
	  name=$$(basename $$case); work=$(VIEW_CASE_WORK)/$$name; \
	  mkdir -p $$work && cp $(VIEW_CASES)/good/toy* $$work/ && cp $$case/toy* $$work/; \
	  if $(VIEW_CASE_CHECK) --views $$work --def $$work/toy.def > $$work.log 2>&1; then \
	    echo "check_views passed the bad case $$name"; exit 1; \
	  fi; \
	  echo "check_views failed $$name as it must:"; \
	  if ! grep -E -f $$case/expected $$work.log; then \
	    cat $$work.log; echo "check_views failed $$name without the expected line"; exit 1; \
	  fi; \
	done

# Insertion delay and skew of each functional mode at SS, held to their limits,
# and at FF, reported for the neighbours' hold balance
define clock_report
	for mode in func_a func_b; do for corner in slow fast; do \
	  STAGE=$(1) MODE=$$mode CORNER=$$corner MODE_SDC=constraints/$$mode.sdc PARASITICS=$(2) \
	    $(LAYOUT_CMD) $(FLOW_SCRIPTS)/clock_report.tcl > $(FLOW_DIR)/$(1).clock.$$mode.$$corner.log 2>&1 || \
	    { echo "clock report of $$mode at $$corner failed, see $(FLOW_DIR)/$(1).clock.$$mode.$$corner.log"; exit 1; }; \
	done; done; \
	python3 scripts/check_clock_tree.py --func-a $(FLOW_DIR)/$(1).clock.func_a.rpt \
	  --func-b $(FLOW_DIR)/$(1).clock.func_b.rpt > $(FLOW_DIR)/$(1).clock.check; \
	status=$$?; cat $(FLOW_DIR)/$(1).clock.check; exit $$status
endef

# One session a mode and corner, as sign-off reads them: slow for setup, fast for hold
define mode_timing
	@for mode in $(MODES); do for corner in slow fast; do \
	  STAGE=$(1) MODE=$$mode MODE_SDC=constraints/$$mode.sdc CORNER=$$corner TREE_BUILT=$(2) PARASITICS=$(3) \
	    $(LAYOUT_CMD) $(FLOW_SCRIPTS)/mode_timing.tcl > $(FLOW_DIR)/$(1).$$mode.$$corner.log 2>&1 || \
	    { echo "timing of $$mode at $$corner failed, see $(FLOW_DIR)/$(1).$$mode.$$corner.log"; exit 1; }; \
	  head -n 1 $(FLOW_DIR)/$(1).$$mode.$$corner.sum; \
	done; done
endef

timing-place: place
	$(call mode_timing,6_detail_place,0,placement)

timing-cts: cts
	$(call mode_timing,7_cts,1,placement)

timing-global: global-route
	$(call mode_timing,9_global_route,1,global)

timing-route: $(FINAL_SPEF)
	$(call mode_timing,$(ROUTED),1,spef:$(FINAL_SPEF))

floorplan: $(FLOW_DIR)/3_spare_cells.odb
place-global: $(FLOW_DIR)/5_scan_stitch.odb
place: $(FLOW_DIR)/6_detail_place.odb
cts: $(FLOW_DIR)/7_cts.odb
cts-repair: $(FLOW_DIR)/8_cts_repair.odb
global-route: $(FLOW_DIR)/9_global_route.odb
route: $(FLOW_DIR)/$(ROUTED).odb

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

PLACED_DEF = $(FLOW_DIR)/6_detail_place.def
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --settings flow/settings.mk --plan $(FLOW_DIR)/floorplan.json

SIGNOFF_JOBS ?= 8

early: place
	signoff run $(SIGNOFF) --early $(PLACED_DEF) -j $(SIGNOFF_JOBS)

# The placed design by default; a later stage's DEF is held to its own chain
# record, for example CHECK_STAGE=8_cts_repair.
CHECK_STAGE = 6_detail_place

check-floorplan: $(FLOW_DIR)/$(CHECK_STAGE).odb
	$(CHECK_FLOORPLAN) --def $(FLOW_DIR)/$(CHECK_STAGE).def --chains $(call stage_chains,$(CHECK_STAGE))

# The check must pass a small placed design and fail each broken copy of it.
CASES = tests/cases/floorplan
CHECK_CASE = python3 scripts/check_floorplan.py --settings flow/settings.mk \
  --plan $(CASES)/floorplan.json --chains $(CASES)/scan_chains.json

check-floorplan-fails: | $(FLOW_DIR)
	@$(CHECK_CASE) --def $(CASES)/good_small.def > $(FLOW_DIR)/good_small.check 2>&1 || \
	  { cat $(FLOW_DIR)/good_small.check; echo "check_floorplan failed the good case"; exit 1; }
	@for case in $(CASES)/bad_*.def; do \
	  if $(CHECK_CASE) --def $$case > $(FLOW_DIR)/$$(basename $$case).check 2>&1; then \
	    echo "check_floorplan passed the bad case $$case"; exit 1; \
	  fi; \
	  echo "check_floorplan failed $$case as it must:"; grep FAIL $(FLOW_DIR)/$$(basename $$case).check; \
	done

# Clock tree limits and SLVT share, each seen to fail on broken copies
check-clock-fails: | $(FLOW_DIR)
	@for pair in "good_func_a bad_match_func_b" "bad_skew_func_a good_func_b" "bad_truncated_func_a good_func_b"; do \
	  set -- $$pair; \
	  if python3 scripts/check_clock_tree.py --func-a tests/cases/clock_tree/$$1.rpt \
	       --func-b tests/cases/clock_tree/$$2.rpt > $(FLOW_DIR)/clock_case.check 2>&1; then \
	    echo "check_clock_tree passed the bad case $$1 $$2"; exit 1; \
	  fi; \
	  echo "check_clock_tree failed $$1 $$2 as it must:"; grep FAIL $(FLOW_DIR)/clock_case.check; \
	done

check-cells: route
	python3 scripts/check_cells.py --def $(FINAL_DEF)

check-cells-fails:
	@if python3 scripts/check_cells.py --def tests/cases/cells/bad_slvt.def; then \
	  echo "check_cells passed the bad case"; exit 1; \
	fi

# Spare cells of the routed layout against their plan
SPARE_CHECK = python3 scripts/check_spares.py --plan $(FLOW_DIR)/spare_cells.json --settings flow/settings.mk \
  --floorplan $(FLOW_DIR)/floorplan.json
SPARE_CUT   = spare_040

check-spares: route
	$(SPARE_CHECK) --def $(FINAL_DEF) --report $(FLOW_DIR)/spares.rpt

# The routed layout with the cluster SPARE_CUT taken out must fail.
check-spares-fails: route
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  kept = [l for l in text.split("\n") if not re.match(r"\s*- " + sys.argv[2] + r"_", l)]; \
	  open(sys.argv[3], "w").write("\n".join(kept))' $(FINAL_DEF) $(SPARE_CUT) $(FLOW_DIR)/spares_cut.def
	@if $(SPARE_CHECK) --def $(FLOW_DIR)/spares_cut.def --report $(FLOW_DIR)/spares_cut.rpt > /dev/null; then \
	  echo "check_spares passed a layout without $(SPARE_CUT)"; exit 1; \
	fi
	@grep '^FAIL' $(FLOW_DIR)/spares_cut.rpt
	@echo "check_spares failed the layout without $(SPARE_CUT), as it must"

# Signal pins by edge, and the integration notes must hold them as printed
PIN_TABLE = python3 scripts/pin_table.py
PIN_CASES = tests/cases/pins

pin-table: route
	@$(PIN_TABLE) --def $(FINAL_DEF) --check doc/integration.rst

# The table must read a small DEF, refuse each broken copy of it and find a
# stale copy of its table.
pin-table-fails: | $(FLOW_DIR)
	@$(PIN_TABLE) --def $(PIN_CASES)/good_small.def --check $(PIN_CASES)/good_small.rst \
	  > $(FLOW_DIR)/pins_good_small.log 2>&1 || \
	  { cat $(FLOW_DIR)/pins_good_small.log; echo "pin_table failed the good case"; exit 1; }
	@for case in $(PIN_CASES)/bad_*.def; do \
	  log=$(FLOW_DIR)/pins_$$(basename $$case .def).log; \
	  if $(PIN_TABLE) --def $$case > $$log 2>&1; then \
	    echo "pin_table passed the bad case $$case"; exit 1; \
	  fi; \
	  echo "pin_table refused $$case as it must:"; cat $$log; \
	done
	@if $(PIN_TABLE) --def $(PIN_CASES)/good_small.def --check $(PIN_CASES)/bad_stale.rst \
	    > $(FLOW_DIR)/pins_bad_stale.log 2>&1; then \
	  echo "pin_table passed the stale table"; exit 1; \
	fi
	@echo "pin_table refused the stale table as it must:"; grep '^pin_table' $(FLOW_DIR)/pins_bad_stale.log

# ------------------------------------------------------------------
# Scan shift and latency
# ------------------------------------------------------------------

.PHONY: scan-flush scan-flush-route scan-flush-stage scan-flush-fails scan-order-fails latency latency-fails \
        latency-report latency-report-fails

SCAN_CHAINS   = $(FLOW_DIR)/scan_chains.json
PLACED_CHAINS = $(FLOW_DIR)/scan_chains_placed.json
SCAN_FLUSH    = python3 scripts/scan_flush.py --simulator "$(SIM_CMD)" --kit $(PLATFORM_DIR)/verilog/stdcell
SCAN_CUT_DIR  = $(FLOW_DIR)/scan_flush_cut
LATENCY       = python3 scripts/latency_report.py --liberty $(LIB_SLOW)
LATENCY_CASES = tests/cases/latency

# The chain record of a stage's netlist: the placed one up to detailed placement,
# the one that the tree stage orders from then on
stage_chains = $(if $(filter 5_scan_stitch 6_detail_place,$(1)),$(PLACED_CHAINS),$(SCAN_CHAINS))

# Shift through every chain of a stage's netlist: stage, work folder
define scan_flush
	@test -f $(FLOW_DIR)/$(1).v -a -f $(call stage_chains,$(1)) || \
	  { echo "scan flush: no $(FLOW_DIR)/$(1).v or no $(call stage_chains,$(1))"; exit 1; }
	$(SCAN_FLUSH) --netlist $(FLOW_DIR)/$(1).v --chains $(call stage_chains,$(1)) --work $(2)
endef

scan-flush: place
	$(call scan_flush,6_detail_place,$(FLOW_DIR)/scan_flush)

scan-flush-route: route
	$(call scan_flush,$(ROUTED),$(FLOW_DIR)/scan_flush_route)

# Any stage that writes its netlist, for example FLUSH_STAGE=8_cts_repair
FLUSH_STAGE = $(ROUTED)

scan-flush-stage: $(FLOW_DIR)/$(FLUSH_STAGE).odb
	$(call scan_flush,$(FLUSH_STAGE),$(FLOW_DIR)/scan_flush_$(FLUSH_STAGE))

# A chain one flop short must fail the flush, and no other chain may. The cut
# is made in the placed netlist unless CUT_STAGE names another.
CUT_STAGE  = 6_detail_place
CUT_CHAINS = $(call stage_chains,$(CUT_STAGE))

scan-flush-fails: $(FLOW_DIR)/$(CUT_STAGE).odb
	python3 scripts/scan_cut.py --netlist $(FLOW_DIR)/$(CUT_STAGE).v --chains $(CUT_CHAINS) --chain 3 \
	  --out $(SCAN_CUT_DIR)/cut.v
	@if $(SCAN_FLUSH) --netlist $(SCAN_CUT_DIR)/cut.v --chains $(CUT_CHAINS) --work $(SCAN_CUT_DIR) \
	    > $(SCAN_CUT_DIR)/flush.log 2>&1; then \
	  cat $(SCAN_CUT_DIR)/flush.log; echo "scan_flush passed the cut chain"; exit 1; \
	fi
	@cat $(SCAN_CUT_DIR)/flush.log
	@grep -q '^FAIL  scan_in\[3\]' $(SCAN_CUT_DIR)/flush.log && [ $$(grep -c '^FAIL' $(SCAN_CUT_DIR)/flush.log) -eq 1 ] || \
	  { echo "scan_flush did not fail the cut chain alone"; exit 1; }

# The order by leaf must give a small case's expected chains and refuse each
# broken copy of it. The case is laid out for a gate cost of 50 um. A broken case
# holds only the files that differ, which make_cases.py writes from the good one,
# as it writes the good case's placed chains.
SCAN_ORDER_CASES = tests/cases/scan_order
SCAN_ORDER_WORK  = $(FLOW_DIR)/scan_order_cases
SCAN_ORDER_CASE  = python3 flow/scan_order.py --order leaf --rtl rtl --gate-cost 50

scan-order-fails: | $(FLOW_DIR)
	@rm -rf $(SCAN_ORDER_WORK) && mkdir -p $(SCAN_ORDER_WORK)
	@for case in $(SCAN_ORDER_CASES)/good $(SCAN_ORDER_CASES)/bad_*; do \
	  name=$$(basename $$case); work=$(SCAN_ORDER_WORK)/$$name; \
	  mkdir -p $$work && cp $(SCAN_ORDER_CASES)/good/* $$work/ && cp $$case/* $$work/ || exit 1; \
	  $(SCAN_ORDER_CASE) --leaves $$work/leaves.txt --placed $$work/placed.json --tcl $$work/order.tcl \
	    --json $$work/order.json > $$work.log 2>&1; status=$$?; \
	  if [ $$name = good ]; then \
	    if [ $$status -ne 0 ] || ! diff -q $$work/expected $$work.log > /dev/null || \
	       ! diff -q $$work/expected.tcl $$work/order.tcl > /dev/null; then \
	      cat $$work.log; echo "scan_order did not give the good case's chains"; exit 1; \
	    fi; \
	    echo "scan_order gave the good case's chains:"; cat $$work.log; \
	  elif [ $$status -eq 0 ]; then \
	    echo "scan_order passed the bad case $$name"; exit 1; \
	  elif ! grep -E -f $$work/expected $$work.log; then \
	    cat $$work.log; echo "scan_order refused $$name without the expected line"; exit 1; \
	  else \
	    echo "scan_order refused $$name as it must"; \
	  fi; \
	done

latency: $(SYNTH_NETLIST)
	$(LATENCY) --netlist $(SYNTH_NETLIST)

# The report must pass a small netlist within the limits and fail each broken copy of it.
latency-fails: | $(FLOW_DIR)
	@$(LATENCY) --netlist $(LATENCY_CASES)/good_small.v > $(FLOW_DIR)/latency_good_small.log 2>&1 || \
	  { cat $(FLOW_DIR)/latency_good_small.log; echo "latency_report failed the good case"; exit 1; }
	@for case in $(LATENCY_CASES)/bad_*.v; do \
	  log=$(FLOW_DIR)/latency_$$(basename $$case .v).log; \
	  if $(LATENCY) --netlist $$case > $$log 2>&1; then \
	    echo "latency_report passed the bad case $$case"; exit 1; \
	  fi; \
	  echo "latency_report failed $$case as it must:"; grep FAIL $$log; \
	done

# The hand-off report adds the readback and the bench figure of the workload
# run. A failing report is deleted, so that none reaches the views.
LATENCY_REPORT = $(FLOW_DIR)/latency.rpt
LATENCY_BENCH  = $(FLOW_DIR)/latency_bench
BENCH_TOP      = fordyce_dpd_tb

# Bound into the design in every project bench run, never in the sign-off's.
# Each check fails the run when a word that a line held from before the last
# reset is taken by its consumer.
BENCH_CHECKS   = tests/assert/line_stale_track.sv tests/assert/line_stale_units.sv tests/assert/line_stale_bind.sv
BENCH_DIR      = tb
BENCH_FILES    = $(RTL_SOURCES) $(sort $(wildcard $(BENCH_DIR)/macros/*.sv)) $(BENCH_DIR)/cells/asap7_cells.sv \
                 $(BENCH_CHECKS) $(BENCH_DIR)/dpd_tb_pkg.sv $(BENCH_DIR)/fordyce_dpd_tb.sv

latency-report: $(LATENCY_REPORT)

$(LATENCY_REPORT): $(SYNTH_NETLIST) scripts/latency_report.py $(BENCH_FILES) | $(FLOW_DIR)
	@rm -f $@ && mkdir -p $(LATENCY_BENCH)
	@printf '%s\n' $(BENCH_FILES) > $(LATENCY_BENCH)/files.f
	@$(BENCH_CMD) -f $(LATENCY_BENCH)/files.f --top $(BENCH_TOP) +test=workload > $(LATENCY_BENCH)/workload.log 2>&1 || \
	  { tail -n 20 $(LATENCY_BENCH)/workload.log; echo "the workload run failed, see $(LATENCY_BENCH)/workload.log"; exit 1; }
	$(LATENCY) --netlist $(SYNTH_NETLIST) --bench $(LATENCY_BENCH)/workload.log --report $@

# The report must pass the small netlist with a passing run, and fail a failed
# run, a run without the figure, a figure over the limit and one that the
# counted stages rule out.
LATENCY_CASE = $(LATENCY) --netlist $(LATENCY_CASES)/good_small.v --report $(FLOW_DIR)/latency_case.rpt

latency-report-fails: | $(FLOW_DIR)
	@$(LATENCY_CASE) --bench $(LATENCY_CASES)/bench_pass.out > $(FLOW_DIR)/latency_bench_pass.log 2>&1 && \
	  grep -q '^LATENCY PASS' $(FLOW_DIR)/latency_case.rpt && grep -q 'register word' $(FLOW_DIR)/latency_case.rpt || \
	  { cat $(FLOW_DIR)/latency_bench_pass.log; echo "latency_report failed the passing run"; exit 1; }
	@for case in $(LATENCY_CASES)/bad_bench_*.out; do \
	  log=$(FLOW_DIR)/latency_$$(basename $$case .out).log; \
	  if $(LATENCY_CASE) --bench $$case > $$log 2>&1; then \
	    echo "latency_report passed the bad case $$case"; exit 1; \
	  fi; \
	  grep -q '^LATENCY FAIL' $$log || { cat $$log; echo "latency_report wrote no failing report for $$case"; exit 1; }; \
	  echo "latency_report failed $$case as it must:"; grep '^FAIL' $$log; \
	done

# ------------------------------------------------------------------
# Lockstep against release 1.5
# ------------------------------------------------------------------

.PHONY: lockstep lockstep-fails

# Every testbench run with the current RTL and release 1.5's side by side,
# every output compared at every clock edge, so that a later change that must
# keep the function is held to it. Release 1.5's RTL is taken from git, so a
# clone without that commit fails here. LOCKSTEP_ARGS adds options of the
# runner, such as --mask 08:00000800, which leaves bit 11 of STATUS reads out.
LOCKSTEP_REFERENCE = f385117
LOCKSTEP_DIR       = build/lockstep
LOCKSTEP_JOBS     := $(shell expr $(THREADS) / 2)
LOCKSTEP_ARGS     ?=
LOCKSTEP = python3 tests/lockstep/run_lockstep.py --simulator "$(BENCH_CMD)" --design $(BENCH_DESIGN) \
  --reference $(LOCKSTEP_REFERENCE) --models $(BENCH_MODELS) $(BENCH_CHECKS) --jobs $(LOCKSTEP_JOBS) $(LOCKSTEP_ARGS)

# Each run builds on one thread and keeps two busy while it simulates, so half
# as many runs as THREADS go side by side.
lockstep lockstep-fails: override THREADS = 1

lockstep:
	@$(LOCKSTEP) --work $(LOCKSTEP_DIR)

# Bit 0 of the converter data inverted while its TVALID is low must fail on
# that port alone, in a run that the bench itself passes.
lockstep-fails:
	@mkdir -p $(LOCKSTEP_DIR)-fails
	@log=$(LOCKSTEP_DIR)-fails/lockstep.log; \
	$(LOCKSTEP) --work $(LOCKSTEP_DIR)-fails/work --break dac-idle-bit > $$log 2>&1; status=$$?; \
	cat $$log; \
	failed=$$(grep -c '^lockstep: test=.* FAILED (exit 1, [0-9]* mismatches, bench passed)' $$log); \
	if [ $$status -eq 1 ] && [ $$failed -gt 0 ] && grep -q 'LOCKSTEP MISMATCH m_dac_tdata ' $$log && \
	   ! grep 'LOCKSTEP MISMATCH' $$log | grep -v 'LOCKSTEP MISMATCH m_dac_tdata '; then \
	  echo "lockstep-fails: the idle bit of m_dac_tdata failed $$failed runs as it must"; \
	else \
	  echo "lockstep-fails: the idle bit of m_dac_tdata was not caught on that port alone (exit $$status)"; exit 1; \
	fi

# ------------------------------------------------------------------
# Stale words of the circular lines
# ------------------------------------------------------------------

.PHONY: line-stale-fails

# The checks are BENCH_CHECKS, with the bench's variables above.
LINE_STALE_DIR   = build/line_stale
LINE_STALE       = python3 tests/assert/run_line_stale.py --simulator "$(BENCH_CMD)" --design $(BENCH_DESIGN) \
  --models $(BENCH_MODELS) --checks $(BENCH_CHECKS) --work $(LINE_STALE_DIR)
LINE_STALE_CASES = $(basename $(notdir $(wildcard tests/cases/line_stale/*.toml)))

# The reset run must read stale words and pass, and each case, a copy of the
# RTL with one mask taken away, must stop on the checker's message.
line-stale-fails:
	@test -n "$(LINE_STALE_CASES)" || { echo "line-stale-fails: no case in tests/cases/line_stale"; exit 1; }
	@$(LINE_STALE) --test +test=reset
	@for case in $(LINE_STALE_CASES); do \
	  $(LINE_STALE) --case $$case || { echo "line-stale-fails: the case $$case was not caught"; exit 1; }; \
	done

# ------------------------------------------------------------------
# Unit proofs of the circular lines
# ------------------------------------------------------------------

.PHONY: line-proofs line-proofs-fails

# Each line geometry of the design against its shift form, one induction
# proof a bit, THREADS side by side. Every line of the elaborated top must
# have a geometry that a proof holds, and an undecided proof fails.
LINE_PROOFS_DIR = build/line_proofs
LINE_PROOFS     = python3 tests/formal/run_line_proofs.py --models $(BENCH_MODELS) --jobs $(THREADS)
LINE_CASES      = $(basename $(notdir $(wildcard tests/cases/line_proofs/*.toml)))

line-proofs:
	@$(LINE_PROOFS) --work $(LINE_PROOFS_DIR)

# Each case breaks a copy of the line. Its proof must not hold, and a trace
# from the reset must break an assertion of the ports.
line-proofs-fails:
	@test -n "$(LINE_CASES)" || { echo "line-proofs-fails: no case in tests/cases/line_proofs"; exit 1; }
	@for case in $(LINE_CASES); do \
	  $(LINE_PROOFS) --break $$case --work $(LINE_PROOFS_DIR)-fails/$$case || \
	    { echo "line-proofs-fails: the case $$case was not caught"; exit 1; }; \
	done

# ------------------------------------------------------------------
# Proofs of equivalent mutants
# ------------------------------------------------------------------

.PHONY: mutant-proofs mutant-proofs-fails

# Mutant 25 of the sign-off's draw, proved to change no output: the run lemma
# by PDR on the analysis, then the hold of the bank-0 state field by
# induction on the control of the analysis, LMS, store and packet units, at
# SUBBANDS = 1 and 2. An undecided proof fails.
MUTANT_PROOFS_DIR = build/mutant_proofs
MUTANT_PROOFS     = python3 tests/formal/run_mutant_proofs.py --models $(BENCH_MODELS) --jobs $(THREADS)
MUTANT_CASES      = $(basename $(notdir $(wildcard tests/cases/mutant_proofs/*.toml)))

mutant-proofs:
	@$(MUTANT_PROOFS) --work $(MUTANT_PROOFS_DIR)

# Each case breaks a copy of the RTL. Its proofs must not hold, and a trace
# from the reset must break the hold assertion itself.
mutant-proofs-fails:
	@test -n "$(MUTANT_CASES)" || { echo "mutant-proofs-fails: no case in tests/cases/mutant_proofs"; exit 1; }
	@for case in $(MUTANT_CASES); do \
	  $(MUTANT_PROOFS) --break $$case --work $(MUTANT_PROOFS_DIR)-fails/$$case || \
	    { echo "mutant-proofs-fails: the case $$case was not caught"; exit 1; }; \
	done

# ------------------------------------------------------------------
# Shift power
# ------------------------------------------------------------------

.PHONY: shift-power shift-power-fails

# Power and static IR drop in scan shift at TT, from a random pattern shifted
# through every chain of the routed netlist at once. The chains are filled for
# the preamble and one chain length, and the next SHIFT_WINDOW cycles are
# recorded. Another layout is measured with, for example,
# FLOW_DIR=build/eco/flow ROUTED=12_eco.
LIB_TYPICAL       = $(strip $(call cell_libs,TT) $(MACRO_LIBS))
SHIFT_DIR         = $(FLOW_DIR)/shift_power
SHIFT_SPEF        = $(FINAL_SPEF)
SHIFT_SAIF        = $(SHIFT_DIR)/shift.saif
SHIFT_INPUTS      = $(FLOW_DIR)/$(ROUTED).odb $(FLOW_DIR)/$(ROUTED).v $(SHIFT_SPEF) $(SCAN_CHAINS)
SHIFT_SEED        = 1
SHIFT_WINDOW      = 1920
SHIFT_SUPPLY      = 0.7
SHIFT_IR_LIMIT    = 2.5
SHIFT_UNANNOTATED = 0.1
SHIFT_POWER       = python3 scripts/shift_power.py
SHIFT_REPORT      = $(SHIFT_POWER) report --saif $(SHIFT_SAIF) --chains $(SCAN_CHAINS) --window $(SHIFT_WINDOW) \
                    --layout $(FLOW_DIR)/$(ROUTED) --spef $(SHIFT_SPEF) --supply $(SHIFT_SUPPLY) \
                    --unannotated-max $(SHIFT_UNANNOTATED)

# One layout session: SAIF scope and work folder. The grid is fed at the
# landing points of the sign-off configuration, and every macro draws its
# Liberty power plus the allowance of the locked limits.
define shift_session
	$(SHIFT_POWER) inputs --sources signoff/power_sources.toml --limits signoff/fordyce_dpd.limits.toml \
	  --supply $(SHIFT_SUPPLY) --work $(2)
	@/usr/bin/time -f "shift_power %e s %M kB" -a -o $(FLOW_DIR)/times.log \
	  env MODE_SDC=constraints/shift.sdc LIB_TYPICAL="$(LIB_TYPICAL)" SHIFT_SPEF=$(SHIFT_SPEF) \
	  SHIFT_SAIF=$(SHIFT_SAIF) SHIFT_SCOPE=$(1) SHIFT_WORK=$(2) SHIFT_SUPPLY=$(SHIFT_SUPPLY) \
	  $(LAYOUT_CMD) $(FLOW_SCRIPTS)/shift_power.tcl > $(2)/session.log 2>&1 || \
	  { grep -E 'ERROR|Error' $(2)/session.log | head -n 20; echo "shift power session failed, see $(2)/session.log"; exit 1; }
	@if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(2)/session.log; then \
	  echo "shift power: a constraint matches nothing"; exit 1; \
	fi
endef

shift-power:
	@for file in $(SHIFT_INPUTS); do \
	  test -f $$file || { echo "shift-power: no $$file, which make route and make $(FINAL_SPEF) build"; exit 1; }; \
	done
	@rm -rf $(SHIFT_DIR) && mkdir -p $(SHIFT_DIR)
	/usr/bin/time -f "shift_simulation %e s %M kB" -a -o $(FLOW_DIR)/times.log \
	  $(SCAN_FLUSH) --netlist $(FLOW_DIR)/$(ROUTED).v --chains $(SCAN_CHAINS) --work $(SHIFT_DIR) --timeout 1200 \
	  --pattern random --seed $(SHIFT_SEED) --window $(SHIFT_WINDOW) --activity "$(SIM_ACTIVITY)"
	$(call shift_session,scan_flush_tb/dut,$(SHIFT_DIR))
	$(SHIFT_REPORT) --work $(SHIFT_DIR) --ir-limit $(SHIFT_IR_LIMIT) --out $(FLOW_DIR)/shift_power.rpt

# The activity read one level too high annotates no pin and must fail the
# report, and so must the layout's own results against a tenth of the IR limit.
SHIFT_CASE = $(SHIFT_DIR)/unannotated

shift-power-fails:
	@test -f $(SHIFT_SAIF) -a -f $(SHIFT_DIR)/power.json || { echo "shift-power-fails: run make shift-power first"; exit 1; }
	@rm -rf $(SHIFT_CASE) && mkdir -p $(SHIFT_CASE)
	$(call shift_session,scan_flush_tb,$(SHIFT_CASE))
	@if $(SHIFT_REPORT) --work $(SHIFT_CASE) --ir-limit $(SHIFT_IR_LIMIT) > $(SHIFT_CASE).log 2>&1; then \
	  cat $(SHIFT_CASE).log; echo "shift_power passed an activity file that annotates nothing"; exit 1; \
	fi
	@echo "shift_power failed an activity file that annotates nothing, as it must:"
	@grep -E '^FAIL  [0-9]+ of [0-9]+ pins' $(SHIFT_CASE).log || \
	  { cat $(SHIFT_CASE).log; echo "shift_power failed without the expected line"; exit 1; }
	@limit=$$(python3 -c 'print($(SHIFT_IR_LIMIT) / 10)'); \
	if $(SHIFT_REPORT) --work $(SHIFT_DIR) --ir-limit $$limit > $(SHIFT_DIR)/tight.log 2>&1; then \
	  cat $(SHIFT_DIR)/tight.log; echo "shift_power passed the IR drop against $$limit%"; exit 1; \
	fi; \
	echo "shift_power failed the IR drop against $$limit%, as it must:"; \
	[ $$(grep -c -E '^FAIL  (VDD|VSS) drops' $(SHIFT_DIR)/tight.log) -eq 2 ] && grep '^FAIL' $(SHIFT_DIR)/tight.log || \
	  { cat $(SHIFT_DIR)/tight.log; echo "shift_power did not fail both rails"; exit 1; }

# ------------------------------------------------------------------
# Closure reading
# ------------------------------------------------------------------

.PHONY: closure-report closure-record closure-report-fails

# Worst paths of the routed layout by mode and corner, what a period shorter
# by the factor CLOSURE_SCALE, or CLOSURE_PERIOD in ps, would break in func_a,
# and the cells that each step added or resized, from the stage databases. A
# stage's entry names how the design repair that started from it is checked
# against the limits: before or after the tree.
CLOSURE_DIR    = $(FLOW_DIR)/closure
CLOSURE_PATHS  = 10
CLOSURE_GROUPS = 15
CLOSURE_SCALE  = 0.95
CLOSURE_PERIOD = $(shell python3 -c 'print(round($(RF_PERIOD) * $(CLOSURE_SCALE), 2))')
CLOSURE_STAGES = 3_scan_swap:none 4_place:none 5_scan_stitch:placed 6_detail_place:none 7_cts:tree \
                 8_cts_repair:tree 9_global_route:none 10_detail_route:none \
                 $(if $(filter 11_vt_recover,$(ROUTED)),11_vt_recover:none)
CLOSURE_REPORT = python3 scripts/closure_report.py --paths $(CLOSURE_PATHS) --groups $(CLOSURE_GROUPS)
CLOSURE_CASES  = tests/cases/closure

closure-report: $(FINAL_SPEF)
	@rm -rf $(CLOSURE_DIR) && mkdir -p $(CLOSURE_DIR)
	@for entry in $(CLOSURE_STAGES); do \
	  set -- $$(echo $$entry | tr : ' '); \
	  STAGE=$$1 LIMITS=$$2 CLOSURE_DIR=$(CLOSURE_DIR) \
	    $(LAYOUT_CMD) $(FLOW_SCRIPTS)/closure_cells.tcl > $(CLOSURE_DIR)/$$1.cells.log 2>&1 || \
	    { echo "cells of $$1 could not be read, see $(CLOSURE_DIR)/$$1.cells.log"; exit 1; }; \
	done
	@for mode in $(MODES); do for corner in slow fast; do \
	  MODE=$$mode MODE_SDC=constraints/$$mode.sdc CORNER=$$corner CLOSURE_DIR=$(CLOSURE_DIR) \
	  CLOSURE_PATHS=$(CLOSURE_PATHS) $(LAYOUT_CMD) $(FLOW_SCRIPTS)/closure_timing.tcl \
	    > $(CLOSURE_DIR)/$$mode.$$corner.log 2>&1 || \
	    { echo "timing of $$mode at $$corner failed, see $(CLOSURE_DIR)/$$mode.$$corner.log"; exit 1; }; \
	done; done
	@RF_PERIOD=$(CLOSURE_PERIOD) MODE=func_a CLOSURE_TAG=func_a_short MODE_SDC=constraints/func_a.sdc CORNER=slow \
	  CLOSURE_DIR=$(CLOSURE_DIR) CLOSURE_PATHS=$(CLOSURE_PATHS) CLOSURE_SLACK_MAX=0 \
	  $(LAYOUT_CMD) $(FLOW_SCRIPTS)/closure_timing.tcl \
	    > $(CLOSURE_DIR)/func_a_short.slow.log 2>&1 || \
	    { echo "timing of func_a at the shorter period failed, see $(CLOSURE_DIR)/func_a_short.slow.log"; exit 1; }
	$(CLOSURE_REPORT) --routed $(ROUTED) --dir $(CLOSURE_DIR) --out $(FLOW_DIR)/closure.rpt

# The tables of the closure record are rewritten from the last report.
CLOSURE_RECORD = runs/15_closure_reading.rst

closure-record:
	python3 scripts/closure_record.py --report $(FLOW_DIR)/closure.rpt --record $(CLOSURE_RECORD)

# The report must pass a small complete case and fail each broken copy of it.
# A broken case holds only the files that differ from the good one.
closure-report-fails: | $(FLOW_DIR)
	@$(CLOSURE_REPORT) --dir $(CLOSURE_CASES)/good --out $(FLOW_DIR)/closure_good.rpt > $(FLOW_DIR)/closure_good.log 2>&1 || \
	  { cat $(FLOW_DIR)/closure_good.log; echo "closure_report failed the good case"; exit 1; }
	@for case in $(CLOSURE_CASES)/bad_*; do \
	  work=$(FLOW_DIR)/closure_cases/$$(basename $$case); \
	  rm -rf $$work && mkdir -p $$work && cp $(CLOSURE_CASES)/good/* $$work/ && cp $$case/* $$work/ || exit 1; \
	  if $(CLOSURE_REPORT) --dir $$work --out $$work.rpt > $$work.log 2>&1; then \
	    echo "closure_report passed the bad case $$case"; exit 1; \
	  fi; \
	  echo "closure_report failed $$case as it must:"; grep FAIL $$work.log; \
	done
	@cp $(CLOSURE_RECORD) $(FLOW_DIR)/closure_cases/record.rst
	@python3 scripts/closure_record.py --report $(FLOW_DIR)/closure_good.rpt \
	  --record $(FLOW_DIR)/closure_cases/record.rst > $(FLOW_DIR)/closure_cases/record.log 2>&1 || \
	  { cat $(FLOW_DIR)/closure_cases/record.log; echo "closure_record failed the good case"; exit 1; }
	@head -n 40 $(FLOW_DIR)/closure_good.rpt > $(FLOW_DIR)/closure_cases/cut.rpt
	@if python3 scripts/closure_record.py --report $(FLOW_DIR)/closure_cases/cut.rpt \
	     --record $(FLOW_DIR)/closure_cases/record.rst > $(FLOW_DIR)/closure_cases/record.log 2>&1; then \
	  echo "closure_record passed a cut report"; exit 1; \
	fi
	@echo "closure_record failed a cut report as it must:"; grep FAIL $(FLOW_DIR)/closure_cases/record.log

# scan_en changes between shift and capture, and only the flow's merged
# constraints time it; a tester edge late in the shift cycle must fail.
.PHONY: scan-enable-timing scan-enable-timing-fails

scan-enable-timing: $(FINAL_SPEF)
	@for corner in slow fast; do \
	  CORNER=$$corner $(LAYOUT_CMD) $(FLOW_SCRIPTS)/scan_enable_timing.tcl > $(FLOW_DIR)/scan_enable.$$corner.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)  ' $(FLOW_DIR)/scan_enable.$$corner.log || \
	    { echo "scan_enable_timing gave no verdict at $$corner, see $(FLOW_DIR)/scan_enable.$$corner.log"; exit 1; }; \
	  [ $$status -eq 0 ] || exit 1; \
	done

scan-enable-timing-fails: $(FINAL_SPEF)
	@if CORNER=slow SCAN_ENABLE_DELAY=9900 $(LAYOUT_CMD) $(FLOW_SCRIPTS)/scan_enable_timing.tcl \
	     > $(FLOW_DIR)/scan_enable_late.log 2>&1; then \
	  grep -E '^(PASS|FAIL)  ' $(FLOW_DIR)/scan_enable_late.log; echo "scan_enable_timing passed a late tester edge"; exit 1; \
	fi
	@echo "scan_enable_timing failed a late tester edge, as it must:"
	@grep -E '^FAIL  scan_en  slow  setup' $(FLOW_DIR)/scan_enable_late.log || \
	  { tail -n 20 $(FLOW_DIR)/scan_enable_late.log; echo "scan_enable_timing failed without a verdict"; exit 1; }

equiv-flow: place
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FLOW_DIR)/6_detail_place.v EQUIV_DIR=$(FLOW_DIR)/equiv

# The picture is drawn by KLayout from the merged GDS, with the macros, unit
# regions and bands of the floorplan and the clock pins and tree root of the
# routed DEF. KLayout runs with a hidden view and an offscreen display, because
# without a Qt session (-zz) it crashes on the first label.
PICTURE_PNG  = doc/layout.png
PICTURE_MARK =
PICTURE_SPARES = $(FLOW_DIR)/spare_cells.json

picture: $(FINAL_GDS)
	PICTURE_GDS=$(FINAL_GDS) PICTURE_LAYERS=$(PLATFORM_DIR)/KLayout/asap7.lyp PICTURE_PLAN=$(FLOW_DIR)/floorplan.json \
	  PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(PICTURE_PNG) PICTURE_MARK=$(PICTURE_MARK) PICTURE_SPARES=$(PICTURE_SPARES) \
	  QT_QPA_PLATFORM=offscreen \
	  klayout -z -nc -rx -r $(FLOW_SCRIPTS)/picture.py > $(FLOW_DIR)/picture.log 2>&1 || \
	  { tail -n 20 $(FLOW_DIR)/picture.log; exit 1; }

# ------------------------------------------------------------------
# Power breakdown
# ------------------------------------------------------------------

.PHONY: power-leakage power-breakdown power-breakdown-fails

# The breakdown reads the per-instance power and the workload activity of a
# whole sign-off run on the routed layout, and adds the leakage at SS.
POWER_DIR      = $(FLOW_DIR)/power
POWER_SIGNOFF ?= build/signoff/$(DESIGN)
POWER_LEAKAGE  = $(POWER_DIR)/leakage_ss.tsv
POWER_REPORT   = $(POWER_DIR)/breakdown.rpt
POWER_CASES    = tests/cases/power
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --limits signoff/$(DESIGN).limits.toml \
  --fill-cells "$(FILL_CELLS)"

$(POWER_LEAKAGE): $(FLOW_DIR)/$(ROUTED).odb scripts/power_leakage.tcl
	@mkdir -p $(POWER_DIR)
	LEAKAGE_LIBS="$(LIB_SLOW)" LEAKAGE_DEF=$(FINAL_DEF) LEAKAGE_TSV=$@.part \
	  $(LAYOUT_CMD) scripts/power_leakage.tcl > $(POWER_DIR)/leakage_ss.log 2>&1 || \
	  { tail -n 20 $(POWER_DIR)/leakage_ss.log; exit 1; }
	mv $@.part $@

power-leakage: $(POWER_LEAKAGE)

power-breakdown: $(POWER_LEAKAGE)
	$(POWER_BREAKDOWN) --instances $(POWER_SIGNOFF)/power/instances.tsv \
	  --activity $(POWER_SIGNOFF)/activity/activity.tcl --def $(FINAL_DEF) --leakage-ss $(POWER_LEAKAGE) \
	  --report $(POWER_REPORT)

# The breakdown must read a small complete case, with its activity in either
# form and to the same report, and refuse each broken copy of it. A broken
# case that holds a table of pin activity is read in that form.
power-breakdown-fails: | $(FLOW_DIR)
	@for form in tcl tsv; do \
	  activity="--activity $(POWER_CASES)/activity.tcl"; \
	  if [ $$form = tsv ]; then activity="--activity-tsv $(POWER_CASES)/activity.tsv"; fi; \
	  $(POWER_BREAKDOWN) --instances $(POWER_CASES)/instances.tsv $$activity \
	    --def $(POWER_CASES)/small.def --leakage-ss $(POWER_CASES)/leakage_ss.tsv \
	    --report $(FLOW_DIR)/power_case.$$form.rpt > $(FLOW_DIR)/power_case.log 2>&1 || \
	    { cat $(FLOW_DIR)/power_case.log; echo "power_breakdown failed the good case ($$form)"; exit 1; }; \
	done
	@diff <(grep -v '^activity ' $(FLOW_DIR)/power_case.tcl.rpt) <(grep -v '^activity ' $(FLOW_DIR)/power_case.tsv.rpt) || \
	  { echo "power_breakdown read the two forms of the good case differently"; exit 1; }
	@for case in $(POWER_CASES)/bad_*; do \
	  name=$$(basename $$case); work=$(FLOW_DIR)/power_cases/$$name; \
	  rm -rf $$work && mkdir -p $$work && cp $(POWER_CASES)/*.* $$work/ && cp $$case/* $$work/ || exit 1; \
	  activity="--activity $$work/activity.tcl"; \
	  if [ -f $$case/activity.tsv ]; then activity="--activity-tsv $$work/activity.tsv"; fi; \
	  if $(POWER_BREAKDOWN) --instances $$work/instances.tsv $$activity --def $$work/small.def \
	       --leakage-ss $$work/leakage_ss.tsv --report $$work/breakdown.rpt > $$work.log 2>&1; then \
	    echo "power_breakdown passed the bad case $$name"; exit 1; \
	  fi; \
	  echo "power_breakdown refused $$name as it must:"; grep FAIL $$work.log; \
	done

# ------------------------------------------------------------------
# Power estimate before routing
# ------------------------------------------------------------------

.PHONY: power-estimate power-estimate-fails power-estimate-scope-fails

# The workload run of the top-level testbench on a stage's netlist, recorded
# over the whole run, and the power of the stage's database at TT with that
# activity and func_a. Wires are estimated from the placement before global
# routing and from the global routes after it, and the routed stage reads the
# extracted parasitics. Another layout or parasitics are measured with, for
# example, FLOW_DIR=build/eco/flow STAGE=12_eco ESTIMATE_PARASITICS=placement.
STAGE               ?= 6_detail_place
ESTIMATE_NUMBER      = $(firstword $(subst _, ,$(STAGE)))
ESTIMATE_DIR         = $(POWER_DIR)/estimate.$(STAGE)
ESTIMATE_SPEF       ?= $(FINAL_SPEF)
ESTIMATE_TREE        = $(shell [ "$(ESTIMATE_NUMBER)" -ge 7 ] 2>/dev/null && echo 1 || echo 0)
ESTIMATE_PARASITICS ?= $(shell n=$(ESTIMATE_NUMBER); \
  if [ "$$n" -lt 9 ] 2>/dev/null; then echo placement; \
  elif [ "$$n" -eq 9 ]; then echo global; else echo spef:$(ESTIMATE_SPEF); fi)
ESTIMATE_KIND        = $(firstword $(subst :, ,$(ESTIMATE_PARASITICS)))
ESTIMATE_WORK        = $(ESTIMATE_DIR)/$(ESTIMATE_KIND)
ESTIMATE_REPORT      = $(POWER_DIR)/estimate.$(STAGE).rpt
ESTIMATE_RUN         = $(ESTIMATE_DIR)/workload
ESTIMATE_SAIF        = $(ESTIMATE_RUN)/workload.saif
ESTIMATE_SCOPE       = $(BENCH_TOP)/dut
ESTIMATE_UNANNOTATED = 0.1
ESTIMATE_NETLIST     = $(or $(wildcard $(FLOW_DIR)/$(STAGE).v),$(ESTIMATE_DIR)/$(STAGE).v)
ESTIMATE_MODELS      = $(wildcard $(BENCH_MODELS)) tests/scan_cells.sv
WORKLOAD_ACTIVITY    = python3 scripts/workload_activity.py
ESTIMATE_CHECK       = $(WORKLOAD_ACTIVITY) check --unannotated-max $(ESTIMATE_UNANNOTATED) \
                       --parasitics $(ESTIMATE_PARASITICS) --tree $(ESTIMATE_TREE)

# One layout session: SAIF scope and work folder
define estimate_session
	@/usr/bin/time -f "%e" -o $(2)/session.time \
	  env STAGE=$(STAGE) MODE_SDC=constraints/func_a.sdc LIB_TYPICAL="$(LIB_TYPICAL)" TREE_BUILT=$(ESTIMATE_TREE) \
	  PARASITICS=$(ESTIMATE_PARASITICS) ESTIMATE_SAIF=$(ESTIMATE_SAIF) ESTIMATE_SCOPE=$(1) ESTIMATE_WORK=$(2) \
	  $(LAYOUT_CMD) $(FLOW_SCRIPTS)/power_estimate.tcl > $(2)/session.log 2>&1 || \
	  { grep -E 'ERROR|Error' $(2)/session.log | head -n 20; echo "power estimate session failed, see $(2)/session.log"; exit 1; }
	@echo "power_estimate $(STAGE) $$(cat $(2)/session.time) s" >> $(FLOW_DIR)/times.log
	@if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(2)/session.log; then \
	  echo "power estimate: a constraint matches nothing"; exit 1; \
	fi
endef

# A stage that writes no netlist (9_global_route) is written out from its database.
$(ESTIMATE_DIR)/$(STAGE).v: $(FLOW_DIR)/$(STAGE).odb
	@mkdir -p $(ESTIMATE_DIR)
	ESTIMATE_NETLIST=$@.part STAGE=$(STAGE) LIB_TYPICAL="$(LIB_TYPICAL)" $(LAYOUT_CMD) $(FLOW_SCRIPTS)/power_estimate.tcl \
	  > $(ESTIMATE_DIR)/netlist.log 2>&1 || { tail -n 20 $(ESTIMATE_DIR)/netlist.log; exit 1; }
	mv $@.part $@

$(ESTIMATE_SAIF): $(FLOW_DIR)/$(STAGE).odb $(ESTIMATE_NETLIST) $(BENCH_DESIGN) $(BENCH_DIR)/dpd_tb_pkg.sv $(BENCH_DIR)/fordyce_dpd_tb.sv \
                  $(ESTIMATE_MODELS) scripts/workload_activity.py scripts/scan_flush.py
	@mkdir -p $(ESTIMATE_RUN)
	/usr/bin/time -f "power_estimate_simulation $(STAGE) %e s %M kB" -a -o $(FLOW_DIR)/times.log \
	  $(WORKLOAD_ACTIVITY) simulate --netlist $(ESTIMATE_NETLIST) --work $(ESTIMATE_RUN) \
	  --kit $(PLATFORM_DIR)/verilog/stdcell --simulator "$(NETLIST_BENCH_CMD)" --activity "$(SIM_ACTIVITY)"

$(ESTIMATE_DIR)/leakage_ss.tsv: $(FLOW_DIR)/$(STAGE).odb scripts/power_leakage.tcl
	@mkdir -p $(ESTIMATE_DIR)
	LEAKAGE_LIBS="$(LIB_SLOW)" LEAKAGE_DEF=$(FLOW_DIR)/$(STAGE).def LEAKAGE_TSV=$@.part \
	  $(LAYOUT_CMD) scripts/power_leakage.tcl > $(ESTIMATE_DIR)/leakage_ss.log 2>&1 || \
	  { tail -n 20 $(ESTIMATE_DIR)/leakage_ss.log; exit 1; }
	mv $@.part $@

# The estimate is the breakdown of the session's power with the run's own
# section after it, which the check writes only when run and annotation pass.
power-estimate: $(ESTIMATE_SAIF) $(ESTIMATE_DIR)/leakage_ss.tsv $(patsubst spef:%,%,$(filter spef:%,$(ESTIMATE_PARASITICS)))
	@case "$(ESTIMATE_PARASITICS)" in placement|global|spef:?*) ;; \
	  *) echo "power-estimate: no parasitics for $(STAGE) ($(ESTIMATE_PARASITICS))"; exit 1;; esac
	@rm -rf $(ESTIMATE_WORK) $(ESTIMATE_REPORT) && mkdir -p $(ESTIMATE_WORK)
	$(call estimate_session,$(ESTIMATE_SCOPE),$(ESTIMATE_WORK))
	$(ESTIMATE_CHECK) --work $(ESTIMATE_WORK) --simulation $(ESTIMATE_RUN) --netlist $(ESTIMATE_NETLIST) \
	  --summary $(ESTIMATE_WORK)/activity.rpt
	$(POWER_BREAKDOWN) --instances $(ESTIMATE_WORK)/instances.tsv --activity-tsv $(ESTIMATE_WORK)/pins.tsv \
	  --def $(FLOW_DIR)/$(STAGE).def --leakage-ss $(ESTIMATE_DIR)/leakage_ss.tsv --report $(ESTIMATE_WORK)/breakdown.rpt \
	  --title "Power estimate of $(STAGE) with the workload's activity, parasitics $(ESTIMATE_PARASITICS)" \
	  > $(ESTIMATE_WORK)/breakdown.log || { grep FAIL $(ESTIMATE_WORK)/breakdown.log; exit 1; }
	cat $(ESTIMATE_WORK)/breakdown.rpt $(ESTIMATE_WORK)/activity.rpt > $(ESTIMATE_REPORT)
	@sed -n '/^Totals/,/^Power by unit/p' $(ESTIMATE_REPORT) | head -n -1
	@cat $(ESTIMATE_WORK)/activity.rpt
	@echo "power-estimate: report $(ESTIMATE_REPORT)"

# The check must pass a small complete case and fail each broken copy of it
# with the expected line. A broken case holds only the files that differ.
ESTIMATE_CASES     = tests/cases/estimate
ESTIMATE_CASE_WORK = $(FLOW_DIR)/estimate_cases
ESTIMATE_CASE      = $(WORKLOAD_ACTIVITY) check --unannotated-max $(ESTIMATE_UNANNOTATED) --parasitics placement \
                     --tree 0 --netlist case.v

power-estimate-fails:
	@rm -rf $(ESTIMATE_CASE_WORK) && mkdir -p $(ESTIMATE_CASE_WORK)
	@$(ESTIMATE_CASE) --work $(ESTIMATE_CASES)/good --simulation $(ESTIMATE_CASES)/good \
	  --summary $(ESTIMATE_CASE_WORK)/good.rpt > $(ESTIMATE_CASE_WORK)/good.log 2>&1 && \
	  test -s $(ESTIMATE_CASE_WORK)/good.rpt || \
	  { cat $(ESTIMATE_CASE_WORK)/good.log; echo "workload_activity failed the good case"; exit 1; }
	@for case in $(ESTIMATE_CASES)/bad_*; do \
	  name=$$(basename $$case); work=$(ESTIMATE_CASE_WORK)/$$name; \
	  mkdir -p $$work && cp $(ESTIMATE_CASES)/good/* $$work/ && cp $$case/* $$work/ || exit 1; \
	  if $(ESTIMATE_CASE) --work $$work --simulation $$work --summary $$work/activity.rpt > $$work.log 2>&1; then \
	    echo "workload_activity passed the bad case $$name"; exit 1; \
	  fi; \
	  if [ -f $$work/activity.rpt ]; then echo "workload_activity wrote a report for the bad case $$name"; exit 1; fi; \
	  echo "workload_activity failed $$name as it must:"; \
	  grep -E -f $$case/expected $$work.log || \
	    { cat $$work.log; echo "workload_activity failed $$name without the expected line"; exit 1; }; \
	done

# On the layout itself, the activity read one level too high annotates no pin
# and must fail the check.
ESTIMATE_SCOPE_CASE = $(ESTIMATE_DIR)/scope_case

power-estimate-scope-fails:
	@test -f $(ESTIMATE_SAIF) -a -f $(ESTIMATE_REPORT) || \
	  { echo "power-estimate-scope-fails: run make power-estimate STAGE=$(STAGE) first"; exit 1; }
	@rm -rf $(ESTIMATE_SCOPE_CASE) && mkdir -p $(ESTIMATE_SCOPE_CASE)
	$(call estimate_session,$(BENCH_TOP),$(ESTIMATE_SCOPE_CASE))
	@if $(ESTIMATE_CHECK) --work $(ESTIMATE_SCOPE_CASE) --simulation $(ESTIMATE_RUN) --netlist $(ESTIMATE_NETLIST) \
	     --summary $(ESTIMATE_SCOPE_CASE)/activity.rpt > $(ESTIMATE_SCOPE_CASE).log 2>&1; then \
	  cat $(ESTIMATE_SCOPE_CASE).log; echo "workload_activity passed an activity file that annotates nothing"; exit 1; \
	fi
	@echo "workload_activity failed an activity file that annotates nothing, as it must:"
	@grep -E '^FAIL  [0-9]+ of [0-9]+ pins' $(ESTIMATE_SCOPE_CASE).log || \
	  { cat $(ESTIMATE_SCOPE_CASE).log; echo "workload_activity failed without the expected line"; exit 1; }

# ------------------------------------------------------------------
# CI
# ------------------------------------------------------------------

ci-flow:
	bash scripts/ci.sh flow

ci:
	bash scripts/ci.sh all

# ------------------------------------------------------------------
# Later stages
# ------------------------------------------------------------------

# The routed layout from the committed files, the project's own checks and the
# whole sign-off, one after the other; SIGNOFF_ARGS=--record renews runs/signoff.csv
signoff:
	bash scripts/ci.sh signoff

clean-flow:
	rm -rf $(FLOW_DIR)

