# ------------------------------------------------------------------
# Makefile  Synthesis, layout flow, checks and CI of fordyce_dpd
# ------------------------------------------------------------------

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include flow/settings.mk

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
export CTS_BUFFERS CTS_ROOT_BUFFER CTS_WIRE_LAYER CTS_ARGS CTS_MACRO_REACH CLOCK_ROOT_PIN

# ------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, whatever their dates.
COMMON_INPUTS = flow/load.tcl flow/stage.tcl flow/settings.mk Makefile
STAGE_TEXT    = $(LEF_FILES) $(LIB_SLOW) $(LIB_FAST)

FLOORPLAN_INPUTS = $(NETLIST) $(FLOW_SDC) $(RTL_SOURCES) flow/floorplan.py flow/flowlib.py flow/scan.py \
                   flow/1_floorplan.tcl $(COMMON_INPUTS)

define stage_rule
$(STAMP_DIR)/$(1).sum: $(STAMP_DIR)/$(2).sum $(3) FORCE
	@$(STAMP) $$@ --text "$(STAGE_TEXT)" $(STAMP_DIR)/$(2).sum $(FLOW_SDC) flow/$(1).tcl $(3) $(COMMON_INPUTS)

$(FLOW_DIR)/$(1).odb: $(STAMP_DIR)/$(1).sum | $(FLOW_DIR)/$(2).odb
endef

# Runs one stage and fails on any constraint that matches nothing.
define run_stage
	@echo "stage $(1)"
	@start=$$(date +%s); \
	$(LAYOUT_CMD) $(FLOW_SCRIPTS)/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/times.log; \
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

.PHONY: FORCE floorplan place picture place-global cts-trial timing-place timing-cts early check-floorplan check-floorplan-fails \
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

$(eval $(call stage_rule,7_cts_trial,6_detail_place,flow/cts_latency.tcl $(addprefix constraints/,$(addsuffix .sdc,$(MODES)))))
$(FLOW_DIR)/7_cts_trial.odb:
	$(call run_stage,7_cts_trial)
	@for mode in $(MODES); do \
	  MODE=$$mode MODE_SDC=constraints/$$mode.sdc $(LAYOUT_CMD) $(FLOW_SCRIPTS)/cts_latency.tcl \
	    > $(FLOW_DIR)/7_cts_trial.$$mode.log 2>&1 || { echo "insertion report of $$mode failed"; rm -f $@; exit 1; }; \
	  grep '^insertion' $(FLOW_DIR)/7_cts_trial.$$mode.log; \
	done

# One session a mode and corner, as sign-off reads them: slow for setup, fast for hold
define mode_timing
	@for mode in $(MODES); do for corner in slow fast; do \
	  STAGE=$(1) MODE=$$mode MODE_SDC=constraints/$$mode.sdc CORNER=$$corner TREE_BUILT=$(2) \
	    $(LAYOUT_CMD) $(FLOW_SCRIPTS)/mode_timing.tcl > $(FLOW_DIR)/$(1).$$mode.$$corner.log 2>&1 || \
	    { echo "timing of $$mode at $$corner failed, see $(FLOW_DIR)/$(1).$$mode.$$corner.log"; exit 1; }; \
	  head -n 1 $(FLOW_DIR)/$(1).$$mode.$$corner.sum; \
	done; done
endef

timing-place: place
	$(call mode_timing,6_detail_place,0)

timing-cts: cts-trial
	$(call mode_timing,7_cts_trial,1)

floorplan: $(FLOW_DIR)/3_scan_swap.odb
place-global: $(FLOW_DIR)/5_scan_stitch.odb
place: $(FLOW_DIR)/6_detail_place.odb
cts-trial: $(FLOW_DIR)/7_cts_trial.odb

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

PLACED_DEF = $(FLOW_DIR)/6_detail_place.def
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --settings flow/settings.mk \
  --plan $(FLOW_DIR)/floorplan.json --chains $(FLOW_DIR)/scan_chains.json

early: place
	signoff run $(SIGNOFF) --early $(PLACED_DEF)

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

equiv-flow: place
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FLOW_DIR)/6_detail_place.v EQUIV_DIR=$(FLOW_DIR)/equiv

# The picture is drawn by openroad, since the layout tool draws none.
PICTURE_PNG = doc/layout.png

picture: place
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(PICTURE_PNG) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit -gui $(FLOW_SCRIPTS)/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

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

route signoff:
	@echo "$@: not part of the flow yet"; exit 1

clean-flow:
	rm -rf $(FLOW_DIR)
