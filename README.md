# Chowan-DSP multiply-accumulate column

The fracturable multiply-accumulate column of a deep-learning FPGA fabric, in ASAP7 at 850 MHz.
It holds 16 blocks, each taking 96 operand bits a cycle into a multiplier array that runs as one
27x27, two 18x19 or four 9x9 integer products, one fp32 multiply-add, or two fp16 or bf16
products summed in fp32, with a 64-bit accumulator and a cascade from block to block. The
column is eight placements of one hardened two-block tile (`mac_tile`) and a top
(`mac_column`) with the AHB-Lite configuration port, the staging registers and the tile clock
gates.

<img src="doc/figures/mac_column.png" width="120" alt="The routed column, eight tiles from south to north">

The routed column (134.46 x 500 um), metal 2 to 7, from the GDS of run whole-12 (commit 7911f68).

## Status

Release 1.2.1 is signed off at both levels (SIGNOFF PASS, run whole-12, commit 7911f68, and the
release bars on its build), with one target open since release 1.1: the mean clock arrival at
the port registers. It is release 1.2
with the AHB-Lite slave's ERROR response mended at the configuration reset (the plan, section
Release 1.2.1). Its tile is release 1.2's byte for byte, and its top was laid out again.

Release 1.3 (INFO's revision, a STATUS register and the coefficient index taken modulo 8) waits.
Its tile part was built and signed off on release 1.2's base, and its top part needs new base
layers (runs/release_1_3.rst, runs/release_1_3_fit.rst). Nothing of it is handed off.

## Targets and results

Slacks are sign-off's, setup at SS and hold at FF. Figures marked "own" come from the project's
scripts on the same build. runs/release_1_2_1.rst gives release 1.2's figures beside these, and
runs/history.rst the earlier releases.

| target | specification | release 1.2.1 (run whole-12, commit 7911f68) |
|---|---|---|
| fabric clock, setup / hold | 850 MHz, uncertainty 35 / 8 ps, 5% OCV | tile +21.8 / +8.2 ps, column +2.2 / +4.5 ps, flat +0.7 / +5.7 ps (own) |
| scan shift clock, setup / hold | 100 MHz | column +5,747 / +4.6 ps |
| port budgets | operands 560 ps, results 470 ps, AHB-Lite 500 ps, cascade 300 / 900 ps | met, tightest `casc_in` +2.2 ps |
| column skew, port registers included | at most 100 ps | 47.7 ps, flat spread 68.7 ps at SS (own) |
| tile starting utilization | 54% | 53.8% |
| outline, tile / column | at most 7,115 / 67,231 um2 | 7,114.6 / 67,230 um2 |
| channels between tiles | at most 10 um | 1.578 um |
| SLVT share at each level | at most 32% | 0.0% (own) |
| static drop in the tile at 1.25 times the virus power | at most 1.5% | VDD 0.44%, VSS 0.35% |
| static drop from the bumps at 1.25 times the virus power | at most 3% | VDD 1.38%, VSS 2.14% |
| throughput, 9x9 products / fp32 multiply-adds a cycle | 64 / 16 | 64 / 16 |
| latency of block 0, integer / floating point | at most 9 / 13 cycles | 8 / 10 |
| added by each further block through the fabric's operand delay, integer / floating point | 1 / at most 3 cycles | 1 / 3 |
| size, instances | about 202,000 | 202,099 synthesized, 4,066 spares added in layout |
| coverage, lines and branches | 90% | 100% |
| mutants killed, all / control logic | 26 of 30 / 14 of 20 | tile 30 / 20, column 28 / 19 |
| column power under the virus | at most 90.56 mW | 89.95 mW |
| clock power, column / tile | at most 1.48 / 1.33 mW | 1.4286 / 1.290 mW |
| mean clock arrival at the port registers, SS | at most 450 ps | 478.7 ps, open |
| spare reach, tile / top | at most 20 / 40 um | 17.47 / 38.45 um |
| tile and column models against flat timing | within 5 ps | tile 2.5 ps, column 3.6 ps optimistic |

## Closed and open

Closed in release 1.2.1: timing in both modes at both levels, the port budgets, skew, outline,
utilization, SLVT share, static drop, throughput, latency, size, coverage, mutants, power, the
spare count and reach, the timing models against flat timing, and the ERROR response at the
configuration reset. Open: the mean clock arrival at the port registers (478.7 ps against
450 ps), listed with its cause in signoff/pending.

## Releases

| release | design commit | records | run of record |
|---|---|---|---|
| 1.0 | 5e2e357 | up to e2b7a15 | whole-2 (runs/signoff_whole.rst) |
| 1.1 | 5ee683b | up to 0373c32 | whole-4 (runs/release_1_1.rst) |
| 1.2 | 916584c | 1ca7f24, trials after it | whole-8 (runs/release_1_2.rst) |
| 1.2.1 | 7911f68 | runs/release_1_2_1.rst | whole-12 |
| 1.3 | waits; its tile part on release 1.2's base at commit b122057 | runs/release_1_3.rst, runs/release_1_3_fit.rst | none |

A release is rebuilt by checking out its design commit in a clean clone, linking build/ to an
empty folder, placing the specification's lock folder beside the clone, where `signoff lock`
looks for it, and running

    make signoff NUM_CORES=8 COLUMN_THREADS=8 SIGNOFF_CORES=8
    make views

The release bars are `signoff run --release signoff/mac_tile.toml` and the same for
`signoff/mac_column.toml`, each with its own `--out`. `make signoff` fails unless the rebuilt
tile equals release 1.2's digests (the tile lines of runs/release_1_2_layout.sha256).
The metal-only trial patches in eco/ and release 1.3's patches and make includes in
eco/release_1_3/ were made on release 1.2's databases. They are outside the build and CI and run
at commit b122057. runs/history.rst gives the account of each release.

## Tests

`make test` runs the checks of every landing: the floating-point cases against exact
arithmetic, the four-state reset simulation, the own checks on their bad inputs (the spare
count, the ECO stage's DEF and GDS comparisons, the cone proofs, the patch's reach and the
views' corner order among them), both testbenches with coverage and mutants, the tile through
placement with its floorplan and supply checks and an equivalence proof, and the early sign-off
of both levels. At commit 7911f68 all 24 steps passed in a fresh clone with an empty HOME (run ci9,
1,409 s). CI runs `bash .ci/run`, which calls the steps of `make test` one by
one and counts them. `make signoff` rebuilds both levels from the RTL to GDS and runs the
sign-off and the project's own checks, and `make views` then collects the hand-off views in
build/handoff. doc/integration.rst is the note for the engineer who places the columns.

## Open items and known weaknesses

runs/open_items.rst gives each item in full.

- Mean clock arrival at the port registers 478.7 ps at SS against 450 ps (signoff/pending).
- Release 1.3 waits. Its top part needs a spare pool within 40 um of the AHB-Lite slave, which
  the top's floorplan does not have (runs/release_1_3_fit.rst).
- The top's placement, hold buffers, clock and margins follow small changes of its netlist and
  of the tile's views. Release 1.2.1's two gates moved setup into tile 0 to +2.2 ps, hold to
  +4.5 ps and the column grid's VSS drop to 1.43% of 1.8% (runs/release_1_2_1.rst).
- Clock power met through the tree builder's slew aim, with the trunk's wire untouched
  (runs/column_clock_slew.rst). The tile's power, 10.161 mW against 10.19 mW, depends on
  how far the repair at global routing resizes it (runs/tile_port_buffers.rst).
- The ECO stage maps one gate at a time. Its timing step and the trial patches were last run on
  release 1.2's databases (runs/release_1_3_fit.rst, runs/release_1_2.rst).
- The ECO stage's clock load check uses the flow's extraction, and only trial c1's sign-off was
  run again with the keep-out (runs/eco_clock_keepout.rst).
- The column variant's `frozen` sees the tile as one cell (runs/release_1_2.rst).
- The drop from the bumps at 1.25 times is an upper bound from scaled maps (runs/ir_maps.rst).
- One column bench check cannot fail as the bench stands (runs/bench_faults.rst). Three column
  mutants survive (runs/bench_mutants.rst).
- The hop between columns was timed through models, not flat (runs/views.rst).

## Repository

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file |
| tb/ | the reference model and the column and tile testbenches |
| tests/ | directed floating-point cases, bad inputs for the own checks and the flow checks |
| constraints/ | SDC by level and mode |
| flow/ | layout settings and hook scripts for each level |
| scripts/ | the project's own checks, the pin order and the layout picture |
| signoff/ | sign-off configuration (release and metal-only variants), the specification's limits, open items |
| eco/ | the metal-only patches |
| doc/ | the plan, the interface specification, the integration notes, the design review |
| runs/ | the table of runs, the records of the runs that decided something, the release history |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |

## Tools

The sign-off command `signoff` (version 1.6d) is a tool that the project needs: only its
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and equivalence tools are
named, with their versions and the step that each runs, in tools/README.rst. OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, OpenSTA, Verilator, KLayout and Python 3
do the rest.
