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
ROUTED       = 10_detail_route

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

export FLOW_HOME PLATFORM_DIR DESIGN FLOW_DIR FLOW_SCRIPTS FLOW_SDC NETLIST THREADS
export LEF_FILES LIB_SLOW LIB_FAST SITE TAP_CELL TAP_DISTANCE DONT_USE_CELLS
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER PIN_LAYER_HOR PIN_LAYER_VER PLACE_DENSITY
export CTS_BUFFERS CTS_ROOT_BUFFER CTS_WIRE_LAYER CTS_ARGS CTS_MACRO_REACH CTS_MACRO_TRIES CTS_MACRO_SLOPE CTS_MACRO_GATES CLOCK_ROOT_PIN
export ROUTED SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT RECOVER_MARGIN CLOCK_MIN_LAYER ROUTE_ADJUST ROUTE_ADJUST_M2 ROUTE_ITERATIONS REGFILE_PIN_COLUMN FILL_CELLS

# ------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, whatever their dates.
COMMON_INPUTS = flow/load.tcl flow/stage.tcl flow/settings.mk
STAGE_TEXT    = $(LEF_FILES) $(LIB_SLOW) $(LIB_FAST)

FLOORPLAN_INPUTS = $(NETLIST) $(FLOW_SDC) $(RTL_SOURCES) flow/floorplan.py flow/flowlib.py flow/scan.py \
                   flow/1_floorplan.tcl $(COMMON_INPUTS)

define stage_rule
$(STAMP_DIR)/$(1).sum: $(STAMP_DIR)/$(2).sum $(3) FORCE
	@$(STAMP) $$@ --text "$(STAGE_TEXT)" $(STAMP_DIR)/$(2).sum $(FLOW_SDC) flow/$(1).tcl $(3) $(COMMON_INPUTS)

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

.PHONY: FORCE floorplan place picture place-global cts cts-repair global-route timing-place timing-cts timing-global timing-route gds views latency-report views-check views-check-fails views-check-timing-fails clock-report check-clock-fails check-cells check-cells-fails pin-table pin-table-fails early check-floorplan check-floorplan-fails \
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

$(eval $(call stage_rule,4_place,3_scan_swap,))
$(FLOW_DIR)/4_place.odb:
	$(call run_stage,4_place)

$(eval $(call stage_rule,5_scan_stitch,4_place,flow/scan.py flow/flowlib.py))
$(FLOW_DIR)/5_scan_stitch.odb:
	python3 flow/scan.py stitch --def $(FLOW_DIR)/4_place.def --settings flow/settings.mk \
	  --tcl $(FLOW_DIR)/scan_chains.tcl --json $(FLOW_DIR)/scan_chains.json
	$(call run_stage,5_scan_stitch)

$(eval $(call stage_rule,6_detail_place,5_scan_stitch,))
$(FLOW_DIR)/6_detail_place.odb:
	$(call run_stage,6_detail_place)

# The tree's own clock report reads the mode constraints, but the database
# does not depend on it, so the report's inputs are no inputs of the stage.
$(eval $(call stage_rule,7_cts,6_detail_place,flow/route.mk))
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

$(STAMP_DIR)/11_extract.sum: $(STAMP_DIR)/$(ROUTED).sum flow/11_extract.tcl FORCE
	@$(STAMP) $@ --text "$(STAGE_TEXT)" $(STAMP_DIR)/$(ROUTED).sum flow/11_extract.tcl $(COMMON_INPUTS)

$(FINAL_SPEF): $(STAMP_DIR)/11_extract.sum | $(FLOW_DIR)/$(ROUTED).odb
	$(call run_stage,11_extract)

clock-report: $(FINAL_SPEF)
	@$(call clock_report,$(ROUTED),spef:$(FINAL_SPEF))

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

$(STAMP_DIR)/views.sum: $(STAMP_DIR)/11_extract.sum $(VIEW_INPUTS) FORCE
	@$(STAMP) $@ --text "$(STAGE_TEXT) $(FILL_CELLS)" $(STAMP_DIR)/11_extract.sum $(VIEW_INPUTS)

# One session of the views script: step, mode and corner. A constraint that
# matches nothing fails the step.
define view_step
	VIEW_STEP=$(1) MODE=$(2) CORNER=$(3) VIEW_DIR=$(VIEW_DIR) VIEW_WORK=$(VIEW_WORK) \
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

floorplan: $(FLOW_DIR)/3_scan_swap.odb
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
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --settings flow/settings.mk \
  --plan $(FLOW_DIR)/floorplan.json --chains $(FLOW_DIR)/scan_chains.json

SIGNOFF_JOBS ?= 8

early: place
	signoff run $(SIGNOFF) --early $(PLACED_DEF) -j $(SIGNOFF_JOBS)

check-floorplan: place
	$(CHECK_FLOORPLAN) --def $(PLACED_DEF)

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

.PHONY: scan-flush scan-flush-route scan-flush-fails latency latency-fails latency-report latency-report-fails

SCAN_CHAINS   = $(FLOW_DIR)/scan_chains.json
SCAN_FLUSH    = python3 scripts/scan_flush.py --simulator "$(SIM_CMD)" --kit $(PLATFORM_DIR)/verilog/stdcell \
                --chains $(SCAN_CHAINS)
SCAN_CUT_DIR  = $(FLOW_DIR)/scan_flush_cut
LATENCY       = python3 scripts/latency_report.py --liberty $(LIB_SLOW)
LATENCY_CASES = tests/cases/latency

scan-flush: place
	$(SCAN_FLUSH) --netlist $(FLOW_DIR)/6_detail_place.v --work $(FLOW_DIR)/scan_flush

scan-flush-route: route
	$(SCAN_FLUSH) --netlist $(FLOW_DIR)/$(ROUTED).v --work $(FLOW_DIR)/scan_flush_route

# A chain one flop short must fail the flush, and no other chain may.
scan-flush-fails: place
	python3 scripts/scan_cut.py --netlist $(FLOW_DIR)/6_detail_place.v --chains $(SCAN_CHAINS) --chain 3 \
	  --out $(SCAN_CUT_DIR)/cut.v
	@if $(SCAN_FLUSH) --netlist $(SCAN_CUT_DIR)/cut.v --work $(SCAN_CUT_DIR) > $(SCAN_CUT_DIR)/flush.log 2>&1; then \
	  cat $(SCAN_CUT_DIR)/flush.log; echo "scan_flush passed the cut chain"; exit 1; \
	fi
	@cat $(SCAN_CUT_DIR)/flush.log
	@grep -q '^FAIL  scan_in\[3\]' $(SCAN_CUT_DIR)/flush.log && [ $$(grep -c '^FAIL' $(SCAN_CUT_DIR)/flush.log) -eq 1 ] || \
	  { echo "scan_flush did not fail the cut chain alone"; exit 1; }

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
BENCH_DIR      = tb
BENCH_FILES    = $(RTL_SOURCES) $(sort $(wildcard $(BENCH_DIR)/macros/*.sv)) $(BENCH_DIR)/cells/asap7_cells.sv \
                 $(BENCH_DIR)/dpd_tb_pkg.sv $(BENCH_DIR)/fordyce_dpd_tb.sv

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
# Lockstep against release 1.1
# ------------------------------------------------------------------

.PHONY: lockstep lockstep-fails

# Every testbench run with the current RTL and release 1.1's side by side,
# every output compared at every clock edge. Release 1.1's RTL is taken from
# git, so a clone without that commit fails here.
LOCKSTEP_REFERENCE = 3f312c1
LOCKSTEP_DIR       = build/lockstep
LOCKSTEP_JOBS     := $(shell expr $(THREADS) / 2)
LOCKSTEP = python3 tests/lockstep/run_lockstep.py --simulator "$(BENCH_CMD)" --design $(BENCH_DESIGN) \
  --reference $(LOCKSTEP_REFERENCE) --models $(BENCH_MODELS) --jobs $(LOCKSTEP_JOBS)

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
	  $(SCAN_FLUSH) --netlist $(FLOW_DIR)/$(ROUTED).v --work $(SHIFT_DIR) --timeout 1200 \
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
# by the factor CLOSURE_SCALE would break in func_a, and the cells that each
# step added or resized, from the stage databases. A stage's entry names how
# the design repair that started from it is checked against the limits:
# before or after the tree.
CLOSURE_DIR    = $(FLOW_DIR)/closure
CLOSURE_PATHS  = 10
CLOSURE_SCALE  = 0.95
CLOSURE_STAGES = 3_scan_swap:none 4_place:none 5_scan_stitch:placed 6_detail_place:none 7_cts:tree \
                 8_cts_repair:tree 9_global_route:none 10_detail_route:none
CLOSURE_REPORT = python3 scripts/closure_report.py --paths $(CLOSURE_PATHS)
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
	@awk -v scale=$(CLOSURE_SCALE) '/^set rf_period /{printf "set rf_period %.2f\n", $$3 * scale; count++; next} \
	  {print} END {exit count != 1}' constraints/func_a.sdc > $(CLOSURE_DIR)/func_a_short.sdc || \
	  { echo "constraints/func_a.sdc has no single rf_period"; exit 1; }
	@MODE=func_a CLOSURE_TAG=func_a_short MODE_SDC=$(CLOSURE_DIR)/func_a_short.sdc CORNER=slow \
	  CLOSURE_DIR=$(CLOSURE_DIR) CLOSURE_PATHS=$(CLOSURE_PATHS) CLOSURE_SLACK_MAX=0 \
	  $(LAYOUT_CMD) $(FLOW_SCRIPTS)/closure_timing.tcl \
	    > $(CLOSURE_DIR)/func_a_short.slow.log 2>&1 || \
	    { echo "timing of func_a at the shorter period failed, see $(CLOSURE_DIR)/func_a_short.slow.log"; exit 1; }
	$(CLOSURE_REPORT) --dir $(CLOSURE_DIR) --out $(FLOW_DIR)/closure.rpt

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

equiv-flow: place
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FLOW_DIR)/6_detail_place.v EQUIV_DIR=$(FLOW_DIR)/equiv

# The picture is drawn by KLayout from the merged GDS, with the macros, unit
# regions and bands of the floorplan and the clock pins and tree root of the
# routed DEF. KLayout runs with a hidden view and an offscreen display, because
# without a Qt session (-zz) it crashes on the first label.
PICTURE_PNG  = doc/layout.png
PICTURE_MARK =

picture: $(FINAL_GDS)
	PICTURE_GDS=$(FINAL_GDS) PICTURE_LAYERS=$(PLATFORM_DIR)/KLayout/asap7.lyp PICTURE_PLAN=$(FLOW_DIR)/floorplan.json \
	  PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(PICTURE_PNG) PICTURE_MARK=$(PICTURE_MARK) QT_QPA_PLATFORM=offscreen \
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

# The breakdown must read a small complete case and refuse each broken copy of it.
power-breakdown-fails: | $(FLOW_DIR)
	@$(POWER_BREAKDOWN) --instances $(POWER_CASES)/instances.tsv --activity $(POWER_CASES)/activity.tcl \
	  --def $(POWER_CASES)/small.def --leakage-ss $(POWER_CASES)/leakage_ss.tsv \
	  --report $(FLOW_DIR)/power_case.rpt > $(FLOW_DIR)/power_case.log 2>&1 || \
	  { cat $(FLOW_DIR)/power_case.log; echo "power_breakdown failed the good case"; exit 1; }
	@for case in $(POWER_CASES)/bad_*; do \
	  name=$$(basename $$case); work=$(FLOW_DIR)/power_cases/$$name; \
	  rm -rf $$work && mkdir -p $$work && cp $(POWER_CASES)/*.* $$work/ && cp $$case/* $$work/ || exit 1; \
	  if $(POWER_BREAKDOWN) --instances $$work/instances.tsv --activity $$work/activity.tcl --def $$work/small.def \
	       --leakage-ss $$work/leakage_ss.tsv --report $$work/breakdown.rpt > $$work.log 2>&1; then \
	    echo "power_breakdown passed the bad case $$name"; exit 1; \
	  fi; \
	  echo "power_breakdown refused $$name as it must:"; grep FAIL $$work.log; \
	done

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

