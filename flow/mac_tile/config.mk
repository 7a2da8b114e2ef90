# mac_tile, the two-block tile of the multiply-accumulate column

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
TILE_BUILD ?= $(PROJECT_ROOT)/build/mac_tile
FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = mac_tile
export DESIGN_NICKNAME = mac_tile
export NUM_CORES = 8

# Netlist and constraints
export VERILOG_FILES = $(TILE_BUILD)/synth/mac_tile.v
export SYNTH_NETLIST_FILES = $(TILE_BUILD)/synth/mac_tile.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/mac_tile_flow.sdc
export TILE_SDC = $(SDC_FILE)

# Libraries: regular and low threshold, repaired at the slow and the fast corner
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Floorplan: pins by port name. The outline is fixed at RTL freeze. It comes from 54% starting
# utilization of the synthesized netlist at that point (24,337 cells, 3,619.9 um2 after the scan
# swap, 53.8% of this core), as tile_outline.tcl derives it, so later netlists no longer move it.
export TILE_UTILIZATION = 0.54
export DIE_AREA = 0 0 119.232 59.670
export CORE_AREA = 1.080 1.080 118.152 58.590
export TILE_CHAIN_X = 0.72
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/tile_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/tile_scan_swap.tcl

# Power grid
export TILE_M5_PITCH = 5.4
export TILE_M6_PITCH = 10.8
export PDN_TCL = $(FLOW_SCRIPTS)/tile_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/tile_supply_pins.tcl

# Routing layers: signals on M2 to M6, the tree on M4 to M6
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/tile_route_layers.tcl

# Placement; the chains are stitched after the first global placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post.tcl

# The buffers of the inputs that come from the top's side, where global placement left them more
# than 30 um inside the edge, go to their pins (port_buffers.tcl), so that the pin's load in the
# timing model is the buffer's input and not a lumped 75 um wire
export PIN_BUFFER_TCL = $(FLOW_SCRIPTS)/port_buffers.tcl
export PIN_BUFFER_PORTS = op_data* op_ctrl* cfg_block* coef_addr* coef_data* coef_we*
export PIN_BUFFER_DISTANCE = 30

export SCAN_STITCH_TCL = $(FLOW_SCRIPTS)/tile_scan_stitch.tcl

# Spare pools on a 6 by 4 grid, whose cells of 19.5 x 14.4 um put every cell within 16.9 um of a
# grid point. A pool may move 0.6 um from its point, and its cells lie within 1.6 um of its
# middle, which keeps the 20 um reach.
export SPARE_POOLS_TCL = $(FLOW_SCRIPTS)/spare_pools.tcl
export SPARE_REACH = 20
export SPARE_BIN = 2
export SPARE_GRID = 6 4
export SPARE_SLACK = 0.6
export SPARE_CONTROL = *.u_control.* *.u_operand.s1_cfg* *.u_operand.s1_coef_select* *.u_operand.s2_shape* \
  *.u_operand.s2_fmt* *.u_accumulator.* *.u_result.*

# Clock tree of low-threshold buffers. At SS they take the routed insertion delay from 160 to
# 122 ps with the same skew, and fewer hold buffers. BUFx24 is left out: the tree builder took it
# for 4 to 9 leaf buffers, each of which drew about 0.02 mW against 0.012 mW for a BUFx12 leaf
# with the same sinks, and left out it took the clock group from 1.341 to 1.291 mW on the same
# placement with the same skew bound.
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/tile_cts_repair.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
