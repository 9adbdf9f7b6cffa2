# =============================================================================
# config.mk : flow settings of the cube_router top
# =============================================================================

FLOW_ROOT       := $(abspath $(dir $(DESIGN_CONFIG))/../..)
LEVEL_BUILD     ?= $(FLOW_ROOT)/build/flow/cube_router
LINK_BUILD      ?= $(FLOW_ROOT)/build/flow/cube_link
FLOW_SCRIPTS    := $(FLOW_ROOT)/flow/scripts

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
export DESIGN_NAME          = cube_router
export DESIGN_NICKNAME      = cube_router
export PLATFORM             = asap7
export SYNTH_NETLIST_FILES  = $(LEVEL_BUILD)/synth.v
export SDC_FILE            ?= $(FLOW_ROOT)/constraints/cube_router_func.sdc

# -----------------------------------------------------------------------------
# Libraries, macros and corners
# -----------------------------------------------------------------------------
# The SRAMs have a typical view only, which stands in at both corners.
export ASAP7_USE_VT         = LVT RVT SLVT
export CORNER               = WC
export CORNERS              = slow fast
MACRO_LIBS                  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                              $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(LINK_BUILD)/cube_link_slow.lib
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(LINK_BUILD)/cube_link_fast.lib
export TYPICAL_LIB_FILES    = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(LINK_BUILD)/cube_link_typical.lib
export ADDITIONAL_LIBS      = $(MACRO_LIBS) $(LINK_BUILD)/cube_link_slow.lib
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                              $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                              $(LINK_BUILD)/cube_link.lef

override DONT_USE_CELLS     = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL
export DONT_USE_CELLS

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
export PLAN_LINK_AREA_FILE  = $(LINK_BUILD)/synth_area.txt
export PRE_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/post_floorplan.tcl
export IO_CONSTRAINTS       = $(FLOW_SCRIPTS)/io_pins.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO     = 2.16 2.16
export MACRO_ROWS_HALO_X    = 2.16
export MACRO_ROWS_HALO_Y    = 2.16
export PDN_TCL              = $(FLOW_SCRIPTS)/pdn.tcl
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PLACE_DENSITY        = 0.60
# Buffers that timing-driven placement inserts while the cells are still
# spread are dropped; the placement's own repair then buffers the placed
# design (run cube_router-13).
export GPL_KEEP_OVERFLOW    = 0
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_port_buffers.tcl
export DONT_BUFFER_PORTS    = 1
export TOP_RX_PIN_BUFFER    = BUFx4f_ASAP7_75t_SL
export TOP_TX_PIN_BUFFER    = BUFx4f_ASAP7_75t_SL
# tx_clk's buffer above each partition centres the top's lanes on the
# compact launch cluster (run cube_link-14)
export TOP_TX_CLOCK_PIN_BUFFER = BUFx6f_ASAP7_75t_SL
export TOP_RESET_PIN_BUFFER = BUFx2_ASAP7_75t_R
export POST_RESIZE_TCL      = $(FLOW_SCRIPTS)/top_place_repair.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SKIP_REPORT_METRICS  = 1
export HOLD_SLACK_MARGIN    = 10
# Hold repair pads no endpoint that already meets the margin. At global
# route the padded repair had put in 847 buffers, 596 of them on the SRAM
# pins, where 35 cure every miss (run census-03). The partition keeps the
# padding, because any change of its repairs moves its tx window.
export HOLD_PADDING         = 0

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The trunk and its taps are placed by top_cts_setup.tcl, which also gives
# the tree builder its nets. The skew bound holds each column's own tree.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/top_cts_setup.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/top_cts_repair.tcl
export TOP_TRUNK_BUFFER       = BUFx16f_ASAP7_75t_L
export TOP_TAP_BUFFER         = BUFx12f_ASAP7_75t_L
export TOP_TRUNK_Y            = 48
export TOP_TAP_SKEW           = 20
export TOP_DELAY_BUFFER       = BUFx4_ASAP7_75t_L
export TOP_DELAY_STEP         = 16
export TOP_LEAF_OFFSET        = 250
# The outer retry buffers' feeds run about 45 ps slower routed than the
# tree's estimate, which left their SRAM clocks the latest sinks. Every
# macro clock aims this far ahead of the registers' mean.
export TOP_MACRO_OFFSET       = -25
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC_FILE        = $(LEVEL_BUILD)/synth.sdc
export SHIFT_SDC_FILE         = $(FLOW_ROOT)/constraints/cube_router_shift.sdc
export SHIFT_HOLD_MARGIN      = 10
# The partition's register latencies, written with its views, from which
# the chain-3 ends count (top_chain_budgets.tcl)
export TOP_LINK_LATENCY_DIR   = $(LINK_BUILD)
# An input port's buffer farther than this from its pin (um) moves beside it
# once the chains are reordered: the scan_in buffers and a few others, 150 to
# 440 um away (run signoff-10)
export TOP_PORT_BUFFER_REACH  = 150

# -----------------------------------------------------------------------------
# Timing ECO
# -----------------------------------------------------------------------------
export ECO_SETUP_MARGIN       = 0
export ECO_HOLD_MARGIN        = 5
# Each partition chain end gets a delay cell ahead of its scan_out port
# buffer. The partition's timing view has no scan clock arc, so neither the
# ECO nor sign-off's top run times these ports in shift mode; flat timing
# does. With BUFx2 flat shift hold missed by 5.2 ps at SS (run signoff-09);
# HB1xp67 adds about 8 ps over BUFx2 there (run signoff-11).
export ECO_CHAIN_DELAY        = HB1xp67_ASAP7_75t_R
# Chain 3 of u_link0 runs on its rx_clk tree, about 390 ps ahead of the mean
# scan_clk arrival that the tester's strobe is referred to, and its port is
# the nearest to the west edge: flat shift-mode hold at SS missed there by
# 11.7 ps with HB1xp67 (run signoff-11). Swapped in the timer on that run's
# flat netlist, HB3xp67 gives +23.7 ps at SS and +28.9 at FF, and the port's
# functional setup slack flat at SS goes from 401.6 to 353.4 ps. HB3xp67
# gave +24.1 ps on the partition of run signoff-12, but the partition of
# run signoff-13 launches that chain's end 21 ps earlier and the path
# missed by 0.03 ps; HB4xp67, swapped in the timer on run signoff-13's
# flat netlist, gives +17.8 ps there and takes 30 ps more of the port's
# shift-mode setup slack (6,941 ps). scan_out[2], launched in u_link0 and
# counted from a register near the scan tree's mean, missed by 0.1 ps at SS
# with HB1xp67 once the top was placed again (run signoff-20); HB3xp67,
# swapped in the timer on that run's flat netlist, gives +35.8 ps at SS and
# +19.8 at FF, and the port's functional setup slack at SS goes from 365.8
# to 317.4 ps.
export ECO_CHAIN_DELAY_PORTS  = scan_out[3]=HB4xp67_ASAP7_75t_R scan_out[2]=HB3xp67_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Routing and GDS
# -----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/top_grt_setup.tcl
export ROUTER_GRT_TCL         = $(FLOW_ROOT)/tools/pnr/top_grt.tcl
export PRE_DETAIL_ROUTE_TCL   = $(FLOW_SCRIPTS)/top_drt_setup.tcl

# M8 and M9 carry only the power straps. The platform gives them no
# resistance, which stops the final report's drop analysis.
export PRE_FINAL_REPORT_TCL   = $(FLOW_SCRIPTS)/top_final_setup.tcl
export ADDITIONAL_GDS         = $(LINK_BUILD)/final.gds
export GDS_ALLOW_EMPTY        = fake.*
