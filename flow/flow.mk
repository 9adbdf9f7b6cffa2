# =============================================================================
# flow.mk : synthesis through placement for both levels
# =============================================================================

ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/tools/tools.mk

BUILD       := $(ROOT)/build/flow
THREADS     ?= 8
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
	$$(call content_hash,$(1)/floorplan.odb $(ROOT)/flow/$(2)/config.mk $(FLOW_SCRIPTS),$(THREADS))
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
	$(call content_hash,$(LINK)/synth.v $(LINK)/synth.sdc $(TOP)/synth_area.txt \
	  $(ROOT)/flow/cube_link/config.mk $(FLOW_SCRIPTS),$(THREADS))

$(TOP)/floorplan.hash: $(TOP)/synth.v $(LINK)/abstract.stamp FORCE
	$(call content_hash,$(TOP)/synth.v $(TOP)/synth.sdc $(LINK)/synth_area.txt $(LINK)/cube_link.lef \
	  $(LINK)/cube_link_slow.lib $(LINK)/cube_link_fast.lib \
	  $(ROOT)/flow/cube_router/config.mk $(FLOW_SCRIPTS),$(THREADS))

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
# Targets
# -----------------------------------------------------------------------------
.PHONY: synth-link floorplan-link place-link abstract-link synth-top floorplan-top place-top

synth-link:     $(LINK)/synth.v
floorplan-link: $(LINK)/floorplan.odb
place-link:     $(LINK)/placed.odb
abstract-link:  $(LINK)/abstract.stamp
synth-top:      $(TOP)/synth.v
floorplan-top:  $(TOP)/floorplan.odb
place-top:      $(TOP)/placed.odb
