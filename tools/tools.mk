# ============================================================================
# tools.mk : synthesis and layout tools of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Versions in use
# ----------------------------------------------------------------------------
#   gatesyn  0.19.0   synthesis
#   laypnr   0.25.0   floorplan, placement and layout reports
#   poppy    2026-12-14 simulation
#   eqcheck  0.14.0   equivalence

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_EXE     := gatesyn
SYNTH_THREADS := 8
SYNTH_RUN      = $(SYNTH_EXE) tools/synth.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The stock flow takes the layout tool through OPENROAD_EXE, with its own
# commands and OpenROAD's.
LAYOUT_EXE    := $(shell command -v laypnr)
LAYOUT_RUN     = $(LAYOUT_EXE) -exit -no_init -threads 8
export OPENROAD_EXE := $(LAYOUT_EXE)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The layout tool's tree builder spends skew on data paths unless it is
# bounded, so every level gets the same skew limit (ps).
export CTS_TOOL_ARGS := -max_skew 30

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------
# Flat timing and the placed views run beside other work, on four threads.
# The simulator and the equivalence checker are called through scripts that
# hold their options.
CHECK_LAYOUT_RUN  = $(LAYOUT_EXE) -exit -no_init -threads 4
SIMULATE         := tools/simulate.sh
SEED_SWEEP       := tools/seed_sweep.sh
EQUIV            := tools/equiv.sh
