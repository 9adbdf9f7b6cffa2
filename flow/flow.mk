# =============================================================================
# flow.mk : synthesis to layout and views for both levels
# =============================================================================

ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME
include $(ROOT)/tools/tools.mk

BUILD       := $(ROOT)/build/flow
THREADS     ?= 8
ECO_SIGNOFF_CORES ?= 4
ORFS        := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
LIB_DIR     := $(FLOW_HOME)/platforms/asap7/lib/NLDM

LINK        := $(BUILD)/cube_link
TOP         := $(BUILD)/cube_router

# -----------------------------------------------------------------------------
# Sources and constraints
# -----------------------------------------------------------------------------
PACKAGE     := $(ROOT)/rtl/common/cube_pkg.sv
COMMON_RTL  := $(PACKAGE) $(sort $(filter-out $(PACKAGE),$(wildcard $(ROOT)/rtl/common/*.sv)))
LINK_RTL    ?= $(COMMON_RTL) $(sort $(wildcard $(ROOT)/rtl/link/*.sv))
TOP_RTL     ?= $(COMMON_RTL) $(sort $(wildcard $(ROOT)/rtl/top/*.sv)) $(ROOT)/rtl/link/cube_link.sv
LINK_SDC    ?= $(ROOT)/constraints/cube_link_func.sdc
TOP_SDC     ?= $(ROOT)/constraints/cube_router_func.sdc

# Synthesis at SS, LVT and RVT. The macros' ns views go last, after the ps
# cell libraries that set the time unit.
SYNTH_VTS   := L R
SS_LIBS     := $(foreach vt,$(SYNTH_VTS), \
                 $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
                 $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
MACRO_LIBS  := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*

FLOW_SCRIPTS := $(wildcard $(ROOT)/flow/scripts/*.tcl)
TREE_SCRIPTS := $(addprefix $(ROOT)/flow/scripts/,cts_setup.tcl cts_repair.tcl scan_restitch.tcl window_report.tcl)
TOP_TREE_SCRIPTS := $(addprefix $(ROOT)/flow/scripts/,top_cts_setup.tcl top_cts_repair.tcl scan_restitch.tcl \
                      top_chain_budgets.tcl hold_repair.tcl)
TOP_ROUTE_SCRIPTS := $(ROOT)/flow/scripts/top_grt_setup.tcl $(ROOT)/tools/pnr/top_grt.tcl \
                     $(ROOT)/flow/scripts/hold_repair.tcl
TOP_DRT_SCRIPTS := $(ROOT)/flow/scripts/top_drt_setup.tcl
TOP_FINAL_SCRIPTS := $(ROOT)/flow/scripts/top_final_setup.tcl
ECO_SCRIPTS := $(addprefix $(ROOT)/flow/scripts/,eco.tcl endpoint_report.tcl hold_repair.tcl)
# The views' script is hashed by the stages that run it, not by placement.
ABSTRACT_SCRIPTS := $(ROOT)/flow/scripts/abstract.tcl
PLACE_SCRIPTS = $(filter-out $(TREE_SCRIPTS) $(TOP_TREE_SCRIPTS) $(TOP_ROUTE_SCRIPTS) $(TOP_DRT_SCRIPTS) \
                  $(TOP_FINAL_SCRIPTS) $(ECO_SCRIPTS) $(ABSTRACT_SCRIPTS), \
                  $(FLOW_SCRIPTS))

# The partition's stages do not read the top's own hooks
LINK_PLACE_SCRIPTS = $(filter-out $(ROOT)/flow/scripts/top_%,$(PLACE_SCRIPTS))
TOP_PLACE_SCRIPTS  = $(PLACE_SCRIPTS)

# -----------------------------------------------------------------------------
# Content hashes
# -----------------------------------------------------------------------------
# A stage's stamp is rewritten only when the content of its inputs, or the
# command line that builds it, changes, so file dates never start a stage.
define content_hash
	@mkdir -p $(dir $@)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Settings from the clock tree on are cut off the level's config.mk before
# the floorplan and placement hash it, so that a later stage's setting does
# not start them again.
define early_config
	@mkdir -p $(dir $(2))
	@sed '/^# Clock tree/,$$d' $(1) > $(2).new
	@if cmp -s $(2).new $(2); then rm $(2).new; else mv $(2).new $(2); fi
endef

.PHONY: FORCE
FORCE:

# -----------------------------------------------------------------------------
# Stages of one level
# -----------------------------------------------------------------------------
# $(1) level folder, $(2) design, $(3) short name
define orfs_level
$(3)_ORFS = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/$(2)/config.mk \
  WORK_HOME=$(1)/work OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
  SDC_FILE=$(1)/synth.sdc
$(3)_RESULTS = $(1)/work/results/asap7/$(2)/base

$(1)/floorplan.odb: $(1)/floorplan.hash
	mkdir -p $$($(3)_RESULTS)
	cp $(1)/synth.v $$($(3)_RESULTS)/1_2_yosys.v
	cp $(1)/synth.sdc $$($(3)_RESULTS)/1_2_yosys.sdc
	$$($(3)_ORFS) do-1_synth do-floorplan
	cp $$($(3)_RESULTS)/2_floorplan.odb $$@
	cp $$($(3)_RESULTS)/../../../../reports/asap7/$(2)/base/floorplan_plan.txt $(1)/floorplan_plan.txt
	$$($(3)_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/stage_report.tcl RUN_LOG_NAME_STEM=floorplan_report \
	  REPORT_STAGE=2_floorplan REPORT_SDC=2_floorplan.sdc REPORT_DIR=$(1) REPORT_NAME=floorplan
	$$($(3)_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/picture.tcl OPENROAD_EXE=$$(PICTURE_EXE) \
	  RUN_LOG_NAME_STEM=floorplan_picture QT_QPA_PLATFORM=offscreen \
	  PICTURE_DEF=$(1)/floorplan.def PICTURE_PNG=$(1)/floorplan.png

$(1)/placed.odb: $(1)/place.hash
	$$($(3)_ORFS) do-place
	cp $$($(3)_RESULTS)/3_place.odb $$@
	cp $$($(3)_RESULTS)/../../../../reports/asap7/$(2)/base/scan_chains.txt $(1)/scan_chains.txt
	$$($(3)_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/stage_report.tcl RUN_LOG_NAME_STEM=placed_report \
	  REPORT_STAGE=3_place REPORT_SDC=3_place.sdc REPORT_DIR=$(1) REPORT_NAME=placed
	$$($(3)_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/picture.tcl OPENROAD_EXE=$$(PICTURE_EXE) \
	  RUN_LOG_NAME_STEM=placed_picture QT_QPA_PLATFORM=offscreen \
	  PICTURE_DEF=$(1)/placed.def PICTURE_PNG=$(1)/placed.png

$(1)/place.hash: $(1)/floorplan.odb FORCE
	$$(call early_config,$(ROOT)/flow/$(2)/config.mk,$(1)/early_config.mk)
	$$(call content_hash,$(1)/floorplan.odb $(1)/early_config.mk $$($(3)_PLACE_SCRIPTS),$(THREADS))
endef

$(eval $(call orfs_level,$(LINK),cube_link,LINK))
$(eval $(call orfs_level,$(TOP),cube_router,TOP))

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
SYNTH_ENV = SYNTH_LIBS="$(SS_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(THREADS)

$(LINK)/synth.hash: FORCE
	$(call content_hash,$(LINK_RTL) $(LINK_SDC) $(ROOT)/tools/synth.tcl,$(LINK_RTL) $(LINK_SDC))

$(LINK)/synth.v: $(LINK)/synth.hash
	cp $(LINK_SDC) $(LINK)/synth.sdc
	$(SYNTH_ENV) SYNTH_TOP=cube_link SYNTH_RTL="$(LINK_RTL)" SYNTH_SDC=$(LINK_SDC) \
	  SYNTH_OUT_DIR=$(LINK) $(SYNTH_CMD) > $(LINK)/synth.log 2>&1 || { tail -20 $(LINK)/synth.log; exit 1; }

$(TOP)/synth.hash: FORCE
	$(call content_hash,$(TOP_RTL) $(TOP_SDC) $(ROOT)/tools/synth.tcl,$(TOP_RTL) $(TOP_SDC))

$(TOP)/synth.v: $(TOP)/synth.hash
	cp $(TOP_SDC) $(TOP)/synth.sdc
	$(SYNTH_ENV) SYNTH_TOP=cube_router SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_BLACKBOXES=cube_link SYNTH_OUT_DIR=$(TOP) $(SYNTH_CMD) > $(TOP)/synth.log 2>&1 \
	  || { tail -20 $(TOP)/synth.log; exit 1; }

# -----------------------------------------------------------------------------
# Floorplan inputs
# -----------------------------------------------------------------------------
# The partition's outline is a quarter of the top's, so it also reads the
# top's synthesized area. The top reads the partition's abstract.
$(LINK)/floorplan.hash: $(LINK)/synth.v $(TOP)/synth.v FORCE
	$(call early_config,$(ROOT)/flow/cube_link/config.mk,$(LINK)/early_config.mk)
	$(call content_hash,$(LINK)/synth.v $(LINK)/synth.sdc $(TOP)/synth_area.txt \
	  $(LINK)/early_config.mk $(LINK_PLACE_SCRIPTS),$(THREADS))

# The top takes whichever abstract the partition wrote last, so that a run of
# the top never restarts the partition's own stages.
$(TOP)/floorplan.hash: $(TOP)/synth.v FORCE
	$(call early_config,$(ROOT)/flow/cube_router/config.mk,$(TOP)/early_config.mk)
	$(call content_hash,$(TOP)/synth.v $(TOP)/synth.sdc $(LINK)/synth_area.txt $(LINK)/cube_link.lef \
	  $(LINK)/cube_link_slow.lib $(LINK)/cube_link_fast.lib \
	  $(TOP)/early_config.mk $(TOP_PLACE_SCRIPTS),$(THREADS))

# -----------------------------------------------------------------------------
# Partition abstract
# -----------------------------------------------------------------------------
$(LINK)/abstract.hash: $(LINK)/placed.odb FORCE
	$(call content_hash,$(LINK)/placed.odb $(ROOT)/flow/scripts/abstract.tcl,$(THREADS))

$(LINK)/abstract.stamp: $(LINK)/abstract.hash
	grep -v '^ *set_driving_cell' $(LINK_RESULTS)/3_place.sdc > $(LINK_RESULTS)/3_place_abstract.sdc
	for corner in slow fast; do \
	  $(LINK_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNERS=$$corner ABSTRACT_STAGE=3_place ABSTRACT_SDC=3_place_abstract.sdc ABSTRACT_DIR=$(LINK) \
	    || exit 1; \
	done
	touch $@

# -----------------------------------------------------------------------------
# Timing ECO of one level
# -----------------------------------------------------------------------------
# The routed level is finished once as it stands, and sign-off extracts and
# times that layout. The ECO then repairs the routed database on sign-off's
# own parasitics, each corner read for itself, and the level is finished
# again. The flow's endpoint slacks on those parasitics are compared with
# sign-off's, one corner a session. A slack miss still writes the SPEF, so
# only missing parasitics stop the stage.
# $(1) level folder, $(2) design, $(3) short name, $(4) further inputs
define eco_stage
$(1)/eco/signoff.stamp: $(1)/eco/pre.gds
	sed -e 's#^def .*#def   = "$(patsubst $(ROOT)/%,%,$(1))/eco/pre.def"#' \
	    -e 's#^gds .*#gds   = "$(patsubst $(ROOT)/%,%,$(1))/eco/pre.gds"#' \
	    $(ROOT)/signoff/$(2).toml > $(1)/eco/signoff.toml
	cd $(ROOT) && $$(SIGNOFF) run $(1)/eco/signoff.toml --only parasitics,slack -j $$(ECO_SIGNOFF_CORES) \
	  --out $(1)/eco/signoff > $(1)/eco/signoff.log 2>&1 || true
	tail -3 $(1)/eco/signoff.log
	for corner in SS TT FF; do test -s $(1)/eco/signoff/parasitics/$$$$corner.spef || exit 1; done
	touch $$@

$(1)/eco/correlation.stamp: $(1)/eco/signoff.stamp $(ROOT)/flow/scripts/endpoint_report.tcl $(ROOT)/scripts/correlate.py
	for corner in SS TT FF; do \
	  $$($(3)_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/endpoint_report.tcl RUN_LOG_NAME_STEM=eco_endpoints_$$$$corner \
	    CORNERS=$$$$(case $$$$corner in SS) echo slow;; TT) echo typical;; *) echo fast;; esac) REPORT_ODB=$(1)/eco/pre.odb \
	    REPORT_SPEF=$(1)/eco/signoff/parasitics/$$$$corner.spef REPORT_FILE=$(1)/eco/endpoints_$$$$corner.txt \
	    || exit 1; \
	  python3 $(ROOT)/scripts/correlate.py --label "$(2) $$$$corner" --flow $(1)/eco/endpoints_$$$$corner.txt \
	    --signoff $(1)/eco/signoff/timing/func/$$$$corner/sta.tsv --report $(1)/eco/correlation_$$$$corner.rpt \
	    || exit 1; \
	done
	touch $$@

$(1)/eco.hash: $(1)/eco/correlation.stamp FORCE
	$$(call content_hash,$(1)/routed.odb $(1)/eco/signoff/parasitics/SS.spef $(1)/eco/signoff/parasitics/FF.spef \
	  $(ROOT)/flow/scripts/eco.tcl $(ROOT)/flow/scripts/hold_repair.tcl $(ROOT)/flow/$(2)/config.mk $(4),\
	  $(THREADS) $(ROUTER_NO_HOLD_PADDING))
endef

# -----------------------------------------------------------------------------
# Partition layout: clock tree, routing, GDS
# -----------------------------------------------------------------------------
# Each stage restarts the stock flow from the database of the stage before.
LINK_REPORT = $(LINK_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/stage_report.tcl REPORT_DIR=$(LINK)
LINK_PICTURE = $(LINK_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/picture.tcl OPENROAD_EXE=$(PICTURE_EXE) \
  QT_QPA_PLATFORM=offscreen

$(LINK)/cts.hash: $(LINK)/placed.odb FORCE
	$(call content_hash,$(LINK)/placed.odb $(ROOT)/flow/cube_link/config.mk $(TREE_SCRIPTS) \
	  $(ROOT)/flow/scripts/stage_report.tcl $(ROOT)/constraints/cube_link_shift.sdc,$(THREADS))

$(LINK)/cts.odb: $(LINK)/cts.hash
	$(LINK_ORFS) do-cts
	$(LINK_REPORT) RUN_LOG_NAME_STEM=cts_report REPORT_STAGE=4_cts REPORT_SDC=4_cts.sdc REPORT_NAME=cts \
	  REPORT_CLOCKS=1
	for corner in slow fast; do \
	  $(LINK_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/window_report.tcl RUN_LOG_NAME_STEM=cts_window_$$corner \
	    CORNERS=$$corner REPORT_STAGE=4_cts REPORT_SDC=4_cts.sdc REPORT_DIR=$(LINK) REPORT_NAME=cts \
	    || exit 1; \
	done
	$(LINK_PICTURE) RUN_LOG_NAME_STEM=cts_picture PICTURE_DEF=$(LINK)/cts.def PICTURE_PNG=$(LINK)/cts.png
	cp $(LINK_RESULTS)/../../../../reports/asap7/cube_link/base/scan_chains_tree.txt $(LINK)/scan_chains.txt
	cp $(LINK_RESULTS)/4_cts.odb $@

$(LINK)/grt.hash: $(LINK)/cts.odb FORCE
	$(call content_hash,$(LINK)/cts.odb $(ROOT)/flow/cube_link/config.mk,$(THREADS))

$(LINK)/grt.odb: $(LINK)/grt.hash
	$(LINK_ORFS) do-5_1_grt
	cp $(LINK_RESULTS)/../../../../reports/asap7/cube_link/base/congestion.rpt $(LINK)/grt_congestion.rpt
	$(LINK_REPORT) RUN_LOG_NAME_STEM=grt_report REPORT_STAGE=5_1_grt REPORT_SDC=5_1_grt.sdc REPORT_NAME=grt \
	  REPORT_CLOCKS=1 REPORT_PARASITICS=global_routing
	cp $(LINK_RESULTS)/5_1_grt.odb $@

$(LINK)/route.hash: $(LINK)/grt.odb FORCE
	$(call content_hash,$(LINK)/grt.odb $(ROOT)/flow/cube_link/config.mk,$(THREADS))

$(LINK)/routed.odb: $(LINK)/route.hash
	$(LINK_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(LINK_RESULTS)/../../../../reports/asap7/cube_link/base/5_route_drc.rpt $(LINK)/route_drc.rpt
	cp $(LINK_RESULTS)/5_route.odb $@

$(LINK)/final.hash: $(LINK)/routed.odb FORCE
	$(call content_hash,$(LINK)/routed.odb $(ROOT)/flow/cube_link/config.mk,$(THREADS))

$(LINK)/eco/pre.gds: $(LINK)/final.hash
	$(LINK_ORFS) do-finish do-gds
	mkdir -p $(LINK)/eco
	cp $(LINK_RESULTS)/6_final.odb $(LINK)/eco/pre.odb
	cp $(LINK_RESULTS)/6_final.def $(LINK)/eco/pre.def
	cp $(LINK_RESULTS)/6_final.gds $@

$(eval $(call eco_stage,$(LINK),cube_link,LINK))

$(LINK)/final.gds: $(LINK)/eco.hash
	cp $(LINK)/routed.odb $(LINK_RESULTS)/5_route.odb
	$(LINK_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_DIR=$(LINK)/eco ECO_SPEF_DIR=$(LINK)/eco/signoff/parasitics
	$(LINK_ORFS) do-finish do-gds
	cp $(LINK_RESULTS)/6_final.odb $(LINK)/final.odb
	cp $(LINK_RESULTS)/6_final.def $(LINK)/final.def
	$(LINK_REPORT) RUN_LOG_NAME_STEM=final_report REPORT_STAGE=6_final REPORT_SDC=6_final.sdc \
	  REPORT_NAME=final_stage REPORT_CLOCKS=1 REPORT_PARASITICS=extraction
	for corner in slow fast; do \
	  $(LINK_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/window_report.tcl RUN_LOG_NAME_STEM=final_window_$$corner \
	    CORNERS=$$corner REPORT_STAGE=6_final REPORT_SDC=6_final.sdc REPORT_DIR=$(LINK) REPORT_NAME=final \
	    REPORT_PARASITICS=extraction || exit 1; \
	done
	$(LINK_PICTURE) RUN_LOG_NAME_STEM=final_picture PICTURE_DEF=$(LINK)/final.def PICTURE_PNG=$(LINK)/final.png
	cp $(LINK_RESULTS)/6_final.gds $@

# Views of the routed partition, one corner a session, from the SDC without
# port drivers.
$(LINK)/views.hash: $(LINK)/final.gds FORCE
	$(call content_hash,$(LINK)/final.odb $(ROOT)/flow/scripts/abstract.tcl $(LINK_SDC),$(THREADS))

$(LINK)/views.stamp: $(LINK)/views.hash
	for corner in slow typical fast; do \
	  PORT_DRIVERS=0 $(LINK_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/abstract.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner ABSTRACT_STAGE=6_final \
	    ABSTRACT_SDC=$(LINK_SDC) ABSTRACT_DIR=$(LINK) ABSTRACT_PARASITICS=extraction || exit 1; \
	done
	touch $@

# -----------------------------------------------------------------------------
# Top layout: clock tree
# -----------------------------------------------------------------------------
TOP_REPORT = $(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/stage_report.tcl REPORT_DIR=$(TOP)
TOP_PICTURE = $(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/picture.tcl OPENROAD_EXE=$(PICTURE_EXE) \
  QT_QPA_PLATFORM=offscreen

# The chain-3 budgets read the partition's register latencies, which its
# views stage writes.
TOP_CHAIN_INPUTS = $(ROOT)/flow/scripts/top_chain_budgets.tcl \
                   $(LINK)/cube_link_slow_latency.tcl $(LINK)/cube_link_fast_latency.tcl

$(TOP)/cts.hash: $(TOP)/placed.odb $(LINK)/views.stamp FORCE
	$(call content_hash,$(TOP)/placed.odb $(ROOT)/flow/cube_router/config.mk $(TOP_TREE_SCRIPTS) \
	  $(TOP_CHAIN_INPUTS) \
	  $(ROOT)/flow/scripts/stage_report.tcl $(ROOT)/flow/scripts/test_nets.tcl \
	  $(ROOT)/constraints/cube_router_shift.sdc,$(THREADS) $(ROUTER_NO_HOLD_PADDING))

$(TOP)/cts.odb: $(TOP)/cts.hash
	$(TOP_ORFS) do-cts
	$(TOP_REPORT) RUN_LOG_NAME_STEM=cts_report REPORT_STAGE=4_cts REPORT_SDC=4_cts.sdc REPORT_NAME=cts \
	  REPORT_CLOCKS=1
	$(TOP_PICTURE) RUN_LOG_NAME_STEM=cts_picture PICTURE_DEF=$(TOP)/cts.def PICTURE_PNG=$(TOP)/cts.png
	cp $(TOP_RESULTS)/../../../../reports/asap7/cube_router/base/scan_chains_tree.txt $(TOP)/scan_chains.txt
	cp $(TOP_RESULTS)/4_cts.odb $@

# -----------------------------------------------------------------------------
# Top layout: routing, GDS
# -----------------------------------------------------------------------------
# The tree's SDC is hashed too, because the hook's constraints change it
# without changing the database.
$(TOP)/grt.hash: $(TOP)/cts.odb FORCE
	$(call content_hash,$(TOP)/cts.odb $(TOP_RESULTS)/4_cts.sdc $(ROOT)/flow/cube_router/config.mk \
	  $(TOP_ROUTE_SCRIPTS),$(THREADS) $(ROUTER_NO_HOLD_PADDING))

$(TOP)/grt.odb: $(TOP)/grt.hash
	$(TOP_ORFS) do-5_1_grt
	cp $(TOP_RESULTS)/../../../../reports/asap7/cube_router/base/congestion.rpt $(TOP)/grt_congestion.rpt
	$(TOP_REPORT) RUN_LOG_NAME_STEM=grt_report REPORT_STAGE=5_1_grt REPORT_SDC=5_1_grt.sdc REPORT_NAME=grt \
	  REPORT_CLOCKS=1 REPORT_PARASITICS=global_routing
	cp $(TOP_RESULTS)/5_1_grt.odb $@

$(TOP)/route.hash: $(TOP)/grt.odb FORCE
	$(call content_hash,$(TOP)/grt.odb $(ROOT)/flow/cube_router/config.mk $(TOP_DRT_SCRIPTS),$(THREADS))

$(TOP)/routed.odb: $(TOP)/route.hash
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/../../../../reports/asap7/cube_router/base/5_route_drc.rpt $(TOP)/route_drc.rpt
	cp $(TOP_RESULTS)/5_route.odb $@

# The partition's GDS is merged in, so a new one starts the GDS again.
$(TOP)/final.hash: $(TOP)/routed.odb FORCE
	$(call content_hash,$(TOP)/routed.odb $(ROOT)/flow/cube_router/config.mk $(TOP_FINAL_SCRIPTS) \
	  $(LINK)/final.gds,$(THREADS))

$(TOP)/eco/pre.gds: $(TOP)/final.hash
	$(TOP_ORFS) do-finish do-gds
	mkdir -p $(TOP)/eco
	cp $(TOP_RESULTS)/6_final.odb $(TOP)/eco/pre.odb
	cp $(TOP_RESULTS)/6_final.def $(TOP)/eco/pre.def
	cp $(TOP_RESULTS)/6_final.gds $@

$(eval $(call eco_stage,$(TOP),cube_router,TOP,$(TOP_CHAIN_INPUTS)))

$(TOP)/final.gds: $(TOP)/eco.hash
	cp $(TOP)/routed.odb $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_DIR=$(TOP)/eco ECO_SPEF_DIR=$(TOP)/eco/signoff/parasitics
	$(TOP_ORFS) do-finish do-gds
	cp $(TOP_RESULTS)/6_final.odb $(TOP)/final.odb
	cp $(TOP_RESULTS)/6_final.def $(TOP)/final.def
	$(TOP_REPORT) RUN_LOG_NAME_STEM=final_report REPORT_STAGE=6_final REPORT_SDC=6_final.sdc \
	  REPORT_NAME=final_stage REPORT_CLOCKS=1 REPORT_PARASITICS=extraction
	$(TOP_PICTURE) RUN_LOG_NAME_STEM=final_picture PICTURE_DEF=$(TOP)/final.def PICTURE_PNG=$(TOP)/final.png
	cp $(TOP_RESULTS)/6_final.gds $@

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
.PHONY: synth-link floorplan-link place-link abstract-link synth-top floorplan-top place-top
.PHONY: cts-link grt-link route-link final-link views-link cts-top grt-top route-top final-top

synth-link:     $(LINK)/synth.v
floorplan-link: $(LINK)/floorplan.odb
place-link:     $(LINK)/placed.odb
abstract-link:  $(LINK)/abstract.stamp
synth-top:      $(TOP)/synth.v
floorplan-top:  $(TOP)/floorplan.odb
place-top:      $(TOP)/placed.odb
cts-link:       $(LINK)/cts.odb
grt-link:       $(LINK)/grt.odb
route-link:     $(LINK)/routed.odb
final-link:     $(LINK)/final.gds
views-link:     $(LINK)/views.stamp
cts-top:        $(TOP)/cts.odb
grt-top:        $(TOP)/grt.odb
route-top:      $(TOP)/routed.odb
final-top:      $(TOP)/final.gds
