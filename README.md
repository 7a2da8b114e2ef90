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
metal 2 to 7 for the column and 2 to 6 for the tile, from the GDS of run whole-8 (commit 916584c).

## Status

Release 1.2, signed off at both levels (SIGNOFF PASS), with one target open since release 1.1
(the mean clock arrival at the port registers, below). One
`make signoff NUM_CORES=8 COLUMN_THREADS=8 SIGNOFF_CORES=8` from a fresh clone of commit 916584c,
with the lock folder beside it (run whole-8, runs/release_1_2.rst), rebuilt both levels from the
RTL and gave SIGNOFF PASS for the tile `mac_tile` (28 checks passed) and for the column
`mac_column` (31 checks passed, the lock, the bench faults, the goals, the record and the tile's
run read by `levels` among them), and the project's own checks passed on that build: flat timing
of the column in both modes, the clock spread, the scan shift simulation through all 16 chains
(35,829 flip-flops, every bit out compared), the four-state reset simulation of the netlists, the
SLVT share, the column's floorplan check, the drop maps, the hold-buffer count and the spare
count of both levels. On the same build `make views`, `views-check`, `views-timing` (both models
against flat timing at SS, TT and FF) and `views-cases` passed, and `signoff run --release` gave
SIGNOFF PASS at both levels (28 and 31 checks).

Release 1.2 is its design's third build. The first (run whole-5, commit 04ceec9) passed sign-off
but missed the tile model's 5 ps bar on three inputs and held more hold buffers in the top than
release 1.1; the second (run whole-7, design commit 7564a08) held the tile's far port buffers at
their pins and met both, but its column drew 1.4816 mW in the clock group against the goal of
1.48 mW. The third build's tree aims at 45 ps of clock slew at the top's registers in place of
40 ps (commit f0ac8f2, runs/column_clock_slew.rst), which brought the clock group to 1.4406 mW,
the column to 90.03 mW and the top's hold buffers to 2,992; its tile is byte for byte the second
build's. Neither earlier build is a release; their records stay in runs/release_1_2.rst.

Open: the mean clock arrival at the port registers is 481.4 ps at SS against the 450 ps target
(open since release 1.1, where it was 480.4 ps; signoff/pending, below). The resynthesized
configuration cone trial (c1) missed setup on the first build's and on release 1.2's databases
under the ECO stage's first mapping rule, and both misses stay listed; with the stage's
reference for a replaced cone (commit 6e8c569) it gave SIGNOFF PASS with `frozen` on release
1.2's databases (run trial4-c1; runs/release_1_2.rst, Trials on the third build, after the
release records). The column variant
of a tile change now runs sign-off's `frozen` check, from the release column's sign-off
database.

| target | specification | measured (run whole-8, commit 916584c) |
|---|---|---|
| fabric clock | 850 MHz (1.176 ns), 35 ps setup and 8 ps hold uncertainty, 5% OCV | tile: setup +21.8 ps at SS, hold +8.2 ps at FF; column: setup +3.8 ps at SS (`casc_in[10]` into tile 0), hold +7.3 ps at FF (`op_data[91]`); flat column: setup +2.4 ps at SS, hold +7.3 ps at FF |
| scan shift clock | 100 MHz | shift mode closed at both levels: column setup +5,838 ps at SS, hold +7.4 ps at FF |
| port budgets | operands 560 ps in, results 470 ps out, AHB-Lite 500 ps each way, cascade 300 and 900 ps | held by the sign-off `sdc` and `slack` checks; `casc_in` is the tightest port (setup +3.8 ps) |
| column skew, cascade port registers included | at most 100 ps | sign-off clock skew 32.5 ps, port register skew 18.4 ps at SS; flat clock spread 52.6 ps at SS, 39.8 ps at FF (own script) |
| tile starting utilization | 54% | 53.8% (core 117.072 x 57.510 um) |
| outline | tile at most 7,115 um2, column at most 67,231 um2 | tile 119.232 x 59.670 um = 7,114.6 um2; column 134.46 x 500 um = 67,230 um2 |
| channels between tiles | at most 10 um | 1.578 um |
| SLVT share | at most 32% of cells at each level | tile 0.0%, column 0.0% (own script on the sign-off netlists) |
| static drop within the tile | at most 1.5% at 1.25 times the virus power (0.6% share at its own power) | VDD 0.35%, VSS 0.28% of 0.63 V at 10.16 mW (0.44% and 0.35% at 1.25 times) |
| static drop from the bumps | at most 3% at 1.25 times the virus power (1.8% share for the column grid) | column grid VDD 0.54%, VSS 0.96% at 90.03 mW (0.68% and 1.20% at 1.25 times); with the tile's own drop added at 1.25 times, VDD 1.11% and VSS 1.55% |
| throughput | 64 products of 9x9 and 16 fp32 multiply-adds a cycle | 64 and 16 (virus and fp32 runs) |
| latency, block 0 | integer at most 9, floating point at most 13; +1 and at most +3 a block | 8 and 10; +1 and +3 |
| size | about 202,000 instances; tile about 24,000 cells, top about 10,000 | 202,094 at all levels as synthesized; tile 24,274 synthesized; top 7,948; the layout adds 4,047 spare cells |
| coverage | 90% of lines and branches | 100% of both, at each level |
| mutants | 26 of 30, and 14 of 20 in control logic | tile 30 and 20; column 28 and 19 |

The targets of release 1.2, against release 1.1 (run whole-4, commit 5ee683b):

| target | release 1.1 | release 1.2 (run whole-8) |
|---|---|---|
| spare cells, tile: pools, cells, area, reach (at most 20 um) | none | 24 pools, 456 cells, 52.49 um2, 17.47 um (plan: about 20 pools, 380 cells, 40 um2) |
| spare cells, top: pools, cells, area, reach (at most 40 um) | none | 21 pools, 399 cells, 45.93 um2, 38.91 um (plan: about 18 pools, 340 cells) |
| spare flops on a scan chain | - | 24 of 24 in the tile, 21 of 21 in the top; the 16 chains hold 35,829 flops |
| spares' own power under the virus | - | 0.0204 mW a tile, 0.0179 mW in the top, 0.18 mW in all |
| column power (at most 90.38 + 0.18 = 90.56 mW) | 90.38 mW | 90.03 mW |
| sign-off clock power, column / tile (at most 1.48 / 1.33 mW) | 1.46 / 1.31 mW | 1.4406 / 1.290 mW |
| top hold buffers (no more than release 1.1's) | 3,209 cells, 259.3 um2, 0.40 mW | 2,992 cells, 251.6 um2, 0.38 mW |
| top clock buffers | 235, 1.42 mW | 210, 1.40 mW |
| mean clock arrival at the port registers, SS (at most 450 ps) | 480.4 ps, open | 481.4 ps, open (views; sign-off with a driving cell 485.1 ps) |
| tile and column models against flat timing, SS, TT and FF (within 5 ps) | within 4.0 ps at SS and FF; TT not compared | tile model within 2.5 ps on every group; column model within 3.4 ps optimistic (the bar counts that side) and 8.0 ps pessimistic |
| metal-only trials, SIGNOFF PASS with `frozen` | - | first build: (a) tile PASS, 29 checks; (b) top decode PASS, 32; (c1) configuration cone FAIL, setup -136.9 ps, `frozen` PASS (a listed miss); (c2) drain counter cone PASS, 32. Third build, on its databases: (a) tile PASS, 29 checks, and its column variant PASS, 32, `frozen` among them (run trial4-a); (b) top decode PASS, 32 checks, `frozen` among them; (c2) drain counter cone PASS, 32; (c1), resynthesized from this netlist, `frozen` PASS and setup -198.7 ps under the first mapping rule (a listed miss), then PASS, 32, with the stage's reference for a replaced cone (run trial4-c1, commit 6e8c569) |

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
| 1.2 | 916584c | the commit that holds this README | whole-8 (runs/release_1_2.rst) |

Commits after 916584c leave release 1.2's layouts as they are: the router's own options for the
column's tree and ECO repair moved into tools/column.mk with their values unchanged (run v9
rebuilt the column byte for byte whole-8's), the metal-only ECO stage counts nearest from the
cells that a patch replaces, the column variant of a tile change starts `frozen` from the release
column's sign-off database, and `make views-check` also checks the views' corner order.

Release 1.2's first build (design commit 04ceec9, run whole-5) and second build (design commit
7564a08, records from 318fcbb, run whole-7) are not releases (Status); runs/release_1_2.rst keeps
both, with the trials run on each.

Release 1.2 adds spare cells to the base layers of both levels and a metal-only ECO stage for
each (doc/plan.rst, Spare cells). Each tile holds 24 pools and the top 21, each pool 19 cells: a
scan flop on `scan_en` stitched into the chains, NAND2, NOR2, AOI21, OAI21, AOI22, OAI22, AO22,
XOR2, XNOR2, two inverters and two buffers in RVT, LVT copies of NAND2, NOR2 and INVx2, and its
own tie cells. `make tile-metal-eco ECO=eco/NAME.eco` and `make column-metal-eco ECO=...` map a
patch onto free spares within reach, route only the changed nets with every other wire held, and
fail unless the nets that changed are exactly the patch's; `make eco-cone` writes a patch from a
register's cone resynthesized on the spare types. Four trial patches went through it
(`make eco-trials`, runs/release_1_2.rst). The RTL, the testbenches, the outlines, the pins and
their order are release 1.1's.

<img src="doc/figures/spares_tile.png" width="400" alt="Spare pools of the tile"> <img src="doc/figures/spares_column.png" width="90" alt="Spare pools of the column's top">

Spare pools (red) over the placed cells (grey) of the tile (left, 24 pools) and of the column's
top (right, 21 pools, in the strips and bands around the tiles), from the sign-off DEFs of run
whole-8 (`make spare-pictures`).

The clock insertion lies within 3 ps of release 1.1's at every corner, inside the fabric's 30 ps
tolerance, so a fabric balanced to release 1.1 needs no change. The integration notes
(doc/integration.rst, Clock) give it per corner:

| corner | release 1.1 mean at port registers | release 1.2 | reference register, release 1.2 |
|---|---|---|---|
| SS | 480.4 ps | 481.4 ps | `u_operand_staging_1` `op_data` bit 57 |
| TT | 366.4 ps | 368.4 ps | `u_operand_staging_2` `op_ctrl` bit 0 |
| FF | 301.6 ps | 304.2 ps | `u_result_staging_4` `res_data` bit 46 |

`make signoff` and then `make views` build the hand-off into build/handoff: the column's GDS with
the tiles merged, its LEF abstract, Liberty models at SS, TT and FF, netlist, SPEF per corner and
SDC per mode; the tile's LEF, Liberty, netlist and SPEF; the pin order of both levels; and the
power-virus drop maps of both levels at the workload's power and at 1.25 times it.
`make views-check` reads every view back and checks that each level's FF clock-to-output is
faster than its TT and its TT than its SS (scripts/view_corners.py), `make views-timing` compares the column's and the
tile's models with flat timing at SS, TT and FF, and `make views-cases` shows both model checks
failing on a bad model. doc/integration.rst is the note for the engineer who places the columns.

## Open items and known weaknesses

- The mean clock arrival at the port registers is 481.4 ps at SS in the views' measure (485.1 ps
  in sign-off with a BUFx4 driving `fab_clk`), against the 450 ps target, open since release 1.1
  (480.4 ps). Release 1.2's first build met it (448.6 ps) with a different placement of the top;
  the clock itself was not changed for it.
- The top's placement, and with it the hold buffers, the wire (165 or 255 mm), the clock tree and
  the clock arrival, follows small changes of the tile's views, which no setting here holds
  steady: release 1.2's first build held 3,654 hold buffers in the top, its second 3,154 and its
  third 2,992 (release 1.1: 3,209), each traced in runs/release_1_2.rst.
- The column's clock group meets its goal (1.4406 against 1.48 mW) with the tree builder's slew aim
  at 45 ps (runs/column_clock_slew.rst). The trunk's own wire was not touched: in the second
  build the router moved it between tracks around the strip's other wires, and its nets carried
  28 fF of coupling to themselves, 32 fF more than in the first build.
- The tile's power (10.161 mW, goal 10.19) depends on whether the repair at global routing resizes
  the whole tile, which it does once the worst slack there falls under about 1% of the period;
  moving all 259 port buffers put the tile 0.05 mW over its goal (runs/tile_port_buffers.rst). A
  moved port buffer's wire counts in the tile's figure (0.031 mW, scripts/port_net_power.tcl);
  before, the top's driver carried it.
- The column variant of a tile change runs sign-off's `frozen` from the database that the
  release column's sign-off run read (its layout/final.odb), since sign-off refuses a start that
  is the final DEF's own bytes. That check sees the tile as one cell: the inside of the tile is
  the tile variant's own `frozen`, read by the column's `levels`, and
  scripts/gds_top_compare.py compares the column's GDS outside the tile.
- A patch's new wires could pass the column's clock nets: in release 1.2's record the
  configuration cone (c1) added 0.98 fF to the clock trunk's feed (1.4 ps of clock at SS) and
  2.46 fF to the branch tree's root net in sign-off's parasitics. The ECO stage now keeps the clock nets free with keep-out boxes (also two
  levels above and below the trunk and root nets) and fails when a clock net gains more than
  0.25 fF in its own extraction; on the four trials the largest gain is now +0.036 fF (run eco-k1,
  runs/eco_clock_keepout.rst). With the keep-out, trial c1's sign-off variant gave SIGNOFF PASS
  mac_column, 32 passed with frozen (run k1-c1); those of a, b and c2 were not run again, and the
  stage's extraction is the flow's, not sign-off's.
- The ECO stage maps each gate to the nearest free spare of its type, one gate at a time, and does
  not time the result; only the sign-off variant does. Nearest counts from the cells that a
  patch replaces, if any (from commit 6e8c569), else from the existing cells on the gate's nets,
  and a gate whose nets reach no existing cell goes by the spares of its neighbours placed before
  it. Under the first rule, which counted from the cells on each gate's nets for every patch, the
  configuration cone trial (c1) missed setup on the first build's databases by 136.9 ps and on
  release 1.2's by 198.7 ps: its gates went by the far drivers of the cone's inputs, into two
  pools, and the path ran between them. Both misses stay listed. Counted from the replaced gate,
  beside the register, the same patch took one pool 6 to 7 um away and gave SIGNOFF PASS with
  `frozen` (run trial4-c1). The drain counter cone (c2) was run beside it as a second cone.
- The tile's 24 pools and the top's 21 are more than the plan's first estimate of 20 and 18:
  reach set them (doc/plan.rst).
- The cascade inputs into tile 0 close by 3.8 ps at sign-off and 2.4 ps in flat timing; hold at
  FF is +7.3 ps at the column and +8.2 ps in the tile.
- The column grid's VSS drop is 0.96% (limit 1.8%), at the south-west corner where the trunk's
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
count, the ECO stage's DEF and GDS comparisons, the cone proofs, the patch's reach and the
views' corner order among them), both testbenches with coverage and mutants, the tile through placement with its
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
