# -----------------------------------------------------------------------------
# tools.mk
# Commands that run each step of the flow
# -----------------------------------------------------------------------------

THREADS ?= 8

# Synthesis: tools/synth.tcl OUT_DIR SDC THREADS RTL_FILES..
SYNTHESIZE  = gatesyn tools/synth.tcl

# Place and route: one Tcl script of OpenROAD commands per stage.
LAYOUT      = laypnr -exit -no_splash -threads $(THREADS)

# Simulation: FILE_LIST.f MODEL.c --top TB --seed N
SIMULATE    = poppy sim

# Simulation of a check's bench: FILE_LIST.f TOP SEED THREADS [+PLUSARG..]
SIMULATE_BENCH = tools/simulate.sh

# Equivalence: WORK_DIR NETLIST STAGES_DIR THREADS RTL_FILES..
EQUIVALENCE = tools/equiv.sh

# Versions go into the stage stamps, so a new release reruns the flow.
TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; eqcheck --version)

# Options of the layout tool's own tree builder: skew is bounded, since it
# otherwise spends skew on data paths and spreads the port registers.
export CTS_TOOL_ARGS = -max_skew 20 -clone_clock_gates
