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

# Equivalence: WORK_DIR NETLIST STAGES_DIR THREADS RTL_FILES..
EQUIVALENCE = tools/equiv.sh

# Versions go into the stage stamps, so a new release reruns the flow.
TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; eqcheck --version)
