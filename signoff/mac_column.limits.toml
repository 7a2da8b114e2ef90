# Fracturable multiply-accumulate column: top level with eight placements of mac_tile
kind = "block"
kit = "asap7"

# Estimate 10,000 instances of the top's own. Synthesis settings alone move the count by
# half, so the size bar (1.5 times this) stands at twice the estimate.
cells = 13400

# 3% from the bumps at 1.25 times the power-virus power is 2.4% at the workload's own power.
# The tile keeps 0.6% of that, so the column grid from the bumps to the tile pins keeps 1.8%.
[limits]
ir_drop_pct = 1.8

[power]
corner = "SS"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Fabric clock, which also times the AHB-Lite port
[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Scan shift clock
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# West operands
[[timing.port]]
name = ["op_*"]
modes = ["func"]
input_ns = [0.0, 0.560]

# East results
[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.470]

# AHB-Lite configuration port
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Datapath reset, a fabric signal timed like the operands
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.560]

# Cascade from the column below and to the column above. The two budgets add up to more than
# one period, so a register-to-register hop between abutting columns closes at either end.
[[timing.port]]
name = ["casc_in*"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["casc_out*"]
modes = ["func"]
output_ns = [0.0, 0.900]

# Every port in shift mode, against the scan clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Outline at RTL freeze: eight tiles of 119.232 x 59.670 um with their strips, 134.46 x 500 um
# (67,230 um2)
[[goal]]
figure = "die_area_um2"
max = 67231

# Sustained throughput: the power-virus run and the fp32 run of the testbench
[[goal]]
figure = "bench_products_9x9_per_cycle"
min = 64

[[goal]]
figure = "bench_fp32_madd_per_cycle"
min = 16
