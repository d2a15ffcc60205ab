# ==============================================================================
# tools.mk                 Commands of the team's tools
# ==============================================================================

ifndef TOOLS_MK
TOOLS_MK := 1

TOOL_THREADS := 8

# Synthesis: NETLIST STAGES SDC FILES..
SYNTHESIZE  = gatesyn tools/synth.tcl

# Layout: one flow script, its inputs in the environment
LAYOUT      = laypnr -exit -no_splash -threads $(TOOL_THREADS)

# Equivalence: NETLIST STAGES WORK_FOLDER FILES..
EQUIVALENCE = tools/eqcheck.sh

# Simulation: -f FILE_LIST --top TOP --seed SEED
SIMULATE    = poppy sim

# Four-state reset simulation, expanded with FILELIST, TOP and SEED
FOUR_STATE_SIM = $(SIMULATE) -f $(FILELIST) --top $(TOP) --seed $(SEED)

# A new tool version reruns the stages that it serves.
TOOL_VERSIONS := $(shell gatesyn --version; laypnr -version; eqcheck --version; poppy --version)

endif
