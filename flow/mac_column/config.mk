# Column top: eight placements of the hardened tile, staging strips and the south band

COLUMN_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME     = mac_column
export DESIGN_NICKNAME = mac_column
export PLATFORM        = asap7

# Synthesis is done beforehand, with the tile as a black box
export VERILOG_FILES = $(COLUMN_ROOT)/rtl/mac_column.sv
export SDC_FILE      = $(COLUMN_ROOT)/constraints/mac_column_func.sdc

# Slow and fast corners, low and regular threshold
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT
export CORNERS      = slow fast

# Tile views
export ADDITIONAL_LEFS = $(COLUMN_TILE_LEF)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(COLUMN_TILE_SS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(COLUMN_TILE_FF)
export ADDITIONAL_LIBS = $(COLUMN_TILE_SS)

# Floorplan: 129 x 500 um, origin on a VDD bump point
export DIE_AREA  = 0 0 129 500
export CORE_AREA = 0.54 0.54 128.46 499.46
export COLUMN_WEST_STRIP  = 10
export COLUMN_SOUTH_BAND  = 12
export COLUMN_CHANNEL     = 5.5
export MACRO_PLACEMENT_TCL = $(COLUMN_ROOT)/flow/scripts/column_floorplan.tcl
export MACRO_PLACE_HALO    = 1 3
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 3
export TAPCELL_TCL         = $(COLUMN_ROOT)/flow/scripts/column_tapcell.tcl

# Power grid
export PDN_TCL = $(COLUMN_ROOT)/flow/scripts/column_pdn.tcl

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(COLUMN_ROOT)/flow/scripts/column_regions.tcl
export PRE_RESIZE_TCL               = $(COLUMN_ROOT)/flow/scripts/column_release_fences.tcl
export PLACE_DENSITY = 0.60

# Ports are buffered before the strip fences are drawn
export DONT_BUFFER_PORTS = 1

# Clock tree: timing repair waits until the port budgets follow the built tree
export COLUMN_SDC             = $(SDC_FILE)
export PRE_CTS_TCL            = $(COLUMN_ROOT)/flow/scripts/column_cts_pre.tcl
export POST_CTS_TCL           = $(COLUMN_ROOT)/flow/scripts/column_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10

# Routing: the top signals up to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
