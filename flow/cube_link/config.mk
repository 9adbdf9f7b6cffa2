# =============================================================================
# config.mk : flow settings of the cube_link partition
# =============================================================================

FLOW_ROOT       := $(abspath $(dir $(DESIGN_CONFIG))/../..)
LEVEL_BUILD     ?= $(FLOW_ROOT)/build/flow/cube_link
TOP_BUILD       ?= $(FLOW_ROOT)/build/flow/cube_router
FLOW_SCRIPTS    := $(FLOW_ROOT)/flow/scripts

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
export DESIGN_NAME          = cube_link
export DESIGN_NICKNAME      = cube_link
export PLATFORM             = asap7
export SYNTH_NETLIST_FILES  = $(LEVEL_BUILD)/synth.v
export SDC_FILE            ?= $(FLOW_ROOT)/constraints/cube_link_func.sdc

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------
export ASAP7_USE_VT         = LVT RVT SLVT
export CORNER               = WC
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES)

# The SRAM outlines are read only for the plan of the whole block.
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                              $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# SLVT is kept for the transmit launch cluster, which is swapped by script.
override DONT_USE_CELLS     = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL
export DONT_USE_CELLS

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
export PLAN_TOP_AREA_FILE   = $(TOP_BUILD)/synth_area.txt
export PRE_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/post_floorplan.tcl
export IO_CONSTRAINTS       = $(FLOW_SCRIPTS)/io_pins.tcl
export PDN_TCL              = $(FLOW_SCRIPTS)/pdn.tcl
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M5
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PLACE_DENSITY        = 0.66
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SKIP_REPORT_METRICS  = 1
export HOLD_SLACK_MARGIN    = 15
