# =============================================================================
# Makefile : build, test and sign-off of cube_router
# =============================================================================

SHELL := /bin/bash
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(ROOT)/flow/flow.mk
-include $(ROOT)/model/model.mk

SIGNOFF ?= signoff

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
.PHONY: test ci bench mutants early floorplan-check floorplan-check-bad equiv-link

test: ci

ci:
	bash $(ROOT)/scripts/run_ci.sh

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------
bench:
	$(SIGNOFF) run signoff/cube_router.toml --only lock,design,bench --out build/signoff_bench

mutants:
	$(SIGNOFF) run signoff/cube_router.toml --only mutants --out build/signoff_mutants

# -----------------------------------------------------------------------------
# Constraints before routing
# -----------------------------------------------------------------------------
early:
	$(SIGNOFF) run signoff/cube_link.toml --early $(LINK)/placed.def --out build/early_cube_link
	$(SIGNOFF) run signoff/cube_router.toml --early $(TOP)/synth.v --out build/early_cube_router

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
OPENROAD_RUN := openroad -no_init -no_splash -exit -threads 1

floorplan-check:
	CHECK_LEFS="$(KIT_LEFS)" CHECK_DEF=$(LINK)/placed.def CHECK_LEVEL=cube_link \
	  CHECK_CONFIG=$(ROOT)/flow/cube_link/config.mk $(OPENROAD_RUN) $(ROOT)/scripts/check_floorplan.tcl

# The check must fail on a DEF with a pin on the wrong edge.
floorplan-check-bad:
	! CHECK_LEFS="$(KIT_LEFS)" CHECK_DEF=$(ROOT)/tests/cases/pin_wrong_edge.def CHECK_LEVEL=cube_link \
	  CHECK_CONFIG=$(ROOT)/flow/cube_link/config.mk $(OPENROAD_RUN) $(ROOT)/scripts/check_floorplan.tcl

# -----------------------------------------------------------------------------
# Equivalence of the placed partition
# -----------------------------------------------------------------------------
SLVT_LIBS := $(foreach kind,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(kind)_SLVT_SS_nldm_*))

$(LINK)/placed.v: FORCE
	NETLIST_LEFS="$(KIT_LEFS)" NETLIST_DEF=$(LINK)/placed.def NETLIST_OUT=$@ \
	  $(OPENROAD_RUN) $(ROOT)/scripts/write_netlist.tcl

equiv-link: $(LINK)/placed.v
	$(EQUIV_CMD) $(ROOT)/build/equiv/cube_link cube_link $(LINK)/placed.v $(LINK)/stages \
	  "core_clk rx_clk scan_clk" "core_reset=1" "$(SS_LIBS) $(SLVT_LIBS)" "" $(LINK_RTL)

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
.PHONY: signoff signoff-link signoff-top

signoff-link:
	$(SIGNOFF) run signoff/cube_link.toml

signoff-top:
	$(SIGNOFF) run signoff/cube_router.toml

signoff: signoff-link signoff-top
