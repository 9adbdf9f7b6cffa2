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
.PHONY: test ci bench mutants prove-read-flag prove-read-pointer prove-output-queue early floorplan-check floorplan-check-bad equiv-link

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

# Mutant 17 of the partition's draw, proved equal to tx_link
prove-read-flag:
	bash $(ROOT)/scripts/prove_read_flag.sh $(ROOT)/build/formal/read_flag

# The top's read-pointer and output-queue mutants, proved to change nothing
# that is used
prove-read-pointer:
	bash $(ROOT)/scripts/prove_read_pointer.sh $(ROOT)/build/formal/read_pointer

prove-output-queue:
	bash $(ROOT)/scripts/prove_output_queue.sh $(ROOT)/build/formal/output_queue

# Unit benches, one simulator run each
UNIT_DIR       ?= $(ROOT)/build/units
LINK_REGS_SRCS := $(ROOT)/rtl/common/cube_pkg.sv $(ROOT)/rtl/common/cdc_sync.sv \
                  $(ROOT)/rtl/link/link_regs.sv $(ROOT)/tests/link_regs_tb.sv

.PHONY: test-link-regs
test-link-regs:
	mkdir -p $(UNIT_DIR)/link_regs
	set -o pipefail; cd $(UNIT_DIR)/link_regs && \
	  $(SIM_CMD) $(LINK_REGS_SRCS) 2>&1 | tee sim.log
	grep -q '^link_regs_tb: PASS' $(UNIT_DIR)/link_regs/sim.log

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

floorplan-check-top:
	CHECK_LEFS="$(ROUTED_LEFS)" CHECK_DEF=$(TOP)/placed.def CHECK_LEVEL=cube_router \
	  CHECK_CONFIG=$(ROOT)/flow/cube_router/config.mk $(OPENROAD_RUN) $(ROOT)/scripts/check_floorplan.tcl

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

# Every level from RTL through the ECO stage, both levels' sign-off, then the
# project's own checks, with one verdict line at the end.
signoff: final-link views-link final-top
	bash $(ROOT)/scripts/signoff_all.sh

# -----------------------------------------------------------------------------
# The project's own checks
# -----------------------------------------------------------------------------
.PHONY: checks check-reset check-scan check-census check-census-bad check-lanes check-lanes-bad \
        check-lanes-top check-lanes-top-bad check-flat check-flat-bad check-clocks check-clocks-bad \
        check-shift-cuts check-shift-cuts-bad report-scan-links report-scan-links-bad

CHECK_DIR    := $(ROOT)/build/checks
SIGNOFF_LINK ?= $(ROOT)/build/signoff/cube_link
SIGNOFF_TOP  ?= $(ROOT)/build/signoff/cube_router
CORNER_LIBS   = $(foreach vt,RVT LVT SLVT,$(foreach kind,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz, \
                  $(LIB_DIR)/asap7sc7p5t_$(kind))) $(MACRO_LIBS)
ROUTED_LEFS  := $(KIT_LEFS) $(LINK)/cube_link.lef

checks: floorplan-check-top check-reset check-scan check-census check-census-bad check-lanes check-lanes-bad \
        check-lanes-top check-lanes-top-bad check-flat check-flat-bad check-clocks check-clocks-bad \
        check-shift-cuts check-shift-cuts-bad report-scan-links report-scan-links-bad

check-reset:
	python3 $(ROOT)/scripts/reset_xcheck.py --work $(CHECK_DIR)/reset_rtl
	python3 $(ROOT)/scripts/reset_xcheck.py --work $(CHECK_DIR)/reset_netlist $(TOP)/synth.v $(LINK)/synth.v

$(CHECK_DIR)/cube_link_scan.v: FORCE
	mkdir -p $(CHECK_DIR)
	NETLIST_LEFS="$(KIT_LEFS)" NETLIST_DEF=$(LINK)/final.def NETLIST_OUT=$@ \
	  $(OPENROAD_RUN) $(ROOT)/scripts/write_netlist.tcl

$(CHECK_DIR)/cube_router_scan.v: FORCE
	mkdir -p $(CHECK_DIR)
	NETLIST_LEFS="$(ROUTED_LEFS)" NETLIST_DEF=$(TOP)/final.def NETLIST_OUT=$@ \
	  $(OPENROAD_RUN) $(ROOT)/scripts/write_netlist.tcl

check-scan: $(CHECK_DIR)/cube_link_scan.v $(CHECK_DIR)/cube_router_scan.v
	python3 $(ROOT)/scripts/scan_shift.py cube_link --netlist $(CHECK_DIR)/cube_link_scan.v \
	  --link-chains $(LINK)/scan_chains.txt --work $(CHECK_DIR)/scan_link
	python3 $(ROOT)/scripts/scan_shift.py cube_router --netlist $(CHECK_DIR)/cube_router_scan.v \
	  --netlist $(CHECK_DIR)/cube_link_scan.v --link-chains $(LINK)/scan_chains.txt \
	  --top-chains $(TOP)/scan_chains.txt --work $(CHECK_DIR)/scan_top

check-census:
	CENSUS_LEFS="$(ROUTED_LEFS)" CENSUS_LINK_DEF=$(LINK)/final.def CENSUS_LINK_NETLIST=$(LINK)/synth.v \
	  CENSUS_TOP_DEF=$(TOP)/final.def CENSUS_TOP_NETLIST=$(TOP)/synth.v \
	  $(OPENROAD_RUN) $(ROOT)/scripts/census.tcl

# The census must fail on a partition cell that no class takes, and name it.
CENSUS_CASES := $(ROOT)/tests/cases

check-census-bad:
	output=$$(CENSUS_LEFS="$(KIT_LEFS) $(CENSUS_CASES)/slvt_over_limit_cube_link.lef" \
	  CENSUS_LINK_DEF=$(CENSUS_CASES)/census_unclassed_link.def \
	  CENSUS_LINK_NETLIST=$(CENSUS_CASES)/census_unclassed_link.v \
	  CENSUS_TOP_DEF=$(CENSUS_CASES)/slvt_over_limit_top.def \
	  CENSUS_TOP_NETLIST=$(CENSUS_CASES)/census_unclassed_top.v \
	  $(OPENROAD_RUN) $(ROOT)/scripts/census.tcl 2>&1); status=$$?; echo "$$output"; \
	  [ $$status -ne 0 ] && grep -q 'no class for cube_link cell eco_buffer_0 (BUFx2_ASAP7_75t_R)' <<< "$$output"

# Per-lane windows of the signed-off partition, one corner a session
define lane_report
	LANE_CORNER=$(1) LANE_LIBS="$(call CORNER_LIBS,$(1))" \
	  LANE_NETLISTS=$(SIGNOFF_LINK)/layout/final.v LANE_TOP=cube_link \
	  LANE_SPEF="- $(SIGNOFF_LINK)/parasitics/$(1).spef" \
	  LANE_SDC=$(ROOT)/constraints/cube_link_func.sdc LANE_REPORT=$(CHECK_DIR)/lanes_link_$(1).rpt \
	  sta -no_splash -threads 1 -exit $(ROOT)/scripts/lane_report.tcl
endef

# Every corner runs before the verdict, as for the top.
check-lanes:
	mkdir -p $(CHECK_DIR)
	$(call every_corner,lane_report,$(FLAT_CORNERS))

# The report must fail on a lane with four extra buffers.
check-lanes-bad:
	mkdir -p $(CHECK_DIR)
	! LANE_CORNER=FF LANE_LIBS="$(call CORNER_LIBS,FF)" LANE_NETLISTS=$(ROOT)/tests/cases/lane_late_tx.v \
	  LANE_TOP=lane_late_tx LANE_SDC=$(ROOT)/tests/cases/lane_late_tx.sdc \
	  LANE_REPORT=$(CHECK_DIR)/lanes_bad.rpt sta -no_splash -threads 1 -exit $(ROOT)/scripts/lane_report.tcl

# -----------------------------------------------------------------------------
# Flat timing of both levels, one corner a session
# -----------------------------------------------------------------------------
FLAT_THREADS  ?= 2
FLAT_NETLISTS := $(SIGNOFF_LINK)/layout/final.v $(SIGNOFF_TOP)/layout/final.v
FLAT_SPEF      = - $(SIGNOFF_TOP)/parasitics/$(1).spef \
                 $(foreach link,0 1 2 3,u_link$(link) $(SIGNOFF_LINK)/parasitics/$(1).spef)
FLAT_MODES    := func shift
FLAT_CORNERS  := SS TT FF
FLAT_SDC_func  := $(ROOT)/constraints/cube_router_func.sdc $(ROOT)/constraints/cube_router_flat.sdc
FLAT_SDC_shift := $(ROOT)/constraints/cube_router_shift.sdc $(ROOT)/constraints/cube_router_flat_shift.sdc
FLAT_SDC       := $(FLAT_SDC_func)
FLAT_GROUPS_func  := core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk0 tx_clk1 tx_clk2 tx_clk3 cfg_clk {path delay}
FLAT_GROUPS_shift := scan_clk asynchronous
CLOCK_CORNERS := SS FF
STA_RUN       := sta -no_splash -threads $(FLAT_THREADS) -exit

# Every corner runs before the verdict, so that a miss at SS still leaves the
# later reports written.
every_corner = status=0; $(foreach corner,$(2),$(call $(1),$(corner)) || status=1;) exit $$status
every_mode   = status=0; $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
                 $(call $(1),$(mode),$(corner)) || status=1;)) exit $$status

lanes_top = LANE_CORNER=$(1) LANE_LIBS="$(call CORNER_LIBS,$(1))" LANE_NETLISTS="$(FLAT_NETLISTS)" \
  LANE_TOP=cube_router LANE_LINKS="0 1 2 3" LANE_COUNT=32 LANE_SPEF="$(call FLAT_SPEF,$(1))" LANE_SDC="$(FLAT_SDC)" \
  LANE_REPORT=$(CHECK_DIR)/lanes_top_$(1).rpt $(STA_RUN) $(ROOT)/scripts/lane_report.tcl

flat_env = FLAT_CORNER=$(1) FLAT_LIBS="$(call CORNER_LIBS,$(1))" FLAT_NETLISTS="$(FLAT_NETLISTS)" \
  FLAT_TOP=cube_router FLAT_SPEF="$(call FLAT_SPEF,$(1))" FLAT_SDC="$(FLAT_SDC)"
flat = $(call flat_env,$(2)) FLAT_SDC="$(FLAT_SDC_$(1))" FLAT_MODE=$(1) FLAT_GROUPS="$(FLAT_GROUPS_$(1))" \
  FLAT_REPORT=$(CHECK_DIR)/flat_$(1)_$(2).rpt $(STA_RUN) $(ROOT)/scripts/flat_timing.tcl
clocks = $(flat_env) FLAT_REPORT=$(CHECK_DIR)/clocks_$(1).rpt $(STA_RUN) $(ROOT)/scripts/clock_tree.tcl

check-lanes-top:
	mkdir -p $(CHECK_DIR)
	$(call every_corner,lanes_top,$(FLAT_CORNERS))

# The lane tables are written even when lanes miss, and the target then
# fails on the misses.
.PHONY: lane-report
lane-report:
	mkdir -p $(CHECK_DIR)
	status=0; $(MAKE) --no-print-directory check-lanes-top || status=1; \
	python3 $(ROOT)/scripts/lane_table.py --run $(patsubst $(ROOT)/%,%,$(SIGNOFF_TOP)) \
	  --commit $$(git -C $(ROOT) rev-parse --short HEAD) $(if $(RUN_RECORD),--record $(RUN_RECORD)) \
	  $(foreach corner,$(FLAT_CORNERS),--report $(corner) $(CHECK_DIR)/lanes_top_$(corner).rpt) \
	  --out $(ROOT)/doc/lane_report.rst || exit 1; exit $$status

# Every mode and corner runs before the verdict.
check-flat:
	mkdir -p $(CHECK_DIR)
	$(call every_mode,flat)

check-clocks:
	mkdir -p $(CHECK_DIR)
	$(call every_corner,clocks,$(CLOCK_CORNERS))

# The top's lane report and flat timing must fail on two links whose second
# lane leaves late.
LATE_TOP_NETLISTS := $(ROOT)/tests/cases/lane_late_tx.v $(ROOT)/tests/cases/lane_late_tx_top.v
LATE_TOP_SDC      := $(ROOT)/tests/cases/lane_late_tx_top.sdc

check-lanes-top-bad:
	mkdir -p $(CHECK_DIR)
	! python3 $(ROOT)/scripts/lane_table.py --run tests/cases --commit none --links 2 --lanes 2 \
	  --report FF $(ROOT)/tests/cases/lanes_short.rpt --out $(CHECK_DIR)/lane_report_bad.rst
	! LANE_CORNER=FF LANE_LIBS="$(call CORNER_LIBS,FF)" LANE_NETLISTS="$(LATE_TOP_NETLISTS)" \
	  LANE_TOP=lane_late_tx_top LANE_LINKS="0 1" LANE_SDC=$(LATE_TOP_SDC) \
	  LANE_REPORT=$(CHECK_DIR)/lanes_top_bad.rpt $(STA_RUN) $(ROOT)/scripts/lane_report.tcl

check-flat-bad:
	mkdir -p $(CHECK_DIR)
	! FLAT_CORNER=FF FLAT_LIBS="$(call CORNER_LIBS,FF)" FLAT_NETLISTS="$(LATE_TOP_NETLISTS)" \
	  FLAT_TOP=lane_late_tx_top FLAT_SDC=$(LATE_TOP_SDC) \
	  FLAT_REPORT=$(CHECK_DIR)/flat_bad.rpt $(STA_RUN) $(ROOT)/scripts/flat_timing.tcl

# The shift-mode false paths of flat timing, proved from the cells' Liberty
# functions and the SRAM outputs' cones in both netlists
SHIFT_CUT_RUN = python3 $(ROOT)/scripts/shift_cuts.py --liberty $(call CORNER_LIBS,FF)

check-shift-cuts:
	mkdir -p $(CHECK_DIR)
	$(SHIFT_CUT_RUN) --netlist $(FLAT_NETLISTS) --top cube_router --report $(CHECK_DIR)/shift_cuts.rpt

# The proof must fail on an SRAM output that reaches a scan input.
check-shift-cuts-bad:
	mkdir -p $(CHECK_DIR)
	! $(SHIFT_CUT_RUN) --netlist $(ROOT)/tests/cases/shift_cut_sram_to_si.v --top shift_cut_sram_to_si \
	  --report $(CHECK_DIR)/shift_cuts_bad.rpt

# Scan links of the signed-off partition by clock leaf and hold buffering
report-scan-links:
	mkdir -p $(CHECK_DIR)
	LINKS_LIBS="$(call CORNER_LIBS,FF)" LINKS_NETLIST=$(SIGNOFF_LINK)/layout/final.v LINKS_TOP=cube_link \
	  LINKS_REPORT=$(CHECK_DIR)/scan_links.rpt $(STA_RUN) $(ROOT)/scripts/scan_links.tcl
	cat $(CHECK_DIR)/scan_links.rpt

# The report must fail on a scan input fed through one inverter.
report-scan-links-bad:
	mkdir -p $(CHECK_DIR)
	output=$$(LINKS_LIBS="$(call CORNER_LIBS,FF)" LINKS_NETLIST=$(ROOT)/tests/cases/scan_link_inverted.v \
	  LINKS_TOP=scan_link_inverted LINKS_REPORT=$(CHECK_DIR)/scan_links_bad.rpt \
	  $(STA_RUN) $(ROOT)/scripts/scan_links.tcl 2>&1); status=$$?; echo "$$output" | grep scan_links; \
	  [ $$status -ne 0 ] && grep -q 'f1/SI is fed through an odd number of inverters' <<< "$$output"

# The clock report must fail on a partition flop behind a long branch.
check-clocks-bad:
	mkdir -p $(CHECK_DIR)
	! FLAT_CORNER=SS FLAT_LIBS="$(call CORNER_LIBS,SS)" FLAT_NETLISTS=$(ROOT)/tests/cases/clock_late_leaf.v \
	  FLAT_TOP=clock_late_leaf FLAT_SDC=$(ROOT)/tests/cases/clock_late_leaf.sdc \
	  FLAT_REPORT=$(CHECK_DIR)/clocks_bad.rpt $(STA_RUN) $(ROOT)/scripts/clock_tree.tcl
# Transmit launch study
# -----------------------------------------------------------------------------
# Ideal lanes timed alone in the timer that sign-off runs, which the layout's
# own timer did not match on this unplaced netlist.
.PHONY: launch-study
SLVT_CORNER_LIBS = $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_$(1)_nldm_2*.lib*)

launch-study:
	mkdir -p $(CHECK_DIR)
	python3 $(ROOT)/scripts/launch_study.py --work $(CHECK_DIR)/launch_study \
	  --report $(CHECK_DIR)/launch_study.txt --jobs 2 \
	  --timer "openroad -no_init -no_splash -threads 1 -exit" \
	  --lefs $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  --sdc $(ROOT)/constraints/cube_link_func.sdc \
	  --libs-ss $(call SLVT_CORNER_LIBS,SS) --libs-tt $(call SLVT_CORNER_LIBS,TT) \
	  --libs-ff $(call SLVT_CORNER_LIBS,FF)

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
include $(ROOT)/flow/views.mk
