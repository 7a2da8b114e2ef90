# Column level (mac_column): synthesis with gatesyn, layout with laypnr in the ORFS flow.
# Included from the project's Makefile; paths count from the project's root.

COLUMN_BUILD   ?= build/mac_column
COLUMN_THREADS ?= 6
COLUMN_LIB_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
COLUMN_FLAVORS ?= L R

# Tile views: the tile's own build, or a stand-in given on the command line
COLUMN_TILE_LEF ?= build/mac_tile/views/mac_tile.lef
COLUMN_TILE_SS  ?= build/mac_tile/views/mac_tile_SS.lib
COLUMN_TILE_FF  ?= build/mac_tile/views/mac_tile_FF.lib
COLUMN_TILE_GDS ?= build/mac_tile/flow/results/asap7/mac_tile/base/6_final.gds

# The tile is hardened apart, so the top is synthesized with mac_tile as a black box.
COLUMN_RTL = $(wildcard rtl/*.sv)

COLUMN_SS_LIBS = $(foreach f,$(COLUMN_FLAVORS), \
  $(COLUMN_LIB_DIR)/asap7sc7p5t_SEQ_$(f)VT_SS_nldm_220123.lib \
  $(COLUMN_LIB_DIR)/asap7sc7p5t_INVBUF_$(f)VT_SS_nldm_220122.lib.gz \
  $(COLUMN_LIB_DIR)/asap7sc7p5t_SIMPLE_$(f)VT_SS_nldm_211120.lib.gz \
  $(COLUMN_LIB_DIR)/asap7sc7p5t_AO_$(f)VT_SS_nldm_211120.lib.gz \
  $(COLUMN_LIB_DIR)/asap7sc7p5t_OA_$(f)VT_SS_nldm_211120.lib.gz)

# Same bars as the tile: no flop without a scan twin, no inferred gates, no fractional drives
COLUMN_DONT_USE = *DFFHQx4* *DFFLQx4* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7* DFFASRHQN*

COLUMN_NETLIST = $(COLUMN_BUILD)/synth/mac_column.v

# laypnr's tree builder for the register branches (CTS_ARGS). -max_skew 20 bounds the skew that it
# would otherwise spend on timing; -no_tree_balance keeps a branch from waiting for a later one to
# spare hold cells, since column_cts_post.tcl sets each branch's delay to its tile's registers.
# -max_slew 45 aims the branches at 45 ps of clock slew at the slow corner rather than the
# libraries' 40 ps, so that a leaf drives its registers with a smaller cell. Sign-off's limit is
# 60 ps at the typical corner, where the worst register clock pin read 30.8 ps with it (31.1 ps
# before). On the placement of run whole-7 the clock group fell from 1.482 to 1.441 mW with 45 ps,
# the top from 90.20 to 90.03 mW, and hold buffers from 3,154 to 2,992 (runs/column_clock_slew.rst).
COLUMN_CTS_ARGS = -max_skew 20 -no_tree_balance -max_slew 45 -buf_list {$(foreach c,BUFx4 BUFx6f BUFx8 \
  BUFx10 BUFx12f BUFx16f BUFx24 INVx4 INVx6 INVx8 INVx11 INVx13,$(c)_ASAP7_75t_L)}

# laypnr's setup repair in the column's ECO stage (flow/scripts/column_eco.tcl) touches few cells
COLUMN_ECO_REPAIR_ARGS = -few_cells

.PHONY: column-synth column-import column-floorplan column-place column-place-repair column-cts column-grt \
  column-route column-final column-eco column-sources column-views
column-synth: $(COLUMN_NETLIST)

$(COLUMN_NETLIST): $(COLUMN_RTL) constraints/mac_column_func.sdc
	mkdir -p $(dir $@)
	gatesyn --top mac_column --blackbox mac_tile \
	  $(foreach l,$(COLUMN_SS_LIBS),--lib $(l)) \
	  $(foreach p,$(COLUMN_DONT_USE),--dont-use '$(p)') \
	  --registers keep --same-polarity --no-loops \
	  --sdc constraints/mac_column_func.sdc --sdc-dir /opt/signoff \
	  --threads $(COLUMN_THREADS) --effort 2 \
	  --stages $(dir $@)stages --stat $(dir $@)mac_column.stat \
	  -o $@ $(COLUMN_RTL) > $(dir $@)synth.log 2>&1 || (tail -30 $(dir $@)synth.log; exit 1)

# Layout through the ORFS makefile, with laypnr in place of openroad. The imported netlist would
# otherwise be copied again on every call, and every stage redone behind it: the layout targets
# hold the copies as they are (-o), and column-import makes them when the netlist changes.
COLUMN_RESULTS = $(COLUMN_BUILD)/orfs/results/asap7/mac_column/$(or $(COLUMN_VARIANT),base)
COLUMN_IMPORTED = -o $(CURDIR)/$(COLUMN_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(COLUMN_RESULTS)/1_2_yosys.sdc
COLUMN_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/mac_column/config.mk \
  FLOW_VARIANT=$(or $(COLUMN_VARIANT),base) WORK_HOME=$(CURDIR)/$(COLUMN_BUILD)/orfs \
  OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(COLUMN_THREADS) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(COLUMN_NETLIST) DONT_USE_CELLS="$(COLUMN_DONT_USE)" \
  COLUMN_TILE_LEF=$(abspath $(COLUMN_TILE_LEF)) \
  COLUMN_TILE_SS=$(abspath $(COLUMN_TILE_SS)) COLUMN_TILE_FF=$(abspath $(COLUMN_TILE_FF)) \
  COLUMN_TILE_GDS=$(abspath $(COLUMN_TILE_GDS)) \
  CTS_ARGS='$(COLUMN_CTS_ARGS)' COLUMN_ECO_REPAIR_ARGS='$(COLUMN_ECO_REPAIR_ARGS)'

column-import: $(COLUMN_RESULTS)/1_synth.odb
$(COLUMN_RESULTS)/1_synth.odb: $(COLUMN_NETLIST) constraints/mac_column_flow.sdc
	$(COLUMN_ORFS) synth

column-floorplan: column-import
	$(COLUMN_ORFS) $(COLUMN_IMPORTED) floorplan

column-place: column-import
	$(COLUMN_ORFS) $(COLUMN_IMPORTED) place

# Setup repair on the placed column, to judge placed timing before the clock tree
column-place-repair: column-place
	$(COLUMN_ORFS) $(COLUMN_IMPORTED) place_repair_timing

# The tree is built on the setup-repaired placement
column-cts: column-place-repair
	cmp -s $(COLUMN_RESULTS)/3_6_place_repair_timing.odb $(COLUMN_RESULTS)/3_place.odb || \
	  cp -p $(COLUMN_RESULTS)/3_6_place_repair_timing.odb $(COLUMN_RESULTS)/3_place.odb
	$(COLUMN_ORFS) $(COLUMN_IMPORTED) cts

column-grt: column-cts
	$(COLUMN_ORFS) $(COLUMN_IMPORTED) grt

column-route: column-grt
	$(COLUMN_ORFS) $(COLUMN_IMPORTED) route

# GDS merged with the tile's, the final DEF and the report
column-final: column-route
	$(COLUMN_ORFS) $(COLUMN_IMPORTED) finish

# Timing ECO on the routed column, as a variant of its own: the ECO script writes 6_1_fill of the
# variant, which the flow's final report and GDS merge then take up
COLUMN_ECO_VARIANT ?= eco
COLUMN_ECO_RESULTS = $(COLUMN_BUILD)/orfs/results/asap7/mac_column/$(COLUMN_ECO_VARIANT)
COLUMN_ECO_ORFS = $(subst FLOW_VARIANT=$(or $(COLUMN_VARIANT),base),FLOW_VARIANT=$(COLUMN_ECO_VARIANT),$(COLUMN_ORFS))

# Routed parasitics as sign-off extracts them, which the ECO times with
COLUMN_SPEF = $(COLUMN_RESULTS)/6_final_rcx.spef
column-spef: column-final
	$(call extract_spef,$(COLUMN_RESULTS)/6_final.def,$(COLUMN_SPEF),$(abspath $(COLUMN_TILE_LEF)))

# The ECO runs twice. The second pass works on the first pass's routed result with its own
# extraction, since rerouting the edited nets also moves wires of untouched neighbours.
COLUMN_ECO_SPEF = $(COLUMN_ECO_RESULTS)/6_final_rcx.spef
column_eco_pass = $(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/column_eco.tcl RUN_LOG_NAME_STEM=$(2) \
  COLUMN_ECO_RESULTS=$(CURDIR)/$(COLUMN_ECO_RESULTS) COLUMN_SPEF=$(CURDIR)/$(3)

column-eco: column-spef
	mkdir -p $(COLUMN_ECO_RESULTS)
	$(call column_eco_pass,$(COLUMN_ORFS) $(COLUMN_IMPORTED),6_eco,$(COLUMN_SPEF))
	cp -p $(COLUMN_RESULTS)/1_2_yosys.v $(COLUMN_RESULTS)/1_2_yosys.sdc $(COLUMN_RESULTS)/6_final.sdc $(COLUMN_ECO_RESULTS)/
	$(COLUMN_ECO_ORFS) do-6_report do-gds
	$(call extract_spef,$(COLUMN_ECO_RESULTS)/6_final.def,$(COLUMN_ECO_SPEF),$(abspath $(COLUMN_TILE_LEF)))
	$(call column_eco_pass,$(COLUMN_ECO_ORFS),6_eco_2,$(COLUMN_ECO_SPEF))
	$(COLUMN_ECO_ORFS) do-6_report do-gds

# Supply sources of the sign-off configuration from the final layout's M9 straps
column-sources: column-final
	python3 scripts/bump_sources.py $(COLUMN_RESULTS)/6_final.def --toml signoff/mac_column_common.toml

# Hand-off views of the routed column: one session for each corner, on sign-off's parasitics
COLUMN_VIEWS    = $(COLUMN_BUILD)/views
COLUMN_TILE_TT ?= build/mac_tile/views/mac_tile_TT.lib
COLUMN_SIGNOFF ?= build/signoff/mac_column

column-views:
	mkdir -p $(COLUMN_VIEWS)
	$(foreach corner,SS TT FF,$(COLUMN_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/column_views.tcl \
	  RUN_LOG_NAME_STEM=views_$(corner) VIEW_CORNER=$(corner) VIEW_DIR=$(CURDIR)/$(COLUMN_VIEWS) \
	  VIEW_TILE_LIB=$(abspath $(COLUMN_TILE_$(corner))) \
	  VIEW_SPEF=$(abspath $(COLUMN_SIGNOFF)/parasitics/$(corner).spef) &&) true
