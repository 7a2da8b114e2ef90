# Tools of the build: gatesyn synthesizes, laypnr runs the OpenROAD flow scripts' steps.
# Included by the project's Makefile; also usable alone (make -f tools/tools.mk TARGET).

# Taken while this file is read, since later includes change MAKEFILE_LIST
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(TOOLS_DIR)/..)
BUILD_ROOT ?= $(PROJECT_ROOT)/build
NUM_CORES ?= 8
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr

# Tile run folder; variants go to build/mac_tile_NAME
TILE_RUN ?= mac_tile
TILE_BUILD = $(BUILD_ROOT)/$(TILE_RUN)
TILE_NETLIST = $(TILE_BUILD)/synth/mac_tile.v
TILE_SOURCES ?= $(PROJECT_ROOT)/designs/mac_tile.json
TILE_RTL ?= $(wildcard $(PROJECT_ROOT)/rtl/*.sv)

# The platform's list of barred cells is replaced on the command line, because the platform
# overwrites the design's. DFFHQx4 has no scan twin, and the scan flops themselves stay free for sizing.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* *DFFHQx4* *DFFLQx4* DFFASRHQN* SDFL*

TILE_RESULTS = $(TILE_BUILD)/flow/results/asap7/mac_tile/base

# Without -o on the copied netlist, every call of the flow would redo every stage
# (a new netlist removes them, so the flow starts again from it)
TILE_KEEP = $(foreach file,$(shell ls $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/1_2_yosys.sdc 2>/dev/null),-o $(file))

TILE_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile $(TILE_KEEP) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/mac_tile/config.mk \
  PROJECT_ROOT=$(PROJECT_ROOT) TILE_BUILD=$(TILE_BUILD) \
  WORK_HOME=$(TILE_BUILD)/flow \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(TILE_DONT_USE)"

.PHONY: tile-synth tile-outline tile-place tile-place-checks tile-cts tile-route tile-final

$(TILE_NETLIST): $(TILE_SOURCES) $(TILE_RTL) $(PROJECT_ROOT)/constraints/mac_tile_flow.sdc $(PROJECT_ROOT)/tools/synth.tcl
	mkdir -p $(dir $@)
	cd $(PROJECT_ROOT) && NUM_CORES=$(NUM_CORES) $(GATESYN) tools/synth.tcl mac_tile $(dir $@) \
	  constraints/mac_tile_flow.sdc $(TILE_SOURCES) > $(dir $@)/synth.log 2>&1
	rm -f $(TILE_RESULTS)/1_*

tile-synth: $(TILE_NETLIST)

# The outline is fixed in the tile's config.mk. This shows the one that the current netlist would
# give at the starting utilization, and how that netlist fills the fixed core.
tile-outline: $(TILE_NETLIST)
	$(TILE_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/tile_outline.tcl RUN_LOG_NAME_STEM=outline \
	  OUTLINE_FILE=$(TILE_BUILD)/outline.mk
	cat $(TILE_BUILD)/outline.mk

# Checks that stop the flow after placement (flow/scripts/tile_place_checks.tcl): log name, then
# PLACED_DB or TILE_SDC settings for another database or constraints than the flow's
tile_place_checks = $(TILE_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/tile_place_checks.tcl \
  RUN_LOG_NAME_STEM=$(1) $(2)

tile-place: $(TILE_NETLIST)
	$(TILE_FLOW) place
	$(call tile_place_checks,3_place_checks)

tile-place-checks:
	$(call tile_place_checks,3_place_checks,$(if $(PLACED_DB),PLACED_DB=$(PLACED_DB)) $(if $(TILE_SDC),TILE_SDC=$(TILE_SDC)))

tile-cts:
	$(TILE_FLOW) cts

tile-route:
	$(TILE_FLOW) route

tile-final:
	$(TILE_FLOW) finish

# Timing of a saved stage: make -f tools/tools.mk tile-report REPORT_STAGE=3_place
REPORT_STAGE ?= 3_place
tile-report:
	$(TILE_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/report_timing.tcl \
	  RUN_LOG_NAME_STEM=$(REPORT_STAGE)_timing REPORT_STAGE=$(REPORT_STAGE)

# A saved stage as DEF: make -f tools/tools.mk tile-def DEF_STAGE=3_place
DEF_STAGE ?= 3_place
tile-def:
	mkdir -p $(TILE_BUILD)/def
	$(TILE_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/write_stage_def.tcl \
	  RUN_LOG_NAME_STEM=$(DEF_STAGE)_def DEF_STAGE=$(DEF_STAGE) DEF_FILE=$(TILE_BUILD)/def/$(DEF_STAGE).def

# Routed parasitics as sign-off extracts them (OpenRCX on the DEF): DEF, SPEF, extra LEFs
PLATFORM_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
extract_spef = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TECH_LEF=$(PLATFORM_LEF_DIR)/asap7_tech_1x_201209.lef \
  SC_LEF="$(wildcard $(PLATFORM_LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef)" EXTRA_LEFS="$(3)" \
  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules DEF_FILE=$(1) SPEF_FILE=$(2) \
  openroad -exit -no_splash -threads $(NUM_CORES) $(PROJECT_ROOT)/flow/scripts/extract_spef.tcl \
  > $(2).log 2>&1 || (tail -20 $(2).log; exit 1)

# Hand-off views of the routed tile: one session for each corner, on the parasitics that sign-off
# extracts, from the final DEF (make tile-def DEF_STAGE=6_final)
TILE_VIEWS = $(TILE_BUILD)/views
TILE_SPEF = $(TILE_VIEWS)/mac_tile.spef
tile-views:
	mkdir -p $(TILE_VIEWS)
	$(call extract_spef,$(TILE_BUILD)/def/6_final.def,$(TILE_SPEF),)
	$(foreach corner,SS TT FF,$(TILE_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/tile_views.tcl \
	  RUN_LOG_NAME_STEM=views_$(corner) VIEW_CORNER=$(corner) VIEW_DIR=$(TILE_VIEWS) TILE_SPEF=$(TILE_SPEF) &&) true
