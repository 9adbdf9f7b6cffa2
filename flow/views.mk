# =============================================================================
# views.mk : hand-off views of both levels and their read-back
# =============================================================================

VIEWS         := $(ROOT)/build/views
VIEW_LOGS     := $(VIEWS)/logs
VIEW_CORNERS  := SS TT FF
VIEW_MODES    := func shift
VIEW_THREADS  ?= $(THREADS)

# A later stage, such as a timing ECO, hands its own databases in here. Each
# GDS is the one written beside its database.
LINK_FINAL_ODB ?= $(LINK)/final.odb
TOP_FINAL_ODB  ?= $(TOP)/final.odb
LINK_FINAL_GDS  = $(LINK_FINAL_ODB:.odb=.gds)
TOP_FINAL_GDS   = $(TOP_FINAL_ODB:.odb=.gds)

# The final stage copies out its database along with the GDS.
$(LINK)/final.odb: $(LINK)/final.gds ;
$(TOP)/final.odb: $(TOP)/final.gds ;

TECH_LEF      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
MACRO_LEFS    := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
RCX_RULES     := $(PLATFORM_DIR)/rcx_patterns.rules
PYTHON_EXE    ?= python3
VIEW_ORIGIN    = $(shell git -C $(ROOT) describe --always --dirty 2>/dev/null || echo unknown)

LINK_VIEW_LIBS = $(call CORNER_LIBS,$(1))
TOP_VIEW_LIBS  = $(call CORNER_LIBS,$(1)) $(VIEWS)/cube_link_$(1).lib

# Scan inputs that the functional mode holds, and the scan clock, which it
# leaves unclocked
UNTIMED_PINS  := scan_mode scan_en scan_clk

# Sign-off's own read of the shift constraints gives the same 132 warnings
# (STA-1554): the partitions' functional views start no path at their link
# outputs, which the shift mode bounds.
SHIFT_SDC_ACCEPT := 1554

# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------
define newline


endef

# $(1) log name, $(2) command. A failed session shows the end of its log.
define logged
	@echo "views: $(1)"
	@{ $(2); } > $(VIEW_LOGS)/$(1).log 2>&1 \
	  || { tail -15 $(VIEW_LOGS)/$(1).log; echo "views: $(1) failed, log in $(VIEW_LOGS)/$(1).log"; exit 1; }
endef

VIEW_PNR = $(PNR_CMD) -threads $(VIEW_THREADS)
VIEW_STA = timeout 900 sta -no_splash -threads 1 -exit
VIEW_OR  = timeout 900 openroad -no_init -no_splash -threads 1 -exit

# $(1) design, $(2) database, $(3) layers left to the chip, $(4) libraries
define view_layout
	$(call logged,$(1)_layout,VIEW_DESIGN=$(1) VIEW_ODB=$(2) VIEW_FREE_LAYERS="$(3)" VIEW_LIBS="$(4)" VIEW_DIR=$(VIEWS) \
	  PLATFORM_DIR=$(PLATFORM_DIR) VIEW_RCX_RULES=$(RCX_RULES) \
	  $(VIEW_PNR) $(ROOT)/flow/scripts/views/layout.tcl)
endef

# $(1) design, $(2) database, $(3) corner, $(4) libraries, $(5) constraints
define view_timing
	$(call logged,$(1)_timing_$(3),PORT_DRIVERS=0 VIEW_DESIGN=$(1) VIEW_ODB=$(2) VIEW_CORNER=$(3) \
	  VIEW_LIBS="$(4)" VIEW_SDC=$(5) VIEW_DIR=$(VIEWS) \
	  $(VIEW_PNR) $(ROOT)/flow/scripts/views/timing.tcl)
endef

# $(1) design
define spef_corners
	for corner in $(VIEW_CORNERS); do cp $(VIEWS)/$(1).spef $(VIEWS)/$(1)_$$corner.spef; done
	rm $(VIEWS)/$(1).spef
endef

# $(1) mode
define view_sdc
	$(call logged,cube_router_sdc_$(1),VIEW_DESIGN=cube_router VIEW_ODB=$(TOP_FINAL_ODB) VIEW_MODE=$(1) \
	  VIEW_CORNERS="$(VIEW_CORNERS)" $(foreach corner,$(VIEW_CORNERS),VIEW_LIBS_$(corner)="$(call TOP_VIEW_LIBS,$(corner))") \
	  VIEW_SDC=$(ROOT)/constraints/cube_router_$(1).sdc VIEW_SDC_NAME=constraints/cube_router_$(1).sdc \
	  VIEW_ORIGIN="$(patsubst $(ROOT)/%,%,$(TOP_FINAL_ODB)) at commit $(VIEW_ORIGIN)" VIEW_DIR=$(VIEWS) \
	  $(VIEW_PNR) $(ROOT)/flow/scripts/views/sdc.tcl)
endef

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
VIEW_SCRIPTS := $(wildcard $(ROOT)/flow/scripts/views/*.tcl) $(ROOT)/scripts/views_gds.py

$(VIEWS)/views.hash: $(LINK_FINAL_ODB) $(TOP_FINAL_ODB) FORCE
	$(call content_hash,$(LINK_FINAL_ODB) $(TOP_FINAL_ODB) $(LINK_FINAL_GDS) $(TOP_FINAL_GDS) \
	  $(VIEW_SCRIPTS) $(ROOT)/constraints/cube_link_func.sdc \
	  $(foreach mode,$(VIEW_MODES),$(ROOT)/constraints/cube_router_$(mode).sdc),$(LINK_FINAL_ODB) $(TOP_FINAL_ODB) $(VIEW_ORIGIN))

# Parasitics come from the one set of extraction rules that ASAP7 has, so a
# single extraction of each level serves all three corners.
$(VIEWS)/views.stamp: $(VIEWS)/views.hash
	rm -f $(VIEWS)/cube_* $(VIEWS)/readback.*
	mkdir -p $(VIEW_LOGS)
	$(call view_layout,cube_link,$(LINK_FINAL_ODB),,$(call LINK_VIEW_LIBS,SS))
	$(call spef_corners,cube_link)
	$(foreach corner,$(VIEW_CORNERS),$(call view_timing,cube_link,$(LINK_FINAL_ODB),$(corner),$(call LINK_VIEW_LIBS,$(corner)),$(ROOT)/constraints/cube_link_func.sdc)$(newline))
	$(call view_layout,cube_router,$(TOP_FINAL_ODB),M8 M9,$(call TOP_VIEW_LIBS,SS))
	$(call spef_corners,cube_router)
	$(foreach corner,$(VIEW_CORNERS),$(call view_timing,cube_router,$(TOP_FINAL_ODB),$(corner),$(call TOP_VIEW_LIBS,$(corner)),$(ROOT)/constraints/cube_router_func.sdc)$(newline))
	$(foreach mode,$(VIEW_MODES),$(call view_sdc,$(mode))$(newline))
	cp $(LINK_FINAL_GDS) $(VIEWS)/cube_link.gds
	$(call logged,cube_router_gds,$(PYTHON_EXE) $(ROOT)/scripts/views_gds.py --gds $(TOP_FINAL_GDS) \
	  --out $(VIEWS)/cube_router.gds --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --tech-lef $(TECH_LEF) \
	  $(addprefix --macro-lef ,$(MACRO_LEFS)))
	touch $@

# -----------------------------------------------------------------------------
# Read-back
# -----------------------------------------------------------------------------
# $(1) log name, $(2) command. A check passes only with status 0 and its own
# closing line, so a tool that is missing or stops early fails it.
define read_back
	@{ $(2); } > $(VIEW_LOGS)/$(1).log 2>&1; status=$$?; \
	  grep -E '^(pass|FAIL|note|check_view)' $(VIEW_LOGS)/$(1).log | tee -a $(VIEWS)/readback.txt; \
	  if [ $$status -ne 0 ] || ! tail -1 $(VIEW_LOGS)/$(1).log | grep -q 'read back'; then \
	    echo "views: read-back $(1) failed (status $$status), log in $(VIEW_LOGS)/$(1).log"; exit 1; \
	  fi
endef

# $(1) design, $(2) corner
check_abstract = CHECK_DESIGN=$(1) CHECK_TECH_LEF=$(TECH_LEF) CHECK_LEF=$(VIEWS)/$(1).lef \
  CHECK_LIB=$(VIEWS)/$(1)_$(2).lib CHECK_UNTIMED="$(UNTIMED_PINS)" \
  $(VIEW_OR) $(ROOT)/scripts/check_view_abstract.tcl

# $(1) design, $(2) corner, $(3) libraries, $(4) further settings
check_netlist = CHECK_DESIGN=$(1) CHECK_CORNER=$(2) CHECK_LIBS="$(3)" CHECK_NETLIST=$(VIEWS)/$(1).v $(4) \
  $(VIEW_STA) $(ROOT)/scripts/check_view_netlist.tcl

# $(1) design, $(2) further LEFs, $(3) libraries
check_physical = CHECK_DESIGN=$(1) CHECK_LEFS="$(KIT_LEFS) $(2)" CHECK_LIBS="$(3)" \
  CHECK_NETLIST=$(VIEWS)/$(1).physical.v $(VIEW_OR) $(ROOT)/scripts/check_view_physical.tcl

READBACK_SCRIPTS := $(wildcard $(ROOT)/scripts/check_view_*)
VIEW_FILES := $(foreach design,cube_link cube_router,$(addprefix $(VIEWS)/$(design),.gds .lef .v .physical.v \
                $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))) \
              $(foreach mode,$(VIEW_MODES),$(VIEWS)/cube_router_$(mode).sdc)

$(VIEWS)/readback.hash: $(VIEWS)/views.stamp FORCE
	$(call content_hash,$(VIEW_FILES) $(READBACK_SCRIPTS),)

$(VIEWS)/readback.stamp: $(VIEWS)/readback.hash
	@rm -f $(VIEWS)/readback.txt
	$(foreach corner,$(VIEW_CORNERS),$(call read_back,cube_link_abstract_$(corner),$(call check_abstract,cube_link,$(corner)))$(newline))
	$(foreach corner,$(VIEW_CORNERS),$(call read_back,cube_router_abstract_$(corner),$(call check_abstract,cube_router,$(corner)))$(newline))
	$(foreach corner,$(VIEW_CORNERS),$(call read_back,cube_link_netlist_$(corner),$(call check_netlist,cube_link,$(corner),$(call LINK_VIEW_LIBS,$(corner)),CHECK_SPEF=$(VIEWS)/cube_link_$(corner).spef))$(newline))
	$(foreach corner,$(VIEW_CORNERS),$(call read_back,cube_router_netlist_$(corner),$(call check_netlist,cube_router,$(corner),$(call TOP_VIEW_LIBS,$(corner)),CHECK_SPEF=$(VIEWS)/cube_router_$(corner).spef))$(newline))
	$(call read_back,cube_link_physical,$(call check_physical,cube_link,,$(call LINK_VIEW_LIBS,TT)))
	$(call read_back,cube_router_physical,$(call check_physical,cube_router,$(VIEWS)/cube_link.lef,$(call TOP_VIEW_LIBS,TT)))
	$(foreach corner,$(VIEW_CORNERS),$(call read_back,cube_router_sdc_func_$(corner),$(call check_netlist,cube_router,$(corner),$(call TOP_VIEW_LIBS,$(corner)),CHECK_SDC=$(VIEWS)/cube_router_func.sdc))$(newline))
	$(foreach corner,$(VIEW_CORNERS),$(call read_back,cube_router_sdc_shift_$(corner),$(call check_netlist,cube_router,$(corner),$(call TOP_VIEW_LIBS,$(corner)),CHECK_SDC=$(VIEWS)/cube_router_shift.sdc CHECK_SDC_ACCEPT="$(SHIFT_SDC_ACCEPT)"))$(newline))
	$(call read_back,cube_link_gds,$(PYTHON_EXE) $(ROOT)/scripts/check_view_gds.py $(VIEWS)/cube_link.gds --top cube_link)
	$(call read_back,cube_router_gds,$(PYTHON_EXE) $(ROOT)/scripts/check_view_gds.py $(VIEWS)/cube_router.gds \
	  --top cube_router --cell cube_link --cell fakeram_256x128 --cell fakeregfile_128x64)
	@touch $@
	@echo "views: every view read back, results in $(VIEWS)/readback.txt"

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
.PHONY: views views-bad

# The partition's own views come first, because the top's floorplan reads its
# abstract.
views: $(LINK)/views.stamp $(VIEWS)/readback.stamp

# -----------------------------------------------------------------------------
# Read-back on bad inputs
# -----------------------------------------------------------------------------
# Each case must be refused by its own check with the named miss, so that a
# check which cannot run does not pass here.
BAD_VIEWS := $(ROOT)/build/checks/views_bad
CASES     := $(ROOT)/tests/cases

# $(1) case, $(2) expected miss, $(3) command
define refused
	@{ $(3); } > $(BAD_VIEWS)/$(1).log 2>&1; status=$$?; \
	  grep -E '^(FAIL|check_view)' $(BAD_VIEWS)/$(1).log | head -4; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL $(2)' $(BAD_VIEWS)/$(1).log; then \
	    echo "views-bad: $(1) was not refused with '$(2)' (status $$status)"; exit 1; \
	  fi; \
	  echo "views-bad: $(1) refused"
endef

views-bad:
	mkdir -p $(BAD_VIEWS)
	head -n 20 $(CASES)/view_small.lib > $(BAD_VIEWS)/truncated.lib
	$(PYTHON_EXE) $(CASES)/view_empty_cell.py $(BAD_VIEWS)/empty_cell.gds
	$(call refused,wrong_side,pin_sides,CHECK_DESIGN=cube_link CHECK_TECH_LEF=$(TECH_LEF) \
	  CHECK_LEF=$(CASES)/view_wrong_side.lef CHECK_LIB=$(CASES)/view_small.lib CHECK_UNTIMED="" \
	  $(VIEW_OR) $(ROOT)/scripts/check_view_abstract.tcl)
	$(call refused,truncated_lib,liberty,CHECK_DESIGN=cube_link CHECK_TECH_LEF=$(TECH_LEF) \
	  CHECK_LEF=$(CASES)/view_wrong_side.lef CHECK_LIB=$(BAD_VIEWS)/truncated.lib CHECK_UNTIMED="" \
	  $(VIEW_OR) $(ROOT)/scripts/check_view_abstract.tcl)
	$(call refused,missing_cell,link,CHECK_DESIGN=view_missing_cell CHECK_CORNER=TT \
	  CHECK_LIBS="$(call CORNER_LIBS,TT)" CHECK_NETLIST=$(CASES)/view_missing_cell.v \
	  $(VIEW_STA) $(ROOT)/scripts/check_view_netlist.tcl)
	$(call refused,missing_master,link,CHECK_DESIGN=view_missing_cell CHECK_LEFS="$(KIT_LEFS)" \
	  CHECK_LIBS="$(call CORNER_LIBS,TT)" CHECK_NETLIST=$(CASES)/view_missing_cell.v \
	  $(VIEW_OR) $(ROOT)/scripts/check_view_physical.tcl)
	$(call refused,partial_spef,spef,CHECK_DESIGN=view_small CHECK_CORNER=TT \
	  CHECK_LIBS="$(call CORNER_LIBS,TT)" CHECK_NETLIST=$(CASES)/view_small.v CHECK_SPEF=$(CASES)/view_partial.spef \
	  $(VIEW_STA) $(ROOT)/scripts/check_view_netlist.tcl)
	$(call refused,sourced_sdc,sdc,CHECK_DESIGN=view_small CHECK_CORNER=TT \
	  CHECK_LIBS="$(call CORNER_LIBS,TT)" CHECK_NETLIST=$(CASES)/view_small.v CHECK_SDC=$(CASES)/view_sourced.sdc \
	  $(VIEW_STA) $(ROOT)/scripts/check_view_netlist.tcl)
	$(call refused,empty_cell,gds,$(PYTHON_EXE) $(ROOT)/scripts/check_view_gds.py $(BAD_VIEWS)/empty_cell.gds \
	  --top cube_router --cell cube_link --cell fakeram_256x128)
