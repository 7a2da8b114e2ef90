# Column top: eight placements of the hardened tile, staging strips and the south band

COLUMN_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME     = mac_column
export DESIGN_NICKNAME = mac_column
export PLATFORM        = asap7

# Synthesis is done beforehand, with the tile as a black box
export VERILOG_FILES = $(COLUMN_ROOT)/rtl/mac_column.sv
export SDC_FILE      = $(COLUMN_ROOT)/constraints/mac_column_flow.sdc

# Slow and fast corners, low and regular threshold
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT
export CORNERS      = slow fast

# Tile views
export ADDITIONAL_LEFS = $(COLUMN_TILE_LEF)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(COLUMN_TILE_SS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(COLUMN_TILE_FF)
export ADDITIONAL_LIBS = $(COLUMN_TILE_SS)

# Floorplan: 134.46 x 500 um, origin on a VDD bump point. The tile is 119.232 um wide. The east
# strip (4.77 um) is set by its cell area after the scan swap at 45% of its rows. The west strip
# is set by its vertical wiring instead: at 5.6 um, the same share of its area, global routing
# asked for 155% of the tracks there (the configuration, scan and reset nets that run along the
# column), so it is 10.46 um. Eight tiles take 477.4 um, so the channels are 1.578 um (a tile
# pitch of 61.248 um, a whole number of the M4 and M6 track pitches), and the rest is the south
# band (6.75 um) and a north margin of 4.84 um for the cascade output buffers.
export DIE_AREA  = 0 0 134.46 500
export CORE_AREA = 0.54 0.54 133.92 499.46
export COLUMN_WEST_STRIP  = 10.46
export COLUMN_SOUTH_BAND  = 6.75
export COLUMN_CHANNEL     = 1.578
export MACRO_PLACEMENT_TCL = $(COLUMN_ROOT)/flow/scripts/column_floorplan.tcl
export MACRO_PLACE_HALO    = 1 3
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 3
export TAPCELL_TCL         = $(COLUMN_ROOT)/flow/scripts/column_tapcell.tcl

# Scan flops in place of the plain flops, before placement
export POST_FLOORPLAN_TCL = $(COLUMN_ROOT)/flow/scripts/column_scan_swap.tcl

# Power grid
export PDN_TCL = $(COLUMN_ROOT)/flow/scripts/column_pdn.tcl
export POST_PDN_TCL = $(COLUMN_ROOT)/flow/scripts/column_pdn_north.tcl

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(COLUMN_ROOT)/flow/scripts/column_regions.tcl
export POST_GLOBAL_PLACE_TCL        = $(COLUMN_ROOT)/flow/scripts/global_place_post.tcl
export SCAN_STITCH_TCL              = $(COLUMN_ROOT)/flow/scripts/column_scan_stitch.tcl
export PRE_RESIZE_TCL               = $(COLUMN_ROOT)/flow/scripts/column_release_fences.tcl
export PLACE_DENSITY = 0.60

# Spare pools along the strips and bands, first beside the AHB-Lite slave, the configuration
# registers and the clock gates' enables, then wherever a cell is still out of reach
export SPARE_POOLS_TCL = $(COLUMN_ROOT)/flow/scripts/spare_pools.tcl
export SPARE_REACH     = 40
export SPARE_BIN       = 2
export SPARE_CONTROL   = u_config.* u_clock_control.*

# Ports are buffered before the strip fences are drawn
export DONT_BUFFER_PORTS = 1

# Clock: the trunk of column_clock_trunk.tcl, which rises up the west strip from the scan clock
# mux and splits in halves down to a tap at each tile, and the tree builder on the register
# branches only. The tile clock gates are the kit's ICGx5 LVT cell in place of the RTL's ICGx1,
# which takes about 55 ps off every tile's insertion and sharpens the edge at its clock pin.
# Timing repair waits until the branches are balanced and the port budgets follow them.
export COLUMN_SDC             = $(SDC_FILE)
export COLUMN_TRUNK_MASTER    = BUFx12f_ASAP7_75t_L
export COLUMN_NODE_MASTER     = BUFx12f_ASAP7_75t_L
export COLUMN_RISE_REPEATERS  = 1
export COLUMN_GATE_MASTER     = ICGx5_ASAP7_75t_L
export COLUMN_MUX_MASTER      = AO22x2_ASAP7_75t_L
export PRE_CTS_TCL            = $(COLUMN_ROOT)/flow/scripts/column_clock_trunk.tcl
# The tree builder's options (skew bound, slew aim, buffer list) are the router's own and come
# from its make include, tools/column.mk (COLUMN_CTS_ARGS).
export POST_CTS_TCL           = $(COLUMN_ROOT)/flow/scripts/column_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Wire estimates that forecast sign-off's extraction
export LAYER_PARASITICS_FILE  = $(COLUMN_ROOT)/tools/hooks/column_parasitics.tcl

# Hold repair after global routing with delay cells, at the ends that miss the margin only
export PRE_GLOBAL_ROUTE_TCL   = $(COLUMN_ROOT)/tools/hooks/column_grt_hold.tcl

# Sign-off reads hold about 6 ps tighter at the fast corner than the flow's estimate
export HOLD_SLACK_MARGIN      = 14

# Routing: the top signals up to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# The platform gives M8 and M9 no resistance, which stops the final report's drop analysis
export PRE_FINAL_REPORT_TCL = $(COLUMN_ROOT)/flow/scripts/column_final_rc.tcl

# The tile's layout is merged into the column's GDS
export ADDITIONAL_GDS = $(COLUMN_TILE_GDS)
