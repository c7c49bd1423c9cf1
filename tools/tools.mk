# Tools of the flow: names, versions and how each is called

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

# Versions the flow was run with; a change of version redoes every stage.
SYNTH_VERSION := 0.19.0
PNR_VERSION   := 0.25.0
SIM_VERSION   := 2026-12-14
EQUIV_VERSION := 0.14.0
TOOL_VERSIONS := $(SYNTH)-$(SYNTH_VERSION) $(PNR)-$(PNR_VERSION)

FLOW_THREADS ?= 8

# Synthesis of one level; the environment names the design, sources,
# libraries and outputs, which tools/synth.tcl reads.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT) > $(1) 2>&1 || { tail -20 $(1); exit 1; }

# One stage script in a fresh session: $(call PNR_RUN,SCRIPT,LOG)
PNR_RUN = $(PNR) -exit -no_splash -threads $(FLOW_THREADS) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# Hooks of the router, sourced by the stage scripts when present
TOOL_HOOKS := $(wildcard tools/hooks/*.tcl)

# Project checks
# Flat timing, the scan chain trace and the parasitic estimates of a placed
# level run in the router. Its timer joins each partition's parasitics to the
# top's at the partition pins, where OpenSTA 3.1 leaves the crossing nets
# without wire load.
CHECK_THREADS ?= 4
TIMING_RUN = $(PNR) -exit -no_splash -threads $(CHECK_THREADS) $(1) > $(2) 2>&1

# One simulation in four states: $(call SIM_RUN,TOP,FILE_LIST,PLUSARGS,LOG)
SIM_RUN = $(SIM) sim --threads $(CHECK_THREADS) --top $(1) -f $(2) $(3) > $(4) 2>&1

# Drops the simulator's own lines (its banner and progress) from a log excerpt
SIM_FILTER = grep -v '^$(SIM)'

# Equivalence of a level's last netlist with its RTL; the environment names
# the level, its files, clocks and work folder, which tools/equiv.tcl reads.
EQUIV_SCRIPT := tools/equiv.tcl
EQUIV_RUN     = tclsh $(EQUIV_SCRIPT)
