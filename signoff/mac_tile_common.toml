# Modes, port budgets and scan of the tile, shared by its release run and its metal-only changes
design = "$design"

[[mode]]
name = "func"
sdc = ["constraints/mac_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mac_tile_shift.sdc"]

# The top's ports are the tile's neighbours: its staging and configuration registers beside the
# west and east edges, and the chain registers of the tiles below and above
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["op_data", "op_ctrl", "cfg_block", "coef_we", "coef_addr", "coef_data", "rst_n", "cfg_rst_n"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["casc_out"]
output_ns = [0.0, 0.9]

# The column's own 300 ps cascade input budget also pays for its port buffer and its clock
# balance at tile 0, so the tile keeps 50 ps of it
[[timing.port]]
name = ["casc_in"]
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["scan_in", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_in", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 3.0]

# The tile's supply is fed at its M6 pins, where the column's M7 straps land, so the drop is
# measured from there (no power.sources: the pins are the sources)

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the two chains stitched by location in the layout; the RTL ties scan_out to 0"

[[allow]]
what = "unread_input"
names = ["op_ctrl[7]", "op_ctrl[15]"]
reason = "bit 7 of each block's per-cycle controls is ignored, as the interface specification states"

# Release 1.2 targets that sign-off measures. Release 1.1 (run whole-4) drew 10.17 mW under the
# virus, 1.31 mW of it in the clock group; the tile's 24 spare pools add their own power, which
# the spare count sums from the power table (about 0.02 mW), and nothing else may rise.
[[goal]]
figure = "power_mw"
max = 10.19

[[goal]]
figure = "clock_power_mw"
max = 1.33
