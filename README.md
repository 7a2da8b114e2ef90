# Chowan-DSP multiply-accumulate column

The fracturable multiply-accumulate column of a deep-learning FPGA fabric, in ASAP7 at 850 MHz.
It holds 16 blocks, each taking 96 operand bits a cycle into a multiplier array that runs as one
27x27, two 18x19 or four 9x9 integer products, one fp32 multiply-add, or two fp16 or bf16
products summed in fp32, with a 64-bit accumulator and a cascade from block to block. The
column is eight placements of one hardened two-block tile (`mac_tile`) and a top
(`mac_column`) with the AHB-Lite configuration port, the staging registers and the tile clock
gates.

<img src="doc/figures/mac_column.png" width="120" alt="The routed column, eight tiles from south to north">

The routed column (134.46 x 500 um), metal 2 to 7, from the GDS of run whole-8 (commit 916584c).

## Status

Release 1.2 is signed off at both levels (SIGNOFF PASS, run whole-8, commit 916584c), with one
target open since release 1.1: the mean clock arrival at the port registers.

Release 1.3 is a change of function in the metal layers of release 1.2 (the plan, section
Release 1.3). It is open and nothing of it is handed off. Its tile part (the coefficient index
taken modulo 8) is built and signed off (runs whole-10 and t13-rel). Its top part (INFO's revision and the
STATUS register) does not fit the spares within reach of the AHB-Lite slave and needs new base
layers (runs/release_1_3_fit.rst), so it is not built. A column with release 1.3's tile under release
1.2's top must not be released, because it would read INFO revision 0 while taking `coef_index`
modulo 8, and software could not tell it from release 1.2.

## Targets and results

Slacks are sign-off's, setup at SS and hold at FF. Figures marked "own" come from the project's
scripts on the same build. runs/history.rst gives the same rows in full, with their worst paths.

| target | specification | release 1.2 (run whole-8, commit 916584c) |
|---|---|---|
| fabric clock, setup / hold | 850 MHz, uncertainty 35 / 8 ps, 5% OCV | tile +21.8 / +8.2 ps, column +3.8 / +7.3 ps, flat +2.4 / +7.3 ps (own) |
| scan shift clock, setup / hold | 100 MHz | column +5,838 / +7.4 ps |
| port budgets | operands 560 ps, results 470 ps, AHB-Lite 500 ps, cascade 300 / 900 ps | met, tightest `casc_in` +3.8 ps |
| column skew, port registers included | at most 100 ps | 32.5 ps, flat spread 52.6 ps at SS (own) |
| tile starting utilization | 54% | 53.8% |
| outline, tile / column | at most 7,115 / 67,231 um2 | 7,114.6 / 67,230 um2 |
| channels between tiles | at most 10 um | 1.578 um |
| SLVT share at each level | at most 32% | 0.0% (own) |
| static drop in the tile at 1.25 times the virus power | at most 1.5% | VDD 0.44%, VSS 0.35% |
| static drop from the bumps at 1.25 times the virus power | at most 3% | VDD 1.11%, VSS 1.55% |
| throughput, 9x9 products / fp32 multiply-adds a cycle | 64 / 16 | 64 / 16 |
| latency of block 0, integer / floating point | at most 9 / 13 cycles | 8 / 10 |
| added by each further block through the fabric's operand delay, integer / floating point | 1 / at most 3 cycles | 1 / 3 |
| size, instances | about 202,000 | 202,094 synthesized, 4,047 spares added in layout |
| coverage, lines and branches | 90% | 100% |
| mutants killed, all / control logic | 26 of 30 / 14 of 20 | tile 30 / 20, column 28 / 19 |
| column power under the virus | at most 90.56 mW | 90.03 mW |
| clock power, column / tile | at most 1.48 / 1.33 mW | 1.4406 / 1.290 mW |
| mean clock arrival at the port registers, SS | at most 450 ps | 481.4 ps, open |
| spare reach, tile / top | at most 20 / 40 um | 17.47 / 38.91 um |
| tile and column models against flat timing | within 5 ps | tile 2.5 ps, column 3.4 ps optimistic |

Release 1.3 must meet every target above on its patched databases, and its own targets below.
The tile's figures are those of the whole run from a fresh clone, whole-10 at commit 8857bda
(exit 0; the release bars passed as run t13-rel at commit 815f4f3), and runs/README.rst describes
each run.

| release 1.3 target | specification | tile (run whole-10) | column |
|---|---|---|---|
| rebuilt base, routed DEF and Liberty digests | equal to run whole-8's at each level | run base-1's digests, matched by whole-10 | run base-1's digests, matched by whole-10 |
| base sign-off configurations on the rebuilt base | SIGNOFF PASS at each level | 28 passed, +21.8 / +8.2 ps, 10.161 mW (whole-10) | 31 passed, +3.8 / +7.3 ps, 90.032 mW (whole-10) |
| ECO sign-off with `frozen`, `equiv` and `rtl` | SIGNOFF PASS at each level | 29 passed, +21.6 / +8.2 ps, 10.161 mW (whole-10); release bars 30 passed (t13-rel) | not built |
| cells added | 0 | 0 | not built |
| nets rerouted | exactly the patch's nets at each level | 4, exactly the patch's list | not built |
| spares used and free by type after the change | recorded | none of the 456 used as a gate, the ties of spare_06 and spare_18 drive 2 pins each | not built |
| GDS layers that differ from release 1.2's | metal and via only | M2 to M5, V1 to V4 | not built |
| setup and hold, func and shift | closed on the same routed database | sign-off +21.6 / +8.2 ps (whole-10), through the changed nets +628.1 / +74.5 ps and no path in shift (runs/release_1_3_fit.rst) | not built |
| tile LEF, pin order of both levels | the same files as release 1.2's | release 1.2's LEF kept (the abstract is equal pin by pin), pin order equal | not built |

The digests are those of this machine's rebuild of release 1.2, since run whole-8's own files are
not on it. runs/release_1_2.rst gives earlier rebuilds of this design as byte for byte
whole-8's. The changed tile was also taken through release 1.2's column as a sign-off variant,
which accepts the tile's change at the column and is never released (run hyb-1): SIGNOFF PASS
mac_column, 32 passed, +3.8 / +7.3 ps, 90.033 mW, flat +2.4 / +7.3 ps (own).

## Closed and open

Closed in release 1.2: timing in both modes at both levels, the port budgets, skew, outline,
utilization, SLVT share, static drop, throughput, latency, size, coverage, mutants, power, the
spare count and reach, and the timing models against flat timing. Open: the mean clock arrival
at the port registers (481.4 ps against 450 ps), listed with its cause in signoff/pending.

Closed in release 1.3: the tile's part, signed off with `frozen`, `equiv` and `rtl` on the rebuilt
base. Open: the top's part, which needs new base layers, so release 1.3 is not complete and is not
handed off.

## Releases

| release | design commit | records | run of record |
|---|---|---|---|
| 1.0 | 5e2e357 | up to e2b7a15 | whole-2 (runs/signoff_whole.rst) |
| 1.1 | 5ee683b | up to 0373c32 | whole-4 (runs/release_1_1.rst) |
| 1.2 | 916584c | 1ca7f24, trials after it | whole-8 (runs/release_1_2.rst) |
| 1.3 | 916584c rebuilt (digests in runs/release_1_2_*.sha256), plus the patches in eco/release_1_3/ of commit 815f4f3 (the tile part only) | runs/release_1_3.rst, runs/release_1_3_fit.rst | none, open and not handed off |

A release is rebuilt by checking out its design commit in a clean clone, linking build/ to an
empty folder, placing the specification's lock folder beside the clone, where `signoff lock`
looks for it, and running

    make signoff NUM_CORES=8 COLUMN_THREADS=8 SIGNOFF_CORES=8
    make views

The release bars are `signoff run --release signoff/mac_tile.toml` and the same for
`signoff/mac_column.toml`, each with its own `--out`. From release 1.3 the same `make signoff`
fails unless the rebuilt release 1.2 databases match the digests in runs/release_1_2_*.sha256.
It then applies the patches in eco/release_1_3/ to a copy, runs the tile's ECO stage and its
release 1.3 sign-off, and runs the own checks on the column with that tile. runs/history.rst
gives the account of each release.

## Tests

`make test` runs the checks of every landing: the floating-point cases against exact
arithmetic, the four-state reset simulation, the own checks on their bad inputs (the spare
count, the ECO stage's DEF and GDS comparisons, the cone proofs, the patch's reach and the
views' corner order among them), both
testbenches with coverage and mutants, release 1.3's patched benches with theirs, the LEF and
mask-list comparisons on their cases, the tile through placement with its floorplan and supply
checks and an equivalence proof, and the early sign-off of both levels. At commit 815f4f3 all 28
steps passed in a fresh clone with an empty HOME (run ci8, 2,128 s). CI runs `bash .ci/run`,
which calls the steps of `make test` one by one and counts them. `make signoff` rebuilds both
levels from the RTL to GDS and runs the sign-off and the project's own checks, and `make views`
then collects the hand-off views in build/handoff. doc/integration.rst is the note for the
engineer who places the columns.

## Open items and known weaknesses

runs/open_items.rst gives each item in full.

- Mean clock arrival at the port registers 481.4 ps at SS against 450 ps (signoff/pending).
- Release 1.3's top part does not fit: 7 of its 23 cells have no spare within 40 um of the
  AHB-Lite slave. It needs another pool in the south band (x = 95 to 130 um) or a respin of the
  top (runs/release_1_3_fit.rst).
- The top's placement, hold buffers and clock follow small changes of the tile's views
  (runs/release_1_2.rst).
- Clock power met through the tree builder's slew aim, with the trunk's wire untouched
  (runs/column_clock_slew.rst). The tile's power, 10.161 mW against 10.19 mW, depends on
  how far the repair at global routing resizes it (runs/tile_port_buffers.rst).
- The ECO stage maps one gate at a time. Its timing step (flat through the changed nets and the
  cells they reach, SS and FF, both modes, on its own extraction) is written as release 1.3's make
  targets, and was seen to fail on the top's draft mapped at a 75 um reach
  (runs/release_1_3_fit.rst). The configuration cone trial's misses under the first mapping rule
  stay listed (runs/release_1_2.rst).
- The ECO stage's clock load check uses the flow's extraction, and only trial c1's sign-off was
  run again with the keep-out (runs/eco_clock_keepout.rst).
- The column variant's `frozen` sees the tile as one cell (runs/release_1_2.rst).
- Tightest margins: `casc_in` into tile 0 at +3.8 ps, the column grid's VSS drop at 0.96% of
  1.8% (runs/ir_maps.rst).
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
