# =============================================================================
# tools.mk : commands of the synthesis, layout, simulation and proof tools
# =============================================================================

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# Inputs come as SYNTH_* variables in the environment, see synth.tcl.
SYNTH_EXE    ?= gatesyn
SYNTH_CMD    ?= $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl

# -----------------------------------------------------------------------------
# Place and route
# -----------------------------------------------------------------------------
# The router takes OpenROAD's commands, so it runs the stock flow's stages and
# every script in flow/scripts. Pictures still need OpenROAD itself.
PNR_EXE      ?= /usr/local/bin/laypnr
PNR_CMD      ?= $(PNR_EXE) -no_init -no_splash -exit
PICTURE_EXE  ?= openroad
PICTURE_CMD  ?= QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_init -no_splash -exit

# Hold repair without padding, for levels that set HOLD_PADDING to 0
# (flow/scripts/hold_repair.tcl): endpoints that meet the margin are left alone.
export ROUTER_NO_HOLD_PADDING ?= -hold_missed_only

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
SIM_EXE      ?= poppy
SIM_CMD      ?= $(SIM_EXE) sim

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
# equiv.sh writes the reference and the job, then proves the netlist.
EQUIV_EXE    ?= eqcheck
EQUIV_REF    ?= $(SYNTH_EXE) ref
EQUIV_CMD    ?= $(TOOLS_DIR)/eqcheck/equiv.sh
