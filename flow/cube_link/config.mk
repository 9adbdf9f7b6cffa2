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
export TYPICAL_LIB_FILES    = $(TC_NLDM_LIB_FILES)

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
# Buffers that timing-driven placement inserts while the cells are still
# spread are dropped; the placement's own repair then buffers the placed
# design (run cube_router-13).
export GPL_KEEP_OVERFLOW    = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_SCRIPTS)/pin_cells.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
# One buffer at each test port, ahead of the repaired scan_en tree (run
# signoff-09: the pin met 20.5 fF, and the top broke its slew limit)
export TEST_PORT_BUFFER     = BUFx4f_ASAP7_75t_R
export TX_PORT_BUFFER       = BUFx3_ASAP7_75t_SL
export TX_CLOCK_PORT_BUFFER = BUFx4_ASAP7_75t_SL
export TX_DATA_FALL_FLOP    = DFFLQNx2_ASAP7_75t_SL
export TX_DATA_MERGE        = AO22x1_ASAP7_75t_SL
# Each launch flop's QN drives its merge and one feedback buffer, which
# alone drives the flop's next-state logic: synthesis had given the lanes'
# QN nets one or two gates of different kinds, placed anywhere, and their
# loads spread the lanes' centres (run cube_link-16)
export TX_FEEDBACK_BUFFER   = HB1xp67_ASAP7_75t_R
# tx_clk's lane, centred on the data lanes once their loads are alike: a
# weaker rising flop and last NAND2 than before (run cube_link-16)
export TX_CLOCK_RISE_FLOP   = DFFHQNx2_ASAP7_75t_SL
export TX_CLOCK_FALL_FLOP   = DFFLQNx3_ASAP7_75t_SL
export TX_CLOCK_NAND_FIRST  = NAND2x1_ASAP7_75t_SL
export TX_CLOCK_NAND_LAST   = NAND2xp33_ASAP7_75t_SL
export TNS_END_PERCENT      = 100
export SKIP_REPORT_METRICS  = 1
export HOLD_SLACK_MARGIN    = 5

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_setup.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The launch cluster's two leaves, one for each launch edge, and their
# nets' width on M4 and M5 (cts_setup.tcl)
export TX_LEAF_BUFFER         = BUFx16f_ASAP7_75t_SL
export TX_ROOT_BUFFER         = BUFx6f_ASAP7_75t_SL
export TX_LEAF_WIDTH          = 4
# The launch tree's buffers, FIRM: rows below the cluster and offsets east
# of its middle in sites, of the rising leaf, the falling leaf and the root.
# Each leaf then reaches its trunk through one feed, tx_clk's flops among
# the lanes' (run cube_link-18).
export TX_TREE_ROWS           = 5 4 3
export TX_TREE_SHIFTS         = 0 5 0
# Heavier feedback buffers behind the launch flops whose arc is the earlier
# of their edge's two (run cube_link-18)
export TX_FEEDBACK_DATA_TRIMS  = u_fall_true HB3xp67_ASAP7_75t_R
export TX_FEEDBACK_CLOCK_TRIMS = u_rise_comp HB2xp67_ASAP7_75t_R u_fall_comp HB3xp67_ASAP7_75t_R
export TIMING_SDC_FILE        = $(LEVEL_BUILD)/synth.sdc
export SHIFT_SDC_FILE         = $(FLOW_ROOT)/constraints/cube_link_shift.sdc

# -----------------------------------------------------------------------------
# Timing ECO
# -----------------------------------------------------------------------------
export ECO_SETUP_MARGIN       = 0
export ECO_HOLD_MARGIN        = 5

# -----------------------------------------------------------------------------
# Routing and views
# -----------------------------------------------------------------------------
export ABSTRACT_SOURCE        = 6_final
