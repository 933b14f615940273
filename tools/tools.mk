# ------------------------------------------------------------------
# tools.mk  Tool commands for synthesis, layout, simulation, equivalence
# ------------------------------------------------------------------
#
# Included by the top Makefile from the project root. Every other file
# refers to these variables and targets, never to the tools by name.

# ------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------

GATESYN    ?= gatesyn
LAYPNR     ?= laypnr
POPPY      ?= poppy
EQCHECK    ?= eqcheck
THREADS    ?= 4

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

SUBBANDS      ?= 1
SYNTH_TOP     ?= fordyce_dpd
SYNTH_DIR     ?= build/synth
SYNTH_SDC     ?= constraints/func_a.sdc
SYNTH_EFFORT  ?= medium
SYNTH_SOURCES ?= $(sort $(wildcard rtl/*.sv))
SYNTH_NETLIST  = $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_UNITS    = $(SYNTH_DIR)/$(SYNTH_TOP).units.v
SYNTH_SUMMARY  = $(SYNTH_DIR)/$(SYNTH_TOP).summary

# Synthesis may map for another clk_rf period than the grade's, which the flow
# settings give as SYNTH_RF_PERIOD
SYNTH_RF_PERIOD ?= $(RF_PERIOD)
SYNTH_CMD = RF_PERIOD=$(SYNTH_RF_PERIOD) $(GATESYN) tools/synth.tcl \
  top=$(SYNTH_TOP) out=$(SYNTH_DIR) sdc=$(SYNTH_SDC) files=$(SYNTH_DIR)/sources.f \
  param=SUBBANDS=$(SUBBANDS) threads=$(THREADS) effort=$(SYNTH_EFFORT)

# Synthesis reruns when the content of its inputs changes, never on dates
# alone, since every checkout gives the sources new dates. The stamp holds
# the sums of the sources, the constraints and the synthesis script, with
# the settings and the tool's version.
STAMP ?= python3 scripts/stamp.py
SYNTH_STAMP    = $(SYNTH_DIR)/synth.sum
SYNTH_SETTINGS = top=$(SYNTH_TOP) sdc=$(SYNTH_SDC) param=SUBBANDS=$(SUBBANDS) effort=$(SYNTH_EFFORT) \
                 RF_PERIOD=$(SYNTH_RF_PERIOD)

$(SYNTH_STAMP): FORCE
	@mkdir -p $(SYNTH_DIR)
	@$(STAMP) $@ --text "$(SYNTH_SETTINGS) $$($(GATESYN) --version)" \
	  $(SYNTH_SOURCES) $(SYNTH_SDC) tools/synth.tcl

.PHONY: FORCE
FORCE:

# Synthesis and the equivalence run read one copy of the sources, taken
# with the netlist, so that an edit landing between the two can't make
# them disagree
$(SYNTH_NETLIST) $(SYNTH_UNITS) &: $(SYNTH_STAMP)
	rm -rf $(SYNTH_DIR)/rtl && mkdir -p $(SYNTH_DIR)/rtl
	cp $(SYNTH_SOURCES) $(SYNTH_DIR)/rtl/
	printf '%s\n' $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(SYNTH_SOURCES))) > $(SYNTH_DIR)/sources.f
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -n 20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log >> $(SYNTH_SUMMARY)
	cat $(SYNTH_SUMMARY)

.PHONY: synth
synth: $(SYNTH_NETLIST)

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

# The router takes OpenROAD's command line; a stage runs as $(LAYOUT_CMD) script.tcl
LAYOUT_CMD = $(LAYPNR) -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_EXE = $(shell command -v $(LAYPNR))

# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

# $(POPPY_CMD) -f FILES.f --top TOP --seed N compiles and runs at once
POPPY_CMD = $(POPPY) sim

# The same with its threads pinned, for the project's own simulations
SIM_CMD = $(POPPY_CMD) --threads 1 --build-threads $(THREADS)

# Records switching activity as SAIF. The caller fills in the file, the
# instance (scan_flush_tb.dut) and the start in ticks of 1 ps.
SIM_ACTIVITY = --activity {file} --activity-scope {scope} --activity-from {start}

# The top-level testbench runs two-state from zeros, as in the sign-off's
# Verilator build. In four states release 1.0's workload run fails on
# unknown values in the first stored coefficient set, and release 1.1's
# passes (bench-4state). The bench ends itself on BENCH PASS or BENCH
# FAIL and exits 0 either way, so its last line must be read.
BENCH_CMD = timeout 300 $(SIM_CMD) --x-initial 0 --timescale 1ns/1ps --seed 1

# The same run on a stage's netlist with the kit's cell models, for its
# activity. It takes minutes, so the caller sets the time limit.
NETLIST_BENCH_CMD = $(SIM_CMD) --x-initial 0 --timescale 1ns/1ps --seed 1

# Every run of the design description's testbench, each from the project
# root as the sign-off runs it, with the project's checks bound into the
# design (BENCH_CHECKS, set by the Makefile). A run passes only when it
# exits 0 and its last line is BENCH PASS.
BENCH_RUN_DIR    ?= build/bench
BENCH_DESIGN     ?= design.json
BENCH_MODELS     ?= tb/macros/*.sv tb/cells/asap7_cells.sv
BENCH_LIST        = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print("\n".join(d["files"] + sys.argv[2:] + d["bench"]["files"]))'
BENCH_RUNS        = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print(d["clocks"][0]["period_ns"]); print("\n".join(d["bench"]["plusargs"]))'

# In four states the same run starts every register and memory at x
BENCH_4STATE_CMD = timeout 300 $(SIM_CMD) --timescale 1ns/1ps --seed 1

.PHONY: bench-runs bench-4state

bench-runs:
	@mkdir -p $(BENCH_RUN_DIR)
	@$(BENCH_LIST) $(BENCH_DESIGN) $(BENCH_MODELS) $(BENCH_CHECKS) > $(BENCH_RUN_DIR)/files.f
	@$(BENCH_RUNS) $(BENCH_DESIGN) > $(BENCH_RUN_DIR)/runs.txt
	@failed=0; count=0; period=$$(head -n 1 $(BENCH_RUN_DIR)/runs.txt); \
	while read -r arguments; do \
	  count=$$((count + 1)); name=$$(echo "$$arguments" | tr -d '+' | tr ' ' ','); \
	  log=$(BENCH_RUN_DIR)/$$name.log; \
	  $(BENCH_CMD) -f $(BENCH_RUN_DIR)/files.f --top $(BENCH_TOP) $$arguments +period_ns=$$period > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "bench-runs: $$name passed, $$(grep '^FIGURE' $$log | cut -d' ' -f2- | paste -sd' ')"; \
	  else \
	    echo "bench-runs: $$name FAILED (exit $$status), see $$log"; grep -m 4 'CHECK FAILED\|BENCH FAIL' $$log; \
	    failed=1; \
	  fi; \
	done < <(tail -n +2 $(BENCH_RUN_DIR)/runs.txt); \
	if [ $$count -eq 0 ]; then echo "bench-runs: no runs in $(BENCH_DESIGN)"; exit 1; fi; \
	exit $$failed

bench-4state:
	@mkdir -p $(BENCH_RUN_DIR)
	@$(BENCH_LIST) $(BENCH_DESIGN) $(BENCH_MODELS) $(BENCH_CHECKS) > $(BENCH_RUN_DIR)/files.f
	@log=$(BENCH_RUN_DIR)/workload_4state.log; \
	$(BENCH_4STATE_CMD) -f $(BENCH_RUN_DIR)/files.f --top $(BENCH_TOP) +test=workload > $$log 2>&1; status=$$?; \
	grep '^FIGURE\|^checked' $$log; grep -m 8 'CHECK FAILED' $$log; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
	  echo "bench-4state: the workload run failed in four states (exit $$status), see $$log"; exit 1; \
	fi; \
	echo "bench-4state: the workload run passed in four states"

# Every register and memory starts at x, the simulator's default. The time
# limit turns a hung run into a failure.
RESET_XCHECK_DIR ?= build/reset_xcheck
RESET_XCHECK_LIST ?= tests/reset_state.f
RESET_XCHECK_CMD  = timeout 120 $(POPPY_CMD) -f $(RESET_XCHECK_LIST) --top reset_state_tb --seed 1 \
  --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS)

.PHONY: reset-xcheck reset-xcheck-fails
reset-xcheck:
	@mkdir -p $(RESET_XCHECK_DIR)
	@$(RESET_XCHECK_CMD) > $(RESET_XCHECK_DIR)/reset_state.log 2>&1; status=$$?; \
	grep -v '^ *Time:' $(RESET_XCHECK_DIR)/reset_state.log; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(RESET_XCHECK_DIR)/reset_state.log)" != "RESET_STATE PASS" ]; then \
	  echo "reset-xcheck: failed (exit $$status), see $(RESET_XCHECK_DIR)/reset_state.log"; exit 1; \
	fi

# Each broken case must fail on the port and in the window that it breaks,
# two ports that the unbroken design keeps known
RESET_XCHECK_CASES = UNRESET_TX_VALID:s_tx_tready:clk_rf UNGATED_PORTS:m_dac_tvalid:reset

reset-xcheck-fails:
	@mkdir -p $(RESET_XCHECK_DIR)
	@for case in $(RESET_XCHECK_CASES); do \
	  set -- $$(echo $$case | tr : ' '); log=$(RESET_XCHECK_DIR)/$$1.log; \
	  $(RESET_XCHECK_CMD) +define+$$1 > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && [ "$$(tail -n 1 $$log)" = "RESET_STATE FAIL" ] && \
	     grep -E "$$2 is x at .* in the $$3 window" $$log; then \
	    echo "reset-xcheck-fails: $$1 failed on $$2 as it must"; \
	  else \
	    echo "reset-xcheck-fails: $$1 was not caught on $$2 (exit $$status)"; exit 1; \
	  fi; \
	done

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------

EQUIV_DIR     ?= build/equiv
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_UNITS   ?= u_tx_in u_basis_main u_main_delay u_actuator u_dac_out u_align \
                 u_basis_capture u_capture u_analysis u_lms u_packet
# Three times the slowest job (u_actuator, 109 s) and the whole run (121 s)
# on the placed netlist, rounded up to 30 s (README.rst, section 4)
EQUIV_WALL    ?= 330
EQUIV_TOTAL   ?= 390
EQCHECK_ARGS  ?=
# Unused spare cells of a layout drive nothing and are left out of the proof
EQUIV_SPARES  ?= spare_

EQCHECK_CMD = python3 tools/eqcheck_run.py \
  --netlist $(EQUIV_NETLIST) --units $(SYNTH_UNITS) --sources $(SYNTH_DIR)/sources.f \
  --top $(SYNTH_TOP) --param SUBBANDS=$(SUBBANDS) $(addprefix --unit ,$(EQUIV_UNITS)) \
  --work $(EQUIV_DIR) --threads $(THREADS) --wall $(EQUIV_WALL) --total $(EQUIV_TOTAL) --spares $(EQUIV_SPARES) \
  $(EQCHECK_ARGS)

.PHONY: equiv equiv-fails
equiv: $(SYNTH_NETLIST) $(SYNTH_UNITS)
	$(EQCHECK_CMD)

# One changed gate must fail the proof, once in the netlist under test and
# once inside a unit
equiv-fails: $(SYNTH_NETLIST) $(SYNTH_UNITS)
	@mkdir -p $(EQUIV_DIR)-fails
	@for job in netlist u_dac_out; do \
	  $(EQCHECK_CMD) --break $$job --work $(EQUIV_DIR)-fails/$$job > $(EQUIV_DIR)-fails/$$job.log 2>&1; \
	  status=$$?; \
	  grep '^eqcheck_run:' $(EQUIV_DIR)-fails/$$job.log; \
	  if [ $$status -ne 1 ]; then \
	    echo "equiv-fails: the changed gate in $$job was not found (exit $$status)"; exit 1; \
	  fi; \
	done

# The routed netlist against the synthesized netlist. The whole netlist job
# runs alone with a longer limit: beside the unit jobs it left four mixer
# points undecided after 900 s, and alone it was proved in about two minutes.
.PHONY: equiv-route
equiv-route: EQUIV_NETLIST = $(FLOW_DIR)/$(ROUTED).v
equiv-route: EQUIV_DIR = build/flow/equiv_route
equiv-route: EQUIV_WALL = 900
equiv-route: EQUIV_TOTAL = 1000
equiv-route: EQCHECK_ARGS = --only netlist
equiv-route: $(SYNTH_NETLIST) $(SYNTH_UNITS)
	@test -f $(EQUIV_NETLIST) || { echo "no $(EQUIV_NETLIST), run make route"; exit 1; }
	$(EQCHECK_CMD)

# ------------------------------------------------------------------
# ECO patch mapping
# ------------------------------------------------------------------

# Maps the ECO's patch module onto the spare types; eco.py fills in {input}
# and {output}
SPARE_MAP_CELLS = $(foreach entry,$(SPARE_GATES) $(SPARE_COMPLEX) $(SPARE_PARITY),$(firstword $(subst :, ,$(entry)))) \
                  $(firstword $(subst :, ,$(firstword $(SPARE_DRIVERS))))
PATCH_MAP_CMD   = $(GATESYN) tools/synth_patch.tcl in={input} out={output} cells="$(SPARE_MAP_CELLS)"
