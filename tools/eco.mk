# Metal-only changes on the routed release databases, one stage per level, run with laypnr.
# make tile-metal-eco ECO=eco/NAME.eco, make column-metal-eco ECO=eco/NAME.eco: the result is the
# flow variant NAME beside the release (tile base, column eco), with its final report and GDS.

ECO ?=
ECO_NAME = $(basename $(notdir $(ECO)))
ECO_THREADS ?= 4
# Largest distance from a changed cell to the spare that it takes, in um, as the spare count
# measures it at each level
TILE_SPARE_REACH ?= 20
COLUMN_SPARE_REACH ?= 40
# Largest load that a change may add to one clock net, in fF of extracted capacitance
ECO_CLOCK_LOAD_LIMIT ?= 0.25
ECO_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
ECO_TECH_LEF = $(ECO_LEF_DIR)/asap7_tech_1x_201209.lef
ECO_CELL_LEFS = $(wildcard $(ECO_LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef)

.PHONY: tile-metal-eco column-metal-eco tile-eco-views column-with-tile-eco eco-name case-eco-patch-reach

eco-name:
	@test -n "$(ECO)" && test -f "$(ECO)" || (echo "metal ECO: give ECO=eco/NAME.eco"; exit 1)

# Patch, route of the changed nets with every other net held, splice, import, final report and GDS,
# then the comparison of the wiring with the release and of the clock nets' load with the
# release's: arguments are the level's flow command, its release and variant results, its work
# folder, its extra LEFs, its reach, its top routing layer and the release's extracted parasitics
metal_eco = mkdir -p $(4) $(3) && \
  $(1) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco_patch.tcl RUN_LOG_NAME_STEM=eco_patch_$(ECO_NAME) \
    ECO_START=$(6) ECO_PATCH=$(abspath $(ECO)) SPARE_REACH=$(7) \
    ECO_NETS=$(4)/changed_nets.txt ECO_MAP=$(4)/mapping.txt ECO_DEF=$(4)/patched.def && \
  ECO_TECH_LEF=$(ECO_TECH_LEF) ECO_LEFS="$(ECO_CELL_LEFS) $(5)" ECO_DEF_IN=$(4)/patched.def \
    ECO_NETS=$(4)/changed_nets.txt ECO_MIN_LAYER=M2 ECO_MAX_LAYER=$(8) ECO_DEF_ROUTED=$(4)/routed.def \
    ECO_DRC_REPORT=$(4)/route_drc.rpt \
    $(LAYPNR) -exit -no_splash -threads $(ECO_THREADS) $(PROJECT_ROOT)/flow/scripts/eco_route.tcl \
    > $(4)/route.log 2>&1 || { tail -30 $(4)/route.log; exit 1; } && \
  python3 $(PROJECT_ROOT)/scripts/def_splice.py splice $(4)/patched.def $(4)/routed.def $(4)/changed_nets.txt \
    $(4)/final.def && \
  $(1) FLOW_VARIANT=$(ECO_NAME) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco_import.tcl \
    RUN_LOG_NAME_STEM=eco_import ECO_FINAL_DEF=$(4)/final.def && \
  cp -p $(2)/$(6).sdc $(3)/6_1_fill.sdc && cp -p $(2)/$(6).sdc $(3)/6_final.sdc && \
  cp -p $(2)/1_2_yosys.v $(2)/1_2_yosys.sdc $(3)/ && \
  $(1) FLOW_VARIANT=$(ECO_NAME) do-6_report do-gds && \
  { python3 $(PROJECT_ROOT)/scripts/def_splice.py compare $(2)/6_final.def $(3)/6_final.def $(4)/changed_nets.txt \
    > $(4)/compare.txt; status=$$?; cat $(4)/compare.txt; test $$status -eq 0; } && \
  $(call extract_spef,$(3)/6_final.def,$(4)/eco.spef,$(5)) && \
  { python3 $(PROJECT_ROOT)/scripts/eco_clock_load.py --def $(2)/6_final.def --release $(9) --eco $(4)/eco.spef \
    --limit $(ECO_CLOCK_LOAD_LIMIT) --label $(ECO_NAME) > $(4)/clock_load.txt; status=$$?; cat $(4)/clock_load.txt; \
    test $$status -eq 0; }

TILE_ECO_RESULTS = $(TILE_BUILD)/flow/results/asap7/mac_tile/$(ECO_NAME)
TILE_ECO_WORK = $(TILE_BUILD)/eco/$(ECO_NAME)

tile-metal-eco: eco-name
	$(call metal_eco,$(TILE_FLOW),$(TILE_RESULTS),$(TILE_ECO_RESULTS),$(TILE_ECO_WORK),,6_final,$(TILE_SPARE_REACH),M6,$(TILE_SPEF))
	mkdir -p $(TILE_BUILD)/def
	cp -p $(TILE_ECO_RESULTS)/6_final.def $(TILE_BUILD)/def/6_final_$(ECO_NAME).def

# Views of a changed tile, for the column variant that takes it in
TILE_ECO_VIEWS = $(TILE_BUILD)/views_$(ECO_NAME)
tile-eco-views: eco-name
	mkdir -p $(TILE_ECO_VIEWS)
	$(call extract_spef,$(TILE_ECO_RESULTS)/6_final.def,$(TILE_ECO_VIEWS)/mac_tile.spef,)
	$(foreach corner,SS TT FF,$(TILE_FLOW) FLOW_VARIANT=$(ECO_NAME) run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/tile_views.tcl RUN_LOG_NAME_STEM=views_$(corner) \
	  VIEW_CORNER=$(corner) VIEW_DIR=$(TILE_ECO_VIEWS) TILE_SPEF=$(TILE_ECO_VIEWS)/mac_tile.spef &&) true

COLUMN_METAL_RESULTS = $(COLUMN_BUILD)/orfs/results/asap7/mac_column/$(ECO_NAME)
COLUMN_METAL_WORK = $(COLUMN_BUILD)/eco/$(ECO_NAME)
COLUMN_METAL_ORFS = $(subst FLOW_VARIANT=$(or $(COLUMN_VARIANT),base),FLOW_VARIANT=$(COLUMN_ECO_VARIANT),$(COLUMN_ORFS))

# The release's parasitics for the clock load comparison, extracted in each change's own folder
column-metal-eco: eco-name
	mkdir -p $(COLUMN_METAL_WORK)
	$(call extract_spef,$(COLUMN_ECO_RESULTS)/6_final.def,$(COLUMN_METAL_WORK)/release.spef,$(abspath $(COLUMN_TILE_LEF)))
	$(call metal_eco,$(COLUMN_METAL_ORFS),$(CURDIR)/$(COLUMN_ECO_RESULTS),$(CURDIR)/$(COLUMN_METAL_RESULTS),$(CURDIR)/$(COLUMN_METAL_WORK),$(abspath $(COLUMN_TILE_LEF)),6_final,$(COLUMN_SPARE_REACH),M7,$(CURDIR)/$(COLUMN_METAL_WORK)/release.spef)

# The release column with a changed tile: its own layout, merged with the changed tile's GDS, and
# compared with the release everywhere but inside the tile
COLUMN_TILE_ECO_RESULTS = $(COLUMN_BUILD)/orfs/results/asap7/mac_column/$(ECO_NAME)
column-with-tile-eco: eco-name
	mkdir -p $(COLUMN_TILE_ECO_RESULTS) $(COLUMN_BUILD)/orfs/logs/asap7/mac_column/$(ECO_NAME)
	cp -p $(foreach file,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef 1_2_yosys.v 1_2_yosys.sdc,\
	  $(COLUMN_ECO_RESULTS)/$(file)) $(COLUMN_TILE_ECO_RESULTS)/
	$(subst FLOW_VARIANT=$(or $(COLUMN_VARIANT),base),FLOW_VARIANT=$(ECO_NAME),$(COLUMN_ORFS)) \
	  COLUMN_TILE_GDS=$(abspath $(TILE_ECO_RESULTS))/6_final.gds do-gds
	cmp $(COLUMN_ECO_RESULTS)/6_final.def $(COLUMN_TILE_ECO_RESULTS)/6_final.def
	{ python3 $(PROJECT_ROOT)/scripts/gds_top_compare.py $(COLUMN_ECO_RESULTS)/6_final.gds \
	  $(COLUMN_TILE_ECO_RESULTS)/6_final.gds --top mac_column --cell mac_tile > $(COLUMN_TILE_ECO_RESULTS)/gds_compare.txt; \
	  status=$$?; cat $(COLUMN_TILE_ECO_RESULTS)/gds_compare.txt; exit $$status; }

# The patch stage on the placed tile, with more gates of one type than the pools within reach hold
case-eco-patch-reach: tile-placed-def
	mkdir -p $(CASE_LOG)/eco_patch
	$(call expect_failure,$@,$(TILE_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco_patch.tcl \
	  RUN_LOG_NAME_STEM=eco_patch_case ECO_START=3_place ECO_PATCH=$(PROJECT_ROOT)/tests/cases/eco_patch/out_of_reach.eco \
	  SPARE_REACH=20 ECO_NETS=$(CASE_LOG)/eco_patch/nets.txt ECO_MAP=$(CASE_LOG)/eco_patch/map.txt \
	  ECO_DEF=$(CASE_LOG)/eco_patch/patched.def,gates have no free spare of their type within reach)
	grep "eco_patch: FAIL" $(CASE_LOG)/$@.log
