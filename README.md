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
metal 2 to 7 for the column and 2 to 6 for the tile.

## Status

Closed piecewise, not yet signed off. Both levels gave SIGNOFF PASS on databases built stage by
stage: the tile `mac_tile` in a whole sign-off run at commit 2b97b5d (run casc350,
runs/tile_signoff.rst) and the column `mac_column` in a whole run at commit 0619417 (run r14,
runs/column_signoff.rst), with the project's own checks passing on r14. The design counts as
signed off only once one `make signoff` from a clean checkout gives SIGNOFF PASS at both levels
and the own checks pass, and that run has not been made yet. Since r14 the RTL changed in two
places that reports asked for (the 4:2 compressor's carry, and the coefficient bank depth in a
package), and the flow now times with sign-off's parasitics and reference registers
(runs/column_port_reference.rst). The figures below are from the piecewise runs.

| target | specification | measured | from |
|---|---|---|---|
| fabric clock | 850 MHz (1.176 ns), 35 ps setup and 8 ps hold uncertainty, 5% OCV | tile: setup +22.3 ps at SS, hold +5.2 ps at FF; column: setup +7.7 ps at SS, hold +10.2 ps at FF; flat column: setup +3.7 ps, hold +3.5 ps | tile: 2b97b5d, run casc350; column: 0619417, run r14 |
| scan shift clock | 100 MHz | shift mode closed at both levels | same runs |
| port budgets | operands 560 ps in, results 470 ps out, AHB-Lite 500 ps each way, cascade 300 and 900 ps | held by the sign-off `sdc` and `slack` checks; worst `casc_in` +7.7 ps, `casc_out` +55.6 ps | 0619417, run r14 |
| column skew, cascade port registers included | at most 100 ps | 36.9 ps at SS, 31.7 ps at FF (flat, own script) | 0619417, run r14 |
| tile starting utilization | 54% | 53.8% (core 117.072 x 57.510 um) | 6a67c10, run freeze |
| channels between tiles | at most 10 um | 1.578 um | 0619417 |
| SLVT share | at most 32% of cells at each level | tile 0.0%, column 0.0% | own script on the sign-off netlists |
| static drop within the tile | at most 1.5% at 1.25 times the virus power (0.6% share at its own power) | VDD 0.314%, VSS 0.277% of 0.63 V at 10.25 mW (0.39% at 1.25 times) | 2b97b5d, run casc350 |
| static drop from the bumps | at most 3% at 1.25 times the virus power (1.8% share for the column grid) | column grid VDD 0.49%, VSS 0.67% at 91.5 mW; with the tile's own drop added, VDD 0.81% and VSS 0.95%, or 1.01% and 1.19% at 1.25 times | 0619417, run r14 |
| throughput | 64 products of 9x9 and 16 fp32 multiply-adds a cycle | 64 and 16 (virus and fp32 runs) | column bench, run r14 |
| latency, block 0 | integer at most 9, floating point at most 13; +1 and at most +3 a block | 8 and 10; +1 and +3 | column bench, run latency |
| size | about 202,000 instances; tile about 24,000 cells, top about 10,000 | 201,526 at all levels; tile 24,203 synthesized; top 7,948 | runs r14 and casc350 |
| coverage | 90% of lines and branches | 100% of both, at each level | runs r14 and casc350 |
| mutants | 26 of 30, and 14 of 20 in control logic | tile 30 and 19; column 28 and 18 | runs casc350 and r14 |

## Known weaknesses

- The drop from the bumps at 1.25 times the virus power adds the column grid's worst drop and
  the tile's worst drop, which lie at different places, so it is an upper bound and not one
  solved figure.
- Mutants that survive: in the tile, a lost reset of a control delay line in the upper block;
  in the column, three that only keep a clock gate open more often. The plan lists them.
- The column bench checks chain values even where blocks along a chain are in different
  classes, which the specification leaves undefined; a legal RTL change there would fail it.
- The capture-mode run switches `scan_mode` only with both resets high; a reset held across
  the switch is not tested.
- The scan shift simulation checks the length and polarity of every chain but compares only
  the first 41 to 187 bits shifted out of each.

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
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Icarus Verilog, KLayout and Python 3
do the rest.
