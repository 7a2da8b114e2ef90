# Chowan-DSP multiply-accumulate column

The fracturable multiply-accumulate column of a deep-learning FPGA fabric, in ASAP7 at 850 MHz.
It holds 16 blocks, each taking 96 operand bits a cycle into a multiplier array that runs as one
27x27, two 18x19 or four 9x9 integer products, one fp32 multiply-add, or two fp16 or bf16
products summed in fp32, with a 64-bit accumulator and a cascade from block to block. The
column is eight placements of one hardened two-block tile (`mac_tile`) and a top
(`mac_column`) with the AHB-Lite configuration port, the staging registers and the tile clock
gates.

<img src="doc/figures/mac_column.png" width="160" alt="The routed column, eight tiles from south to north"> <img src="doc/figures/mac_tile.png" width="400" alt="The routed tile">

The routed column (134.46 x 500 um, left) and the routed tile (119.232 x 59.670 um, right),
metal 2 to 7 for the column and 2 to 6 for the tile, from the GDS of run whole-2 (commit 5e2e357).

## Status

Signed off. One `make signoff` from a clean checkout of commit 5e2e357 (run whole-2,
runs/signoff_whole.rst) rebuilt both levels from the RTL and gave SIGNOFF PASS for the tile
`mac_tile` (27 checks passed) and for the column `mac_column` (29 checks passed, the tile's run
read by its `levels` check), and the project's own checks passed on that build: flat timing
of the column in both modes, the clock spread, the scan shift simulation through all 16 chains
(35,616 flip-flops, every bit out compared), the four-state reset simulation of the netlists,
the SLVT share, the column's floorplan check and the drop maps. Setup and hold are closed in both modes on that same routed database, and the column passes
with the IR margin. Release 1.0 is this design (see Release below). Nothing stands in
signoff/pending.

| target | specification | measured (run whole-2, commit 5e2e357) |
|---|---|---|
| fabric clock | 850 MHz (1.176 ns), 35 ps setup and 8 ps hold uncertainty, 5% OCV | tile: setup +26.9 ps at SS, hold +8.9 ps at FF; column: setup +12.1 ps at SS (`ahb_hwdata` into the configuration), hold +11.1 ps at FF; flat column: setup +12.1 ps at SS, hold +11.8 ps at FF |
| scan shift clock | 100 MHz | shift mode closed at both levels: column setup +5,761 ps at SS, hold +11.2 ps at FF |
| port budgets | operands 560 ps in, results 470 ps out, AHB-Lite 500 ps each way, cascade 300 and 900 ps | held by the sign-off `sdc` and `slack` checks; worst `casc_in` +15.4 ps (bit 9), `casc_out` +31.4 ps at SS |
| column skew, cascade port registers included | at most 100 ps | sign-off clock skew 57.8 ps, port register skew 41.4 ps at SS; flat clock spread 60.2 ps at SS, 55.3 ps at FF (own script) |
| tile starting utilization | 54% | 53.8% (core 117.072 x 57.510 um) |
| outline | tile at most 7,115 um2, column at most 67,231 um2 | tile 119.232 x 59.670 um = 7,114.6 um2; column 134.46 x 500 um = 67,230 um2 |
| channels between tiles | at most 10 um | 1.578 um |
| SLVT share | at most 32% of cells at each level | tile 0.0%, column 0.0% (own script on the sign-off netlists) |
| static drop within the tile | at most 1.5% at 1.25 times the virus power (0.6% share at its own power) | VDD 0.312%, VSS 0.243% of 0.63 V at 10.17 mW (0.39% and 0.30% at 1.25 times) |
| static drop from the bumps | at most 3% at 1.25 times the virus power (1.8% share for the column grid) | column grid VDD 0.678%, VSS 0.773% at 91.7 mW (0.85% and 0.97% at 1.25 times); with the tile's own drop added at 1.25 times, VDD 1.24% and VSS 1.27% |
| throughput | 64 products of 9x9 and 16 fp32 multiply-adds a cycle | 64 and 16 (virus and fp32 runs) |
| latency, block 0 | integer at most 9, floating point at most 13; +1 and at most +3 a block | 8 and 10; +1 and +3 |
| size | about 202,000 instances; tile about 24,000 cells, top about 10,000 | 202,094 at all levels; tile 24,274 synthesized; top 7,948 |
| coverage | 90% of lines and branches | 100% of both, at each level |
| mutants | 26 of 30, and 14 of 20 in control logic | tile 30 and 20; column 28 and 19 |

## Release

Release 1.0 is the design of commit 5e2e357 as signed off in run whole-2, with its records and
hand-off views; the repository tags it `v1.0`. The release bars of the sign-off command
(`signoff run --release`) passed at both levels on that build. `make signoff` and then `make views` build the
hand-off into build/handoff: the column's GDS with the tiles merged, its LEF abstract, Liberty
models at SS, TT and FF, netlist, SPEF per corner and SDC per mode; the tile's LEF, Liberty,
netlist and SPEF; the pin order of both levels; and the power-virus drop maps of both levels at
the workload's power and at 1.25 times it. `make views-check` reads every view back and
`make views-timing` compares the column's model with flat timing; runs/views.rst gives both.
doc/integration.rst is the note for the engineer who places the columns.

## Known weaknesses

- The tile's Liberty model reads the cascade inputs' setup up to 18 ps better than flat timing
  of the tile's netlist, and the cause was not found. The column's ECO holds those paths to
  20 ps by the model instead (runs/signoff_whole.rst).
- The flow's timer reads the column's outputs about 38 ps worse than sign-off, since it takes
  the reference register's clock early with reconvergence credit where sign-off takes it late,
  so the ECO sizes `casc_out` buffers that sign-off would pass (runs/column_port_reference.rst).
- The drop from the bumps at 1.25 times the virus power adds the column grid's worst drop and
  the tile's worst drop, which lie at different places, so it is an upper bound and not one
  solved figure; the 1.25 times maps scale the solved drop rather than solve again.
- Mutants that survive in the column: three that only keep a tile clock gate open more often.
  No port shows them (runs/bench_mutants.rst); they stay listed.
- The hop between two columns was timed through two column models, not flat.

## Using the repository

`make test` runs the checks of every landing: the floating-point cases against exact
arithmetic, the four-state reset simulation, the own checks on their bad inputs, both
testbenches with coverage and mutants, the tile through placement with its floorplan and
supply checks and an equivalence proof, and the early sign-off of both levels. `make signoff`
rebuilds both levels from the RTL to GDS and runs the sign-off and the project's own checks,
and `make views` then collects the hand-off views in build/handoff. CI runs `bash .ci/run`,
which calls the steps of `make test` one by one and counts them.

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file |
| tb/ | the reference model and the column and tile testbenches |
| tests/ | directed floating-point cases, bad inputs for the own checks and the flow checks |
| constraints/ | SDC by level and mode |
| flow/ | layout settings and hook scripts for each level |
| scripts/ | the project's own checks, the pin order and the layout picture |
| signoff/ | sign-off configuration, the specification's limits, open items |
| doc/ | the plan, the interface specification, the integration notes, the design review |
| runs/ | the table of runs and the records of the runs that decided something |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |

## Tools

The sign-off command `signoff` (version 1.6d) is a tool that the project needs: only its
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and equivalence tools are
named, with their versions and the step that each runs, in tools/README.rst. OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, OpenSTA, Verilator, KLayout and Python 3
do the rest.
