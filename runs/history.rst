Release history
===============

Each release of the column is named by its design commit, since git tags do not reach the
landed repository. The README gives the commits and the rebuild command. This page keeps the
longer account of each release: what it changed, which builds led to it, and its figures against
the specification and against the release before it. The run records hold the detail.

Release 1.0 and release 1.1
---------------------------

Release 1.0 is the design of commit 5e2e357, with records up to commit e2b7a15 and run whole-2 as
its run of record (runs/signoff_whole.rst). Release 1.1 is the design of commit 5ee683b, with
records up to commit 0373c32 and run whole-4 (runs/release_1_1.rst). Release 1.1 brought the
column's clock trunk and held the tile's model to flat timing.

Release 1.2
-----------

Release 1.2 adds spare cells to the base layers of both levels and a metal-only ECO stage for each
(the plan, section Spare cells). The RTL, the testbenches, the outlines, the pins and their order
are release 1.1's.

Run of record
~~~~~~~~~~~~~

.. image:: ../doc/figures/mac_tile.png
   :width: 400
   :alt: The routed tile

The routed tile (119.232 x 59.670 um), metal 2 to 6, from the GDS of run whole-8 (commit 916584c).
The README shows the column from the same run.


Release 1.2 is signed off at both levels with one target open since release 1.1, the mean clock
arrival at the port registers. One ``make signoff NUM_CORES=8 COLUMN_THREADS=8 SIGNOFF_CORES=8``
from a fresh clone of commit 916584c, with the lock folder beside it (run whole-8,
runs/release_1_2.rst), rebuilt both levels from the RTL. It gave SIGNOFF PASS for the tile
``mac_tile`` with 28 checks passed and for the column ``mac_column`` with 31 checks passed. The
lock, the bench faults, the goals, the record and the tile's run read by ``levels`` are among the
column's checks.

The project's own checks passed on that build: flat timing of the column in both modes, the clock
spread, the scan shift simulation through all 16 chains (35,829 flip-flops, every bit out
compared), the four-state reset simulation of the netlists, the SLVT share, the column's
floorplan check, the drop maps, the hold-buffer count and the spare count of both levels. On the
same build ``make views``, ``views-check``, ``views-timing`` (both models against flat timing at
SS, TT and FF) and ``views-cases`` passed, and ``signoff run --release`` gave SIGNOFF PASS at both
levels (28 and 31 checks).

Three builds
~~~~~~~~~~~~

Release 1.2 is its design's third build. The first (run whole-5, commit 04ceec9) passed sign-off
but missed the tile model's 5 ps bar on three inputs and held more hold buffers in the top than
release 1.1. The second (run whole-7, design commit 7564a08, records from 318fcbb) held the tile's
far port buffers at their pins and met both, but its column drew 1.4816 mW in the clock group
against the goal of 1.48 mW. The third build's tree aims at 45 ps of clock slew at the top's
registers in place of 40 ps (commit f0ac8f2, runs/column_clock_slew.rst). That brought the clock
group to 1.4406 mW, the column to 90.03 mW and the top's hold buffers to 2,992. Its tile is byte
for byte the second build's. Neither earlier build is a release, and runs/release_1_2.rst keeps
both, with the trials run on each. Release 1.2's records are those of commit 1ca7f24, and the
trials after them follow in the same file.

Spare cells and the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tile holds 24 pools and the top 21, each pool 19 cells: a scan flop on ``scan_en`` stitched
into the chains, NAND2, NOR2, AOI21, OAI21, AOI22, OAI22, AO22, XOR2, XNOR2, two inverters and
two buffers in RVT, LVT copies of NAND2, NOR2 and INVx2, and its own tie cells.
``make tile-metal-eco ECO=eco/NAME.eco`` and ``make column-metal-eco ECO=...`` map a patch onto
free spares within reach, route only the changed nets with every other wire held, and fail unless
the nets that changed are exactly the patch's. ``make eco-cone`` writes a patch from a register's
cone resynthesized on the spare types. Four trial patches went through the stage
(``make eco-trials``, runs/release_1_2.rst).

.. image:: ../doc/figures/spares_tile.png
   :width: 400
   :alt: Spare pools of the tile

.. image:: ../doc/figures/spares_column.png
   :width: 90
   :alt: Spare pools of the column's top

Spare pools (red) over the placed cells (grey) of the tile (24 pools) and of the column's top
(21 pools, in the strips and bands around the tiles), from the sign-off DEFs of run whole-8
(``make spare-pictures``).

Clock insertion
~~~~~~~~~~~~~~~

The clock insertion lies within 3 ps of release 1.1's at every corner, inside the fabric's 30 ps
tolerance, so a fabric balanced to release 1.1 needs no change. The integration notes (section
Clock) give it per corner:

======  ===================  ============  ==========================================
corner  release 1.1 mean at  release 1.2   reference register, release 1.2
        port registers
======  ===================  ============  ==========================================
SS      480.4 ps             481.4 ps      ``u_operand_staging_1`` ``op_data`` bit 57
TT      366.4 ps             368.4 ps      ``u_operand_staging_2`` ``op_ctrl`` bit 0
FF      301.6 ps             304.2 ps      ``u_result_staging_4`` ``res_data`` bit 46
======  ===================  ============  ==========================================

After the release
~~~~~~~~~~~~~~~~~

Commits after 916584c leave release 1.2's layouts as they are. The router's own options for the
column's tree and ECO repair moved into tools/column.mk with their values unchanged, and run v9
rebuilt the column byte for byte as whole-8's. The metal-only ECO stage counts nearest from the
cells that a patch replaces. The column variant of a tile change starts ``frozen`` from the
release column's sign-off database. ``make views-check`` also checks the views' corner order.

Release 1.2 against the specification
-------------------------------------

The figures are from run whole-8 (commit 916584c). Those marked "own" come from the project's
scripts on the same build.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - target
     - specification
     - measured
   * - fabric clock
     - 850 MHz (1.176 ns), 35 ps setup and 8 ps hold uncertainty, 5% OCV
     - tile: setup +21.8 ps at SS, hold +8.2 ps at FF. Column: setup +3.8 ps at SS
       (``casc_in[10]`` into tile 0), hold +7.3 ps at FF (``op_data[91]``). Flat column: setup
       +2.4 ps at SS, hold +7.3 ps at FF.
   * - scan shift clock
     - 100 MHz
     - shift mode closed at both levels, column setup +5,838 ps at SS and hold +7.4 ps at FF
   * - port budgets
     - operands 560 ps in, results 470 ps out, AHB-Lite 500 ps each way, cascade 300 and 900 ps
     - held by the sign-off ``sdc`` and ``slack`` checks, ``casc_in`` the tightest port (setup
       +3.8 ps)
   * - column skew, cascade port registers included
     - at most 100 ps
     - sign-off clock skew 32.5 ps and port register skew 18.4 ps at SS. Flat clock spread
       52.6 ps at SS and 39.8 ps at FF (own).
   * - tile starting utilization
     - 54%
     - 53.8% (core 117.072 x 57.510 um)
   * - outline
     - tile at most 7,115 um2, column at most 67,231 um2
     - tile 119.232 x 59.670 um = 7,114.6 um2, column 134.46 x 500 um = 67,230 um2
   * - channels between tiles
     - at most 10 um
     - 1.578 um
   * - SLVT share
     - at most 32% of cells at each level
     - tile 0.0%, column 0.0% (own, on the sign-off netlists)
   * - static drop within the tile
     - at most 1.5% at 1.25 times the virus power (0.6% share at its own power)
     - VDD 0.35% and VSS 0.28% of 0.63 V at 10.16 mW (0.44% and 0.35% at 1.25 times)
   * - static drop from the bumps
     - at most 3% at 1.25 times the virus power (1.8% share for the column grid)
     - column grid VDD 0.54% and VSS 0.96% at 90.03 mW (0.68% and 1.20% at 1.25 times). With
       the tile's own drop added at 1.25 times, VDD 1.11% and VSS 1.55%.
   * - throughput
     - 64 products of 9x9 and 16 fp32 multiply-adds a cycle
     - 64 and 16 (virus and fp32 runs)
   * - latency, block 0
     - integer at most 9, floating point at most 13, +1 and at most +3 a block
     - 8 and 10, +1 and +3
   * - size
     - about 202,000 instances, tile about 24,000 cells, top about 10,000
     - 202,094 at all levels as synthesized, tile 24,274 synthesized, top 7,948. The layout
       adds 4,047 spare cells.
   * - coverage
     - 90% of lines and branches
     - 100% of both, at each level
   * - mutants
     - 26 of 30, and 14 of 20 in control logic
     - tile 30 and 20, column 28 and 19

Release 1.2 against release 1.1
-------------------------------

Release 1.1's figures are from run whole-4 (commit 5ee683b), release 1.2's from run whole-8.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - target
     - release 1.1
     - release 1.2 (run whole-8)
   * - spare cells, tile: pools, cells, area, reach (at most 20 um)
     - none
     - 24 pools, 456 cells, 52.49 um2, 17.47 um (plan: about 20 pools, 380 cells, 40 um2)
   * - spare cells, top: pools, cells, area, reach (at most 40 um)
     - none
     - 21 pools, 399 cells, 45.93 um2, 38.91 um (plan: about 18 pools, 340 cells)
   * - spare flops on a scan chain
     - none
     - 24 of 24 in the tile, 21 of 21 in the top. The 16 chains hold 35,829 flops.
   * - spares' own power under the virus
     - none
     - 0.0204 mW a tile, 0.0179 mW in the top, 0.18 mW in all
   * - column power (at most 90.38 + 0.18 = 90.56 mW)
     - 90.38 mW
     - 90.03 mW
   * - sign-off clock power, column and tile (at most 1.48 and 1.33 mW)
     - 1.46 and 1.31 mW
     - 1.4406 and 1.290 mW
   * - top hold buffers (no more than release 1.1's)
     - 3,209 cells, 259.3 um2, 0.40 mW
     - 2,992 cells, 251.6 um2, 0.38 mW
   * - top clock buffers
     - 235, 1.42 mW
     - 210, 1.40 mW
   * - mean clock arrival at the port registers, SS (at most 450 ps)
     - 480.4 ps, open
     - 481.4 ps, open (views). Sign-off with a driving cell gives 485.1 ps.
   * - tile and column models against flat timing, SS, TT and FF (within 5 ps)
     - within 4.0 ps at SS and FF, TT not compared
     - tile model within 2.5 ps on every group. Column model within 3.4 ps optimistic (the bar
       counts that side) and 8.0 ps pessimistic.
   * - metal-only trials, SIGNOFF PASS with ``frozen``
     - none
     - First build: (a) tile PASS, 29 checks. (b) top decode PASS, 32. (c1) configuration cone
       FAIL, setup -136.9 ps, ``frozen`` PASS (a listed miss). (c2) drain counter cone PASS, 32.

       Third build, on its databases: (a) tile PASS, 29 checks, and its column variant PASS, 32,
       ``frozen`` among them (run trial4-a). (b) top decode PASS, 32 checks, ``frozen`` among
       them. (c2) drain counter cone PASS, 32. (c1), resynthesized from this netlist, ``frozen``
       PASS and setup -198.7 ps under the first mapping rule (a listed miss), then PASS, 32, with
       the stage's reference for a replaced cone (run trial4-c1, commit 6e8c569).

Release 1.2 hand-off views
--------------------------

``make signoff`` and then ``make views`` build the hand-off into build/handoff: the column's GDS
with the tiles merged, its LEF abstract, Liberty models at SS, TT and FF, netlist, SPEF per corner
and SDC per mode. They also collect the tile's LEF, Liberty, netlist and SPEF, the pin order of
both levels, and the power-virus drop maps of both levels at the workload's power and at 1.25
times it. ``make views-check`` reads every view back and checks that each level's FF
clock-to-output is faster than its TT, and its TT than its SS (scripts/view_corners.py).
``make views-timing`` compares the column's and the tile's models with flat timing at SS, TT and
FF, and ``make views-cases`` shows both model checks failing on a bad model. The integration notes
are written for the engineer who places the columns.

Release 1.2.1
-------------

Release 1.2.1 is the design of commit 7911f68 with run whole-12 as its run of record
(runs/release_1_2_1.rst). It mends the AHB-Lite slave's response to a transfer refused on the
edge that first samples ``ahb_hresetn`` low, which release 1.2 cut to a one-cycle ERROR. The
mend is two gates in rtl/, laid out by a new run of the top. The tile's routed DEFs, Liberty
views and LEF are release 1.2's byte for byte, which ``make signoff`` checks by digest, and the
column's LEF abstract is release 1.2's file too. The top's figures moved with its placement:
setup +2.2 ps and hold +4.5 ps at the column (release 1.2: +3.8 and +7.3), power 89.95 mW, clock
power 1.4286 mW, the column grid's VSS drop 1.43%. The mean clock arrival at the port registers
stays open at 478.7 ps. The release bars passed at both levels (``signoff run --release``,
SIGNOFF PASS mac_tile, 28 passed, and mac_column, 31 passed).

Release 1.3, which was built on release 1.2's base at commit b122057, waits.
