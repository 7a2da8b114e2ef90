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
metal 2 to 7 for the column and 2 to 6 for the tile, from the GDS of run whole-5 (commit 04ceec9).

## Status

Release 1.2, signed off at both levels (SIGNOFF PASS), with three of its own targets open
(below). One `make signoff NUM_CORES=8 COLUMN_THREADS=8 SIGNOFF_CORES=8` from a
fresh clone of commit 04ceec9, with the lock folder beside it (run whole-5, runs/release_1_2.rst),
rebuilt both levels from the RTL and gave SIGNOFF PASS for the tile `mac_tile` (28 checks
passed) and for the column `mac_column` (31 checks passed, the lock, the bench faults, the goals
and the tile's run read by `levels` among them), and the project's own checks passed on that
build: flat timing of the column in both modes, the clock spread, the scan shift simulation
through all 16 chains (35,828 flip-flops, every bit out compared), the four-state reset
simulation of the netlists, the SLVT share, the column's floorplan check, the drop maps, the
hold-buffer count and the spare count of both levels. On the same build `make views` and
`views-check` passed, and `signoff run --release` gave SIGNOFF PASS at both levels (28 and 31 checks). `make views-timing` failed on
three inputs of the tile: its model lies up to 5.7 ps from flat timing on `op_data[183]`,
`[178]` and `[184]` (limit 5 ps), whose port buffers sit 75 to 78 um from their pins; every other
port of both models is within 3.6 ps. Open as
well: the top's hold buffers rose above release 1.1's; one of two resynthesized-cone trials missed
setup; and the column variant of a tile change cannot run sign-off's `frozen` check
(signoff/pending, below).

A second build of release 1.2 (design commit 7564a08, run whole-7 from a fresh clone of commit
318fcbb) holds the tile's far port buffers at their pins and leaves BUFx24 out of the tile's tree
(runs/tile_port_buffers.rst). It closes both of those targets: `make views-timing` passed at both
levels (tile model within 2.5 ps of flat timing on every port group), and the top holds 3,154 hold
buffers (256.1 um2, 0.40 mW; release 1.1: 3,209). It is not released: the tile signed off (SIGNOFF
PASS, 28 checks), but the column failed one goal, its clock group drawing 1.4816 mW against at
most 1.48 mW (30 checks passed), and its top, placed again as release 1.1's, has the mean clock at
the port registers back at 479.6 ps at SS against the 450 ps target and `casc_in` into tile 0 at
+2.2 ps (+0.8 ps in flat timing). Its own checks, views, views-check, views-cases and the tile's
release run passed; the figures are in runs/release_1_2.rst, Second build. The HEAD of this
repository builds the second build.

| target | specification | measured (run whole-5, commit 04ceec9) |
|---|---|---|
| fabric clock | 850 MHz (1.176 ns), 35 ps setup and 8 ps hold uncertainty, 5% OCV | tile: setup +17.7 ps at SS, hold +9.6 ps at FF; column: setup +6.6 ps at SS (`casc_in[23]` into tile 0), hold +6.7 ps at FF (`casc_in[6]`); flat column: setup +5.9 ps at SS, hold +7.6 ps at FF |
| scan shift clock | 100 MHz | shift mode closed at both levels: column setup +5,798 ps at SS, hold +6.8 ps at FF |
| port budgets | operands 560 ps in, results 470 ps out, AHB-Lite 500 ps each way, cascade 300 and 900 ps | held by the sign-off `sdc` and `slack` checks; `casc_in` is the tightest port (setup +6.6 ps) |
| column skew, cascade port registers included | at most 100 ps | sign-off clock skew 28.9 ps, port register skew 16.5 ps at SS; flat clock spread 40.8 ps at SS, 33.7 ps at FF (own script) |
| tile starting utilization | 54% | 53.8% (core 117.072 x 57.510 um) |
| outline | tile at most 7,115 um2, column at most 67,231 um2 | tile 119.232 x 59.670 um = 7,114.6 um2; column 134.46 x 500 um = 67,230 um2 |
| channels between tiles | at most 10 um | 1.578 um |
| SLVT share | at most 32% of cells at each level | tile 0.0%, column 0.0% (own script on the sign-off netlists) |
| static drop within the tile | at most 1.5% at 1.25 times the virus power (0.6% share at its own power) | VDD 0.30%, VSS 0.33% of 0.63 V at 10.14 mW (0.38% and 0.41% at 1.25 times) |
| static drop from the bumps | at most 3% at 1.25 times the virus power (1.8% share for the column grid) | column grid VDD 0.62%, VSS 1.14% at 89.3 mW (0.77% and 1.43% at 1.25 times); with the tile's own drop added at 1.25 times, VDD 1.15% and VSS 1.84% |
| throughput | 64 products of 9x9 and 16 fp32 multiply-adds a cycle | 64 and 16 (virus and fp32 runs) |
| latency, block 0 | integer at most 9, floating point at most 13; +1 and at most +3 a block | 8 and 10; +1 and +3 |
| size | about 202,000 instances; tile about 24,000 cells, top about 10,000 | 202,094 at all levels as synthesized; tile 24,274 synthesized; top 7,948; the layout adds 4,028 spare cells |
| coverage | 90% of lines and branches | 100% of both, at each level |
| mutants | 26 of 30, and 14 of 20 in control logic | tile 30 and 20; column 28 and 19 |

The targets of release 1.2, against release 1.1 (run whole-4, commit 5ee683b):

| target | release 1.1 | release 1.2 (run whole-5) |
|---|---|---|
| spare cells, tile: pools, cells, area, reach (at most 20 um) | none | 24 pools, 456 cells, 52.49 um2, 17.47 um (plan: about 20 pools, 380 cells, 40 um2) |
| spare cells, top: pools, cells, area, reach (at most 40 um) | none | 20 pools, 380 cells, 43.74 um2, 38.26 um (plan: about 18 pools, 340 cells) |
| spare flops on a scan chain | - | 24 of 24 in the tile, 20 of 20 in the top; the 16 chains hold 35,828 flops |
| spares' own power under the virus | - | 0.0204 mW a tile, 0.0171 mW in the top, 0.18 mW in all |
| column power (at most 90.38 + 0.18 = 90.56 mW) | 90.38 mW | 89.33 mW |
| sign-off clock power, column / tile (at most 1.48 / 1.33 mW) | 1.46 / 1.31 mW | 1.46 / 1.32 mW |
| top hold buffers (no more than release 1.1's) | 3,209 cells, 259.3 um2, 0.40 mW | 3,654 cells, 290.5 um2, 0.46 mW: not met |
| top clock buffers | 235, 1.42 mW | 168, 1.40 mW |
| mean clock arrival at the port registers, SS (at most 450 ps) | 480.4 ps, open | 448.6 ps, met (views; sign-off with a driving cell 452.4 ps) |
| tile and column models against flat timing, SS, TT and FF (within 5 ps) | within 4.0 ps at SS and FF; TT not compared | column model within 1.4 ps optimistic and 3.6 ps pessimistic; tile model within 2.6 ps on every group but `op_data`, where `op_data[183]` reads 5.2 (SS setup), 5.7 (TT setup) and 5.0 ps (TT hold) from flat: not met |
| metal-only trials, SIGNOFF PASS with `frozen` | - | (a) tile: PASS, 29 checks; column variant 31 passed, `frozen` refused by sign-off (pending); (b) top decode: PASS, 32 checks; (c1) top configuration cone: FAIL, setup -136.9 ps, `frozen` PASS (a listed miss); (c2) top drain counter cone: PASS, 32 checks |

## Releases

Git tags do not reach the landed repository, so each release is named by its commit. A release
is rebuilt by checking out its design commit in a clean clone, linking build/ to an empty folder,
placing the specification's lock folder beside the clone, where `signoff lock` looks for it, and
running
`make signoff NUM_CORES=8 COLUMN_THREADS=8 SIGNOFF_CORES=8`, then `make views`; the release bars
are `signoff run --release signoff/mac_tile.toml` and the same for `signoff/mac_column.toml`,
each with its own `--out`.

| release | design commit | records up to | run of record |
|---|---|---|---|
| 1.0 | 5e2e357 | e2b7a15 | whole-2 (runs/signoff_whole.rst) |
| 1.1 | 5ee683b | 0373c32 | whole-4 (runs/release_1_1.rst) |
| 1.2 | 04ceec9 | the commit that holds this README | whole-5 (runs/release_1_2.rst) |

The second build of release 1.2 (design commit 7564a08, records from 318fcbb, run whole-7) is not
a release: its column failed the clock power goal (Status). On its databases the four trial
patches went through the ECO stage again: the tile trial gave SIGNOFF PASS with `frozen` (its
column variant failed only that goal, and `frozen`, as above), and the three top trials passed
`frozen` and `slack` (`signoff run --only`), the configuration cone among them
(runs/release_1_2.rst, Second build).

Release 1.2 adds spare cells to the base layers of both levels and a metal-only ECO stage for
each (doc/plan.rst, Spare cells). Each tile holds 24 pools and the top 20, each pool 19 cells: a
scan flop on `scan_en` stitched into the chains, NAND2, NOR2, AOI21, OAI21, AOI22, OAI22, AO22,
XOR2, XNOR2, two inverters and two buffers in RVT, LVT copies of NAND2, NOR2 and INVx2, and its
own tie cells. `make tile-metal-eco ECO=eco/NAME.eco` and `make column-metal-eco ECO=...` map a
patch onto free spares within reach, route only the changed nets with every other wire held, and
fail unless the nets that changed are exactly the patch's; `make eco-cone` writes a patch from a
register's cone resynthesized on the spare types. Three trial patches went through it
(`make eco-trials`, runs/release_1_2.rst). The RTL, the testbenches, the outlines, the pins and
their order are release 1.1's.

<img src="doc/figures/spares_tile.png" width="400" alt="Spare pools of the tile"> <img src="doc/figures/spares_column.png" width="90" alt="Spare pools of the column's top">

Spare pools (red) over the placed cells (grey) of the tile (left, 24 pools) and of the column's
top (right, 20 pools, in the strips and bands around the tiles), from the sign-off DEFs of run
whole-5 (`make spare-pictures`).

The clock insertion moved again, by more than the fabric's 30 ps tolerance at SS, so a fabric
balanced to release 1.1 must balance its port flip-flops again. The integration notes
(doc/integration.rst, Clock) give both per corner:

| corner | release 1.1 mean at port registers | release 1.2 | reference register, release 1.2 |
|---|---|---|---|
| SS | 480.4 ps | 448.6 ps | `u_result_staging_2` bit 10 |
| TT | 366.4 ps | 342.3 ps | `u_operand_staging_3` bit 79 |
| FF | 301.6 ps | 281.9 ps | `u_result_staging_7` bit 103 |

`make signoff` and then `make views` build the hand-off into build/handoff: the column's GDS with
the tiles merged, its LEF abstract, Liberty models at SS, TT and FF, netlist, SPEF per corner and
SDC per mode; the tile's LEF, Liberty, netlist and SPEF; the pin order of both levels; and the
power-virus drop maps of both levels at the workload's power and at 1.25 times it.
`make views-check` reads every view back, `make views-timing` compares the column's and the
tile's models with flat timing at SS, TT and FF, and `make views-cases` shows both model checks
failing on a bad model. doc/integration.rst is the note for the engineer who places the columns.

## Open items and known weaknesses

- Release 1.2's tile model reads `op_data[183]` up to 5.7 ps later than flat timing of the routed
  tile (TT setup; 5.2 ps at SS, 5.0 ps on TT hold), and `op_data[178]` and `[184]` 5.3 and 5.0 ps
  (TT setup), above the 5 ps bar (signoff/pending). The cause is shown: their port buffers stood
  75 to 78 um inside the west edge, and the model lumps that wire on the pin. The second build
  holds the 34 far buffers at their pins and reads within 2.5 ps, but is not released.
- Release 1.2's top holds 3,654 hold buffers against release 1.1's 3,209 (signoff/pending). The
  top's timing-driven global placement, which reads the tile's views, put the operand staging
  registers a mean 7.9 um from their pins (release 1.1: 27.6 um), so the operand inputs lost wire
  delay that hold repair pads with cells. The second build's tile brought back a placement like
  release 1.1's and 3,154 hold buffers; the top's placement, and with it the hold buffers, the
  wire (165 or 255 mm), the clock tree and the clock arrival, follows small changes of the tile's
  views, which no setting here holds steady.
- The second build's column clock group drew 1.4816 mW against its goal of 1.48 mW; release 1.1's,
  read again on its rebuilt layout, is 1.4632 mW and the top's spares draw 0.0179 mW, so it lies
  0.0005 mW over release 1.1 plus its spares too (signoff/pending). No attempt to cut it was made.
- The tile's power in the second build (10.161 mW, goal 10.19) depends on whether the repair at
  global routing resizes the whole tile, which it does once the worst slack there falls under
  about 1% of the period; moving all 259 port buffers put the tile 0.05 mW over its goal
  (runs/tile_port_buffers.rst). A moved port buffer's wire counts in the tile's figure (0.031 mW in
  the second build, scripts/port_net_power.tcl); before, the top's driver carried it.
- The column variant of a tile change cannot run sign-off's `frozen`: the column's top is the
  release's own, and the check refuses to compare a layout with itself (signoff/pending, a
  'tool:' row). The tile variant's `frozen`, read by the column's `levels`, and a comparison of
  the column's GDS outside the tile (scripts/gds_top_compare.py) stand in. Tried again with
  sign-off 1.6d: the same refusal.
- The ECO stage maps each gate to the nearest free spare of its type, one gate at a time, and
  does not time the result; only the sign-off variant does. A gate whose nets reach no existing
  cell goes by the spares of its neighbours placed before it (from commit aaf917c). Only one pool (spare_00, in the south
  band) lies within 40 um of the configuration registers and it holds one NOR2 of each threshold,
  so the configuration cone trial (c1), which needed two NOR2 gates, put one into the next pool
  72 um away and missed setup by 136.9 ps on an AHB-Lite input path. It stays in as a listed
  miss; a second cone trial (c2) that fits one pool was run beside it.
- The tile's 24 pools and the top's 20 are more than the plan's first estimate of 20 and 18:
  reach set them (doc/plan.rst).
- The mean clock arrival at the port registers meets 450 ps at SS by 1.4 ps in the views' measure
  (448.6 ps), and reads 452.4 ps in sign-off with a BUFx4 driving `fab_clk`. It moved with the
  spares' layout, not by a change of the clock, and the flat clock spread at FF grew from 23.9 to
  33.7 ps.
- The cascade inputs into tile 0 close by 6.6 ps at sign-off and 5.9 ps in flat timing; hold at
  FF is +6.7 ps at the column and +9.6 ps in the tile.
- The column grid's VSS drop is 1.14% (limit 1.8%), at the south-west corner where the trunk's
  first repeater, tile 0's gate and its delay cell sit.
- In release 1.1 the flow's estimate put the column's clock about 40 ps earlier than sign-off's
  extraction; that was not measured again.
- The column bench's check that a reset met a closed tile gate cannot fail as the bench stands:
  the power-on reset meets every gate closed in the reference model. The bench is locked; the
  sign-off fault for that check patches its count (runs/bench_faults.rst).
- The tile's Liberty model is exact at its tables' grid points and interpolates between them.
- The drop from the bumps at 1.25 times the virus power adds the column grid's worst drop and
  the tile's worst drop, which lie at different places, so it is an upper bound and not one
  solved figure; the 1.25 times maps scale the solved drop rather than solve again.
- Mutants that survive in the column: three that only keep a tile clock gate open more often.
  No port shows them (runs/bench_mutants.rst); they stay listed.
- The hop between two columns was timed through two column models, not flat.
- The own flat timing reads the kit's stock Liberty files, sign-off its own copies of the
  sequential ones; the two sets were not compared cell by cell.

## Using the repository

`make test` runs the checks of every landing: the floating-point cases against exact
arithmetic, the four-state reset simulation, the own checks on their bad inputs (the spare
count, the ECO stage's DEF and GDS comparisons, the cone proofs and the patch's reach among
them), both testbenches with coverage and mutants, the tile through placement with its
floorplan and supply checks and an equivalence proof, and the early sign-off of both levels. `make signoff`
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
| signoff/ | sign-off configuration (release and metal-only variants), the specification's limits, open items |
| eco/ | the metal-only trial patches |
| doc/ | the plan, the interface specification, the integration notes, the design review |
| runs/ | the table of runs and the records of the runs that decided something |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |

## Tools

The sign-off command `signoff` (version 1.6d) is a tool that the project needs: only its
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and equivalence tools are
named, with their versions and the step that each runs, in tools/README.rst. OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, OpenSTA, Verilator, KLayout and Python 3
do the rest.
