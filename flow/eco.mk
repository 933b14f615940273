# ------------------------------------------------------------------
# eco.mk  Metal-only change on the spare cells of the routed base
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Paths and settings
# ------------------------------------------------------------------

ECO_DIR          = build/eco
ECO_FLOW_DIR     = $(ECO_DIR)/flow
ECO_STAMPS       = $(ECO_FLOW_DIR)/stamps
ECO_SYNTH_DIR    = $(ECO_DIR)/synth
ECO_NETLIST      = $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_UNITS        = $(ECO_SYNTH_DIR)/$(DESIGN).units.v
# The base is the flow's own routed layout, whatever FLOW_DIR a call gives
ECO_BASE_DIR    := $(FLOW_DIR)
ECO_BASE_STAGE  := $(ROUTED)
ECO_BASE         = $(ECO_BASE_DIR)/$(ECO_BASE_STAGE)

# The units whose RTL the change touches
ECO_SCOPE        = u_packet u_actuator

# The layers of the change: the router gets M2 to M5, with V1 to V4 between.
# A V1 via lands on an M1 pad, so M1 changes with the pins the change reaches.
# M5 is among them because the base routes about a tenth of its nets there,
# the register word's bit 11 (u_packet._2027_) and every input of its driver
# among them (runs record 31). Every net that the change routes again must lie
# off the held layers.
ECO_BOTTOM_LAYER = M2
ECO_TOP_LAYER    = M5
ECO_HELD_LAYERS  = V5 M6 V6 M7 V7 M8 V8 M9 V9

# The change's few nets route in seconds; a route that runs longer has gone
# on to nets it must leave, and stops.
ECO_ROUTE_SECONDS = 600

ECO_PY = python3 flow/eco.py
export ECO_FLOW_DIR ECO_BOTTOM_LAYER ECO_TOP_LAYER ECO_ROUTE_SECONDS

.PHONY: eco-synth eco-map eco-edit eco-route eco-layout

# ------------------------------------------------------------------
# Patched RTL
# ------------------------------------------------------------------

# The copy is made anew on every call, and synthesis reruns only when its
# content changes, by the synthesis stamp.
eco-synth: eco-src
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  SYNTH_SOURCES="$$(ls $(ECO_SRC)/rtl/*.sv | tr '\n' ' ')"

# ------------------------------------------------------------------
# Patch onto the spares
# ------------------------------------------------------------------

ECO_MAP_INPUTS = $(SYNTH_NETLIST) $(SYNTH_UNITS) $(ECO_BASE).v $(ECO_BASE).def $(ECO_BASE_DIR)/spare_cells.json \
                 flow/eco.py flow/flowlib.py tools/synth_patch.tcl flow/settings.mk

$(ECO_STAMPS)/eco_map.sum: eco-synth FORCE
	@mkdir -p $(ECO_STAMPS)
	@$(STAMP) $@ --text "$(ECO_SCOPE) $(SPARE_MAP_CELLS)" $(ECO_MAP_INPUTS) $(ECO_NETLIST) $(ECO_UNITS)

$(ECO_FLOW_DIR)/eco_patch.tcl: $(ECO_STAMPS)/eco_map.sum
	$(ECO_PY) map --old $(SYNTH_NETLIST) --new $(ECO_NETLIST) --old-units $(SYNTH_UNITS) --new-units $(ECO_UNITS) \
	  --routed $(ECO_BASE).v --def $(ECO_BASE).def --plan $(ECO_BASE_DIR)/spare_cells.json \
	  --lef $(LEF_FILES) --liberty $(LIB_SLOW) --spare-types "$(SPARE_MAP_CELLS)" \
	  --flop $(firstword $(subst :, ,$(SPARE_FLOPS))) --tie $(SPARE_TIE) --clock-root $(CLOCK_ROOT_PIN) \
	  --map-command '$(PATCH_MAP_CMD)' --reuse function --scope "$(ECO_SCOPE)" --held "$(ECO_HELD_LAYERS)" $(ECO_MAP_ARGS) --work $(ECO_FLOW_DIR)/map \
	  --tcl $@ --json $(ECO_FLOW_DIR)/eco_patch.json > $(ECO_FLOW_DIR)/eco_map.log 2>&1 || \
	  { tail -n 30 $(ECO_FLOW_DIR)/eco_map.log; exit 1; }
	@grep -v 'nearly constant' $(ECO_FLOW_DIR)/eco_map.log
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["kept_wires"]))' \
	  $(ECO_FLOW_DIR)/eco_patch.json > $(ECO_FLOW_DIR)/eco_nets.keep

eco-map: $(ECO_FLOW_DIR)/eco_patch.tcl

# ------------------------------------------------------------------
# Edit and routing
# ------------------------------------------------------------------

define eco_stage
	@echo "stage $(1)"
	@/usr/bin/time -f "$(1) %e s %M kB" -a -o $(ECO_FLOW_DIR)/times.log \
	  $(LAYOUT_CMD) $(FLOW_SCRIPTS)/$(1).tcl > $(ECO_FLOW_DIR)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ]; then \
	  grep -E 'ERROR|Error' $(ECO_FLOW_DIR)/$(1).log | head -n 20; \
	  echo "stage $(1) failed, see $(ECO_FLOW_DIR)/$(1).log"; exit 1; \
	fi
endef

$(ECO_STAMPS)/12_eco_edit.sum: $(ECO_STAMPS)/eco_map.sum FORCE
	@$(STAMP) $@ --text "$(STAGE_TEXT)" $(ECO_STAMPS)/eco_map.sum $(ECO_BASE_DIR)/stamps/$(ECO_BASE_STAGE).sum flow/12_eco_edit.tcl \
	  flow/eco.tcl $(COMMON_INPUTS)

$(ECO_FLOW_DIR)/12_eco_edit.odb: $(ECO_STAMPS)/12_eco_edit.sum | $(ECO_FLOW_DIR)/eco_patch.tcl $(ECO_BASE).odb
	$(call eco_stage,12_eco_edit)

$(ECO_FLOW_DIR)/12_eco.odb: private THREADS = $(ROUTE_THREADS)

$(ECO_STAMPS)/12_eco.sum: $(ECO_STAMPS)/12_eco_edit.sum FORCE
	@$(STAMP) $@ --text "$(STAGE_TEXT) $(ECO_BOTTOM_LAYER) $(ECO_TOP_LAYER)" $(ECO_STAMPS)/12_eco_edit.sum \
	  flow/12_eco_route.tcl flow/eco.tcl flow/route.mk $(COMMON_INPUTS)

$(ECO_FLOW_DIR)/12_eco.odb: $(ECO_STAMPS)/12_eco.sum | $(ECO_FLOW_DIR)/12_eco_edit.odb
	$(call eco_stage,12_eco_route)
	cp $(ECO_BASE_DIR)/floorplan.json $(ECO_BASE_DIR)/spare_cells.json $(ECO_FLOW_DIR)/

eco-edit: $(ECO_FLOW_DIR)/12_eco_edit.odb
eco-route: $(ECO_FLOW_DIR)/12_eco.odb

# The GDS and the parasitics of the ECO layout, by the base's own rules
eco-layout: eco-route
	@$(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) ROUTED=12_eco ECO_BASE_DIR=$(ECO_BASE_DIR) \
	  ECO_BASE_STAGE=$(ECO_BASE_STAGE) $(ECO_FLOW_DIR)/final.gds $(ECO_FLOW_DIR)/final.spef

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

.PHONY: eco-report eco-report-fails

ECO_REPORT = $(ECO_PY) report --before $(ECO_BASE).def --patch $(ECO_FLOW_DIR)/eco_patch.json \
  --touched $(ECO_FLOW_DIR)/eco_nets.touched --held "$(ECO_HELD_LAYERS)"

eco-report: eco-route
	$(ECO_REPORT) --after $(ECO_FLOW_DIR)/12_eco.def --out $(ECO_FLOW_DIR)/12_eco.rpt --json $(ECO_FLOW_DIR)/12_eco.json
	$(SPARE_CHECK) --def $(ECO_FLOW_DIR)/12_eco.def --report $(ECO_FLOW_DIR)/spares.rpt

# The ECO layout with one base cell moved and one untouched net's wire cut
# short must fail the report on both.
eco-report-fails: eco-route
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text = re.sub(r"(- spare_000_INVx2_0 \S+ \+ \w+ \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 54), text, 1); \
	  text = re.sub(r"(\n    - (?!spare)(\S+) .*?\+ ROUTED M2 \( )(\d+)", lambda m: m.group(1) + str(int(m.group(3)) + 18), text, 1, re.S); \
	  open(sys.argv[2], "w").write(text)' $(ECO_FLOW_DIR)/12_eco.def $(ECO_FLOW_DIR)/12_eco_bad.def
	@if $(ECO_REPORT) --after $(ECO_FLOW_DIR)/12_eco_bad.def --out $(ECO_FLOW_DIR)/12_eco_bad.rpt \
	     --json $(ECO_FLOW_DIR)/12_eco_bad.json > /dev/null; then \
	  echo "the ECO report passed a moved cell and a changed net"; exit 1; \
	fi
	@grep -q 'cells moved' $(ECO_FLOW_DIR)/12_eco_bad.rpt && grep -q 'did not touch' $(ECO_FLOW_DIR)/12_eco_bad.rpt || \
	  { cat $(ECO_FLOW_DIR)/12_eco_bad.rpt; echo "the ECO report failed without both faults"; exit 1; }
	@grep '^FAIL' $(ECO_FLOW_DIR)/12_eco_bad.rpt
	@echo "the ECO report failed the moved cell and the changed net, as it must"

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

.PHONY: eco-picture

# The ECO layout with the spare clusters ringed and the spares it used marked
eco-picture: eco-layout
	@python3 -c 'import json, sys; print("\n".join(s["name"] for s in json.load(open(sys.argv[1]))["spares_used"]))' \
	  $(ECO_FLOW_DIR)/eco_patch.json > $(ECO_FLOW_DIR)/spares_used.txt
	@$(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) ROUTED=12_eco ECO_BASE_DIR=$(ECO_BASE_DIR) \
	  ECO_BASE_STAGE=$(ECO_BASE_STAGE) PICTURE_MARK=$(ECO_FLOW_DIR)/spares_used.txt picture

# ------------------------------------------------------------------
# Project checks on the patched copy
# ------------------------------------------------------------------

.PHONY: eco-lockstep eco-reset-xcheck

# Every testbench run of the copy beside release 1.1's RTL, with STATUS bit 11
# and ID bits 7:4 of the register responses left out, the change's two fields
ECO_MASKS = --mask 08:00000800 --mask 00:000000f0

eco-lockstep: eco-src
	@$(MAKE) --no-print-directory lockstep BENCH_DESIGN=$(ECO_SRC)/design.json \
	  BENCH_MODELS="$(ECO_SRC)/tb/macros/*.sv $(ECO_SRC)/tb/cells/asap7_cells.sv" \
	  LOCKSTEP_ARGS="$(ECO_MASKS)" LOCKSTEP_DIR=$(ECO_DIR)/lockstep

# The four-state reset check of the copy, whose file list names the copy's own
# sources from its root
eco-reset-xcheck: eco-src
	@mkdir -p $(ECO_DIR)/reset_xcheck
	@cd $(ECO_SRC) && $(RESET_XCHECK_CMD) > $(CURDIR)/$(ECO_DIR)/reset_xcheck/reset_state.log 2>&1; status=$$?; \
	log=$(CURDIR)/$(ECO_DIR)/reset_xcheck/reset_state.log; grep -v '^ *Time:' $$log | tail -n 8; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$log)" != "RESET_STATE PASS" ]; then \
	  echo "eco-reset-xcheck: failed (exit $$status), see $$log"; exit 1; \
	fi

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

.PHONY: eco-views

# Release 1.4's views are the ECO layout's, by the base's own rules
ECO_VIEW_DIR = $(ECO_DIR)/views

eco-views: eco-layout
	@$(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) ROUTED=12_eco ECO_BASE_DIR=$(ECO_BASE_DIR) \
	  ECO_BASE_STAGE=$(ECO_BASE_STAGE) VIEW_DIR=$(ECO_VIEW_DIR) views
