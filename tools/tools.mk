# ============================================================================
# tools.mk
# Tool commands for synthesis, layout and simulation
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_CMD   = gatesyn tools/synth.tcl

# A constraint that matches nothing or can't be read stops the flow
SYNTH_STOP  = SDC-002

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

PNR_CMD     = laypnr -threads $(THREADS) -no_init -exit

# A constraint that matches nothing stops the flow
PNR_STOP    = \[WARNING (STA-0366|STA-0473)\]

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------

SIM_CMD     = poppy

# The reference leaves out scan_out, which the RTL ties low
EQUIV_REF   = gatesyn ref --top $(TOP) $(foreach lib,$(LIB_FILES),--lib $(lib)) --remove-port scan_out
EQUIV_JOB   = tools/equiv.yaml
EQUIV_CMD   = eqcheck --config
