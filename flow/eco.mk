# ------------------------------------------------------------------
# eco.mk  Functional ECO on the routed release
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------

ECO_SYNTH_NETLIST ?= build/eco/synth/fordyce_dpd.v
ECO_RTL           ?= $(dir $(ECO_SYNTH_NETLIST))rtl
ECO_FLOW_DIR      ?= build/eco/flow
ECO_SCOPE         ?= u_analysis
ECO_STAMPS         = $(ECO_FLOW_DIR)/stamps
RELEASE_FLOW_DIR  ?= build/flow
RELEASE_NETLIST   ?= build/synth/$(DESIGN).v
ECO_RELEASE        = $(RELEASE_FLOW_DIR)/10_detail_route
ECO_SCRIPTS        = flow/eco.py flow/eco.tcl $(COMMON_INPUTS) flow/route.mk $(FLOW_SDC)
ECO_PY             = python3 flow/eco.py

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

# The units' regions stand at 50 to 60% after the release's fill is removed,
# so the new cells are spread to the regions' density limit.
ECO_PLACE_DENSITY  = 0.75
ECO_CLOCK_REACH    = 12

export ECO_FLOW_DIR ECO_PLACE_DENSITY ECO_CLOCK_REACH

# One stage of the ECO, logged beside its database like the flow's stages. It
# reads the release from the release's flow folder and writes into its own.
define eco_stage
	@echo "stage $(1)"
	@/usr/bin/time -f "$(1) %e s %M kB" -a -o $(ECO_FLOW_DIR)/times.log \
	  env FLOW_DIR=$(RELEASE_FLOW_DIR) $(LAYOUT_CMD) $(FLOW_SCRIPTS)/$(1).tcl > $(ECO_FLOW_DIR)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ]; then \
	  grep -E 'ERROR|Error' $(ECO_FLOW_DIR)/$(1).log | head -n 20; \
	  echo "stage $(1) failed, see $(ECO_FLOW_DIR)/$(1).log"; exit 1; \
	fi
	@if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(ECO_FLOW_DIR)/$(1).log; then \
	  echo "stage $(1): a constraint matches nothing"; exit 1; \
	fi
endef

.PHONY: eco-place eco-repair eco-route eco-reference eco-report eco-scan-flush-fails eco-patch-fails

# ------------------------------------------------------------------
# Patch and placement
# ------------------------------------------------------------------

# The release is read, never rebuilt: its files are inputs by content only.
ECO_EDIT_INPUTS = $(ECO_RELEASE).odb $(ECO_RELEASE).def $(ECO_RELEASE).v $(RELEASE_NETLIST) $(ECO_SYNTH_NETLIST) \
                  flow/12_eco_edit.tcl $(ECO_SCRIPTS)

# The release's layout and the patched netlist are made first, when they are out of date.
$(ECO_STAMPS)/12_eco_edit.sum: $(ECO_RELEASE).odb $(RELEASE_NETLIST) eco-synth FORCE
	@$(STAMP) $@ --text "$(STAGE_TEXT) $(ECO_SCOPE) $(ECO_PLACE_DENSITY) $(ECO_CLOCK_REACH)" $(ECO_EDIT_INPUTS) $(wildcard $(ECO_RTL)/*.sv)

$(ECO_FLOW_DIR)/12_eco_edit.odb: $(ECO_STAMPS)/12_eco_edit.sum
	$(ECO_PY) patch --old $(RELEASE_NETLIST) --new $(ECO_SYNTH_NETLIST) --routed $(ECO_RELEASE).v \
	  --def $(ECO_RELEASE).def --lef $(LEF_FILES) --liberty $(LIB_SLOW) --rtl $(ECO_RTL) --scope "$(ECO_SCOPE)" \
	  --tcl $(ECO_FLOW_DIR)/eco_patch.tcl --json $(ECO_FLOW_DIR)/eco_patch.json > $(ECO_FLOW_DIR)/eco_patch.log 2>&1 || \
	  { cat $(ECO_FLOW_DIR)/eco_patch.log; exit 1; }
	@cat $(ECO_FLOW_DIR)/eco_patch.log
	$(call eco_stage,12_eco_edit)

# The sign-off's reference: the same patch on release 1.0's synthesized
# netlist, reusing that netlist's own logic. Against the whole resynthesis,
# whose untouched units synthesis restructures, the sign-off's equivalence
# check left 44 multiplier registers undecided; against this netlist the
# layout differs only by layout and repair.
ECO_REFERENCE_DIR = $(ECO_DIR)/reference
ECO_REFERENCE     = $(ECO_REFERENCE_DIR)/$(DESIGN).v

export ECO_REFERENCE_DIR RELEASE_NETLIST

$(ECO_STAMPS)/12_eco_netlist.sum: $(RELEASE_NETLIST) eco-synth FORCE
	@$(STAMP) $@ --text "$(STAGE_TEXT) $(ECO_SCOPE)" $(RELEASE_NETLIST) $(ECO_SYNTH_NETLIST) flow/12_eco_netlist.tcl \
	  $(ECO_SCRIPTS) $(wildcard $(ECO_RTL)/*.sv)

$(ECO_REFERENCE): $(ECO_STAMPS)/12_eco_netlist.sum
	@mkdir -p $(ECO_REFERENCE_DIR)
	$(ECO_PY) patch --old $(RELEASE_NETLIST) --new $(ECO_SYNTH_NETLIST) --routed $(RELEASE_NETLIST) --before-scan \
	  --lef $(LEF_FILES) --liberty $(LIB_SLOW) --rtl $(ECO_RTL) --scope "$(ECO_SCOPE)" \
	  --tcl $(ECO_REFERENCE_DIR)/eco_patch.tcl --json $(ECO_REFERENCE_DIR)/eco_patch.json \
	  > $(ECO_REFERENCE_DIR)/eco_patch.log 2>&1 || { cat $(ECO_REFERENCE_DIR)/eco_patch.log; exit 1; }
	@tail -n 14 $(ECO_REFERENCE_DIR)/eco_patch.log
	$(LAYOUT_CMD) $(FLOW_SCRIPTS)/12_eco_netlist.tcl > $(ECO_REFERENCE_DIR)/12_eco_netlist.log 2>&1 || \
	  { grep -E 'ERROR|Error' $(ECO_REFERENCE_DIR)/12_eco_netlist.log | head -n 20; \
	    echo "the reference netlist failed, see $(ECO_REFERENCE_DIR)/12_eco_netlist.log"; exit 1; }

eco-reference: $(ECO_REFERENCE)

# ------------------------------------------------------------------
# Scan, clock and repair
# ------------------------------------------------------------------

$(ECO_FLOW_DIR)/12_eco_repair.odb: private THREADS = $(ROUTE_THREADS)

$(ECO_STAMPS)/12_eco_repair.sum: $(ECO_STAMPS)/12_eco_edit.sum FORCE
	@$(STAMP) $@ --text "$(STAGE_TEXT)" $< flow/12_eco_repair.tcl flow/settings.mk $(RELEASE_FLOW_DIR)/scan_chains.json \
	  $(ECO_SCRIPTS)

$(ECO_FLOW_DIR)/12_eco_repair.odb: $(ECO_STAMPS)/12_eco_repair.sum | $(ECO_FLOW_DIR)/12_eco_edit.odb
	$(ECO_PY) scan --def $(ECO_FLOW_DIR)/12_eco_edit.def --chains $(RELEASE_FLOW_DIR)/scan_chains.json \
	  --patch $(ECO_FLOW_DIR)/eco_patch.json --settings flow/settings.mk \
	  --tcl $(ECO_FLOW_DIR)/scan_chains.tcl --json $(ECO_FLOW_DIR)/scan_chains.json
	$(call eco_stage,12_eco_repair)

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

$(ECO_FLOW_DIR)/12_eco.odb: private THREADS = $(ROUTE_THREADS)

$(ECO_STAMPS)/12_eco.sum: $(ECO_STAMPS)/12_eco_repair.sum FORCE
	@$(STAMP) $@ --text "$(STAGE_TEXT) $(FILL_CELLS)" $< flow/12_eco_route.tcl $(ECO_SCRIPTS)

$(ECO_FLOW_DIR)/12_eco.odb: $(ECO_STAMPS)/12_eco.sum | $(ECO_FLOW_DIR)/12_eco_repair.odb
	$(call eco_stage,12_eco_route)
	cp $(RELEASE_FLOW_DIR)/floorplan.json $(ECO_FLOW_DIR)/floorplan.json

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

eco-report: $(ECO_FLOW_DIR)/12_eco.odb
	$(ECO_PY) report --before $(ECO_RELEASE).def --after $(ECO_FLOW_DIR)/12_eco.def \
	  --patch $(ECO_FLOW_DIR)/eco_patch.json --fill-cells "$(FILL_CELLS)" \
	  --repair-log $(ECO_FLOW_DIR)/12_eco_repair.log --route-log $(ECO_FLOW_DIR)/12_eco_route.log \
	  --drc $(ECO_FLOW_DIR)/12_eco.drc.rpt \
	  --out $(ECO_FLOW_DIR)/12_eco.rpt --exceptions $(ECO_FLOW_DIR)/12_eco.except
	python3 scripts/check_cells.py --def $(ECO_FLOW_DIR)/12_eco.def

# A chain one flop short must fail the flush, and no other chain may.
ECO_CUT_DIR = $(ECO_FLOW_DIR)/scan_flush_cut

eco-scan-flush-fails:
	@test -f $(ECO_FLOW_DIR)/12_eco.v || { echo "no $(ECO_FLOW_DIR)/12_eco.v, run make eco-route"; exit 1; }
	python3 scripts/scan_cut.py --netlist $(ECO_FLOW_DIR)/12_eco.v --chains $(ECO_FLOW_DIR)/scan_chains.json \
	  --chain 3 --out $(ECO_CUT_DIR)/cut.v
	@if python3 scripts/scan_flush.py --simulator "$(SIM_CMD)" --kit $(PLATFORM_DIR)/verilog/stdcell \
	     --chains $(ECO_FLOW_DIR)/scan_chains.json --netlist $(ECO_CUT_DIR)/cut.v --work $(ECO_CUT_DIR) \
	     > $(ECO_CUT_DIR)/flush.log 2>&1; then \
	  cat $(ECO_CUT_DIR)/flush.log; echo "scan_flush passed the cut chain"; exit 1; \
	fi
	@grep -q '^FAIL  scan_in\[3\]' $(ECO_CUT_DIR)/flush.log && [ $$(grep -c '^FAIL' $(ECO_CUT_DIR)/flush.log) -eq 1 ] || \
	  { cat $(ECO_CUT_DIR)/flush.log; echo "scan_flush did not fail the cut chain alone"; exit 1; }
	@echo "scan_flush failed the cut chain alone, as it must"

# A scope that leaves out the changed unit must fail the patch.
ECO_SCOPE_CASE = $(ECO_FLOW_DIR)/scope_case

eco-patch-fails:
	@mkdir -p $(ECO_SCOPE_CASE)
	@if $(ECO_PY) patch --old $(RELEASE_NETLIST) --new $(ECO_SYNTH_NETLIST) --routed $(ECO_RELEASE).v \
	     --def $(ECO_RELEASE).def --lef $(LEF_FILES) --liberty $(LIB_SLOW) --rtl $(ECO_RTL) --scope u_lms \
	     --tcl $(ECO_SCOPE_CASE)/eco_patch.tcl --json $(ECO_SCOPE_CASE)/eco_patch.json \
	     > $(ECO_SCOPE_CASE)/patch.log 2>&1; then \
	  cat $(ECO_SCOPE_CASE)/patch.log; echo "the patch passed a change outside its scope"; exit 1; \
	fi
	@grep -E 'changes lie outside the scope' $(ECO_SCOPE_CASE)/patch.log || \
	  { cat $(ECO_SCOPE_CASE)/patch.log; echo "the patch failed without the expected line"; exit 1; }
	@echo "the patch refused the scope u_lms, as it must"

eco-place: $(ECO_FLOW_DIR)/12_eco_edit.odb
eco-repair: $(ECO_FLOW_DIR)/12_eco_repair.odb
eco-route: $(ECO_FLOW_DIR)/12_eco.odb eco-report
