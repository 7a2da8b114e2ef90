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

.PHONY: column-synth column-floorplan column-place column-place-repair column-cts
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

# Layout through the ORFS makefile, with laypnr in place of openroad
COLUMN_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/mac_column/config.mk \
  FLOW_VARIANT=$(or $(COLUMN_VARIANT),base) WORK_HOME=$(CURDIR)/$(COLUMN_BUILD)/orfs \
  OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(COLUMN_THREADS) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(COLUMN_NETLIST) DONT_USE_CELLS="$(COLUMN_DONT_USE)" \
  COLUMN_TILE_LEF=$(abspath $(COLUMN_TILE_LEF)) \
  COLUMN_TILE_SS=$(abspath $(COLUMN_TILE_SS)) COLUMN_TILE_FF=$(abspath $(COLUMN_TILE_FF))

column-floorplan: $(COLUMN_NETLIST)
	$(COLUMN_ORFS) floorplan

column-place: $(COLUMN_NETLIST)
	$(COLUMN_ORFS) place

# Setup repair on the placed column, to judge placed timing before the clock tree
column-place-repair: column-place
	$(COLUMN_ORFS) place_repair_timing

# The tree is built on the setup-repaired placement
COLUMN_RESULTS = $(COLUMN_BUILD)/orfs/results/asap7/mac_column/$(or $(COLUMN_VARIANT),base)
column-cts: column-place-repair
	cp $(COLUMN_RESULTS)/3_6_place_repair_timing.odb $(COLUMN_RESULTS)/3_place.odb
	$(COLUMN_ORFS) cts
