# Two-block tile of the multiply-accumulate column, hardened once and placed eight times
kind = "block"
kit = "asap7"

# Estimate 24,000 instances. Synthesis settings alone move the count by half, so the
# size bar (1.5 times this) stands at twice the estimate.
cells = 32000

# 3% from the bumps at 1.25 times the power-virus power is 2.4% at the workload's own power,
# and the tile may take at most 1.2% of it (1.5% at 1.25 times). The tile keeps 0.6%, measured
# from its connection to the column grid, and the column grid the other 1.8%.
[limits]
ir_drop_pct = 0.6

[power]
corner = "SS"

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Fabric clock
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

# Outline fixed at RTL freeze by the 54% starting utilization: 119.232 x 59.670 um
# (7,114.6 um2)
[[goal]]
figure = "die_area_um2"
max = 7115
