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
SYNTH_HINTS    = $(SYNTH_DIR)/hints
SYNTH_SUMMARY  = $(SYNTH_DIR)/$(SYNTH_TOP).summary

SYNTH_CMD = $(GATESYN) tools/synth.tcl \
  top=$(SYNTH_TOP) out=$(SYNTH_DIR) sdc=$(SYNTH_SDC) files=$(SYNTH_DIR)/sources.f \
  param=SUBBANDS=$(SUBBANDS) threads=$(THREADS) effort=$(SYNTH_EFFORT)

# Synthesis and the equivalence run read one copy of the sources, so that
# an edit landing between the two can't make them disagree. The copy is
# renewed when a source changes, or when one is added or removed.
$(SYNTH_DIR)/sources.f: $(SYNTH_SOURCES) FORCE
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(SYNTH_SOURCES))) > $@.new
	if [ -n "$(filter-out FORCE,$?)" ] || ! cmp -s $@.new $@; then \
	  rm -rf $(SYNTH_DIR)/rtl && mkdir -p $(SYNTH_DIR)/rtl && \
	  cp $(SYNTH_SOURCES) $(SYNTH_DIR)/rtl/ && mv $@.new $@; \
	else \
	  rm -f $@.new; \
	fi

.PHONY: FORCE
FORCE:

$(SYNTH_NETLIST): $(SYNTH_DIR)/sources.f $(SYNTH_SDC) tools/synth.tcl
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

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------

EQUIV_DIR     ?= build/eqcheck
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_ARGS    ?=

EQCHECK_CMD = python3 tools/eqcheck_run.py \
  --netlist $(EQUIV_NETLIST) --hints $(SYNTH_HINTS) --sources $(SYNTH_DIR)/sources.f \
  --top $(SYNTH_TOP) --param SUBBANDS=$(SUBBANDS) --work $(EQUIV_DIR) --threads $(THREADS) \
  $(EQCHECK_ARGS)

.PHONY: equiv
equiv: $(SYNTH_NETLIST)
	$(EQCHECK_CMD)
