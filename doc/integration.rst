Integration notes
=================

The column is a hard macro of the fabric, placed 48 times in the device. This page gives what
chip integration needs to place, supply, clock and connect it, and how to build its views. The
ports and their behaviour are in the interface specification, and the sizes behind these numbers
in the plan. Figures marked with a run come from that run of the run table.

Outline and placement on the bump grid
--------------------------------------

The column is 134.46 um wide and 500 um high, with its origin at the lower left corner. It is
placed in R0 only.

The bumps sit on a 50 um grid with VDD and VSS alternating as a checkerboard. The column's
power grid and its drop sign-off assume bumps at (25 + 50i, 25 + 50j) um from the column's
origin, VDD where i + j is even. The origin must therefore lie 25 um west and 25 um south of a
VDD bump centre, not on it. Over one column that gives 30 bumps, 15 of each rail, in three
columns at x = 25, 75 and 125 um. The column's height is a whole number of 100 um, so a column
stacked directly above another sees the same pattern of bumps.

Supply
------

VDD and VSS enter only through the bumps. M9 carries vertical straps in pairs every 10 um, VDD
2.5 um and VSS 7.5 um past each 10 um line from the origin, so that each bump covers two straps
of its own rail. M8 carries horizontal straps in pairs every 8 um. The LEF abstract gives the
M9 straps (14 VDD, 13 VSS) and the M8 straps (63 VDD, 62 VSS) as pins of the supply ports, and
blocks M1 to M7 only. M8 and M9 hold only power. The column uses no metal above M9 and needs no
other supply.

The maps of static drop under the power-virus workload are delivered with the views (ir/, at the
workload's power and at 1.25 times it). The worst points in run whole-12, in % of 0.63 V:

==============================  ==========  ==========  ==================
level, rail                     workload    1.25 times  limit at 1.25 times
==============================  ==========  ==========  ==================
column grid from bumps, VDD     0.75 %      0.94 %      3 % with the tile
column grid from bumps, VSS     1.43 %      1.79 %      3 % with the tile
tile from its pins, VDD         0.35 %      0.44 %      1.5 %
tile from its pins, VSS         0.28 %      0.35 %      1.5 %
==============================  ==========  ==========  ==================

The column's power under the workload is 89.95 mW at SS, each tile 10.16 mW of it. The column
grid's worst points lie in the west strip between tiles 1 and 2 (x = 8.9 um, y = 129 um), at a
clock branch buffer that switches on every edge.

Pins
----

=========  ==================  ===================================================================
edge       layers              pins
=========  ==================  ===================================================================
west       M4 and M6           ``op_data`` and ``op_ctrl``, block 0 at the south to block 15 at the
                               north, each block's bits in ascending order
east       M4 and M6           ``res_data``, in the same order
south      M5                  ``casc_in``, ``fab_clk``, ``scan_clk``, ``rst_n``, AHB-Lite and scan
north      M5                  ``casc_out``
=========  ==================  ===================================================================

Each ``casc_out`` bit sits at the same x as its ``casc_in`` bit, so the chain connects by
abutment. The pin order is written by the column's floorplan script and delivered as
mac_column.pins, one row per pin with its edge, layer and position.

Clock
-----

``fab_clk`` and ``scan_clk`` enter on the south edge at the scan clock mux, which a root buffer
follows. From there a trunk of our own runs west along the south band and up the west strip on
M7, and splits in halves three times to a tap at each tile's clock pin, so that every tile's
clock gate sits at the same wire length from the mux. Each tap also drives the branch of the
top's registers beside its tile (the operand and result staging, and the south band's and north
margin's registers with the end tiles), which is delayed to arrive with the tile's registers.
The tile that takes ``casc_in`` is clocked 12 ps later than the others at SS.

The port budgets (operands 560 ps, results 470 ps, AHB-Lite 500 ps, cascade 300 and 900 ps)
count from the clock arrival at one of the column's port registers, the one nearest the mean
arrival of all of them, and not from the ``fab_clk`` pin. With the 5% timing derate that
register's late arrival is the reference for setup and its early arrival the reference for
hold. The fabric's flip-flops that launch into or capture from the column must be clocked with
the same insertion delay, within 30 ps.

=======  =======================  ========================  ==========================================
corner   mean at port registers   reference, early to late  reference register
=======  =======================  ========================  ==========================================
SS       478.7 ps                 443.2 to 514.1 ps         ``u_operand_staging_2`` ``op_data`` bit 106
TT       366.2 ps                 342.0 to 390.4 ps         ``u_config`` ``coef_data`` bit 24
FF       302.3 ps                 282.5 to 322.0 ps         ``u_result_staging_6`` ``res_data`` bit 122
=======  =======================  ========================  ==========================================

These are from the column's views of run whole-12, measured from the ``fab_clk`` pin with no
driving cell on it (mac_column.insertion gives them with each build of the views). Sign-off,
with a BUFx4 driving ``fab_clk``, measured a mean of 482.4 ps at SS.

Change between releases
~~~~~~~~~~~~~~~~~~~~~~~

The clock's structure is release 1.1's. Release 1.2's tree builder aims at a slower edge at the
top's registers (45 ps at SS in place of 40 ps, for the clock power), and the spare pools and
release 1.2.1's new run moved the top's placement. The insertion delay lies within 3 ps of
release 1.1's at every corner, inside the 30 ps tolerance, so a fabric balanced to release 1.1
needs no change:

=======  ============  ============  ============  ==============  ======================
corner   release 1.0   release 1.1   release 1.2   release 1.2.1   change from release 1.1
=======  ============  ============  ============  ==============  ======================
SS       532.0 ps      480.4 ps      481.4 ps      478.7 ps        -1.7 ps
TT       405.8 ps      366.4 ps      368.4 ps      366.2 ps        -0.2 ps
FF       333.7 ps      301.6 ps      304.2 ps      302.3 ps        +0.7 ps
=======  ============  ============  ============  ==============  ======================

The reference register moves with the placement. Release 1.2's first build, run whole-5, which
was not released, had the insertion 31.8 ps earlier at SS.

Resets
------

``rst_n`` and ``ahb_hresetn`` are synchronous to ``fab_clk`` and must be held low for at least
three edges. ``rst_n`` alone clears the datapath: results, accumulators and the chain, and every control of the pipeline, while the
configuration and the coefficients stay. ``ahb_hresetn`` alone clears the configuration and
the coefficients, so every block becomes a disabled M27 block, while operands in flight drain.
After either reset a tile's clock gate stays open for 12 cycles. Both resets are held inactive
while ``scan_mode`` is 1. The interface specification gives the edges.

Scan
----

There are 16 chains, all shifted on ``scan_clk`` at 100 MHz with ``scan_mode`` and ``scan_en``
at 1, and ``fab_clk`` held low. Chain k runs from ``scan_in[k]`` through chain k mod 2 of tile
k/2 and then through the top's own flip-flops nearest that tile to ``scan_out[k]``. Every chain
inverts, and the scan shift simulation of the routed netlists of run whole-12 gave these lengths:

======================  =============
chains                  flip-flops
======================  =============
0                       2,288
1                       2,300
2                       2,260
4                       2,271
6                       2,269
8                       2,267
10                      2,270
12                      2,279
14                      2,293
3, 5, 7, 9, 11          2,189 each
13                      2,190
15                      2,198
======================  =============

The 16 chains hold 35,830 flip-flops, every register of the column and the 214 spare flops
(below).

Spare cells
-----------

From release 1.2 both levels carry spare cells for a change in the metal layers alone: 24 pools of
19 cells in each tile and 22 in the top, 4,066 cells in all (456 a tile, 52.49 um2; 418 in the
top, 48.11 um2). The interface does not change: no port was added, the outline, the pins and
their order are release 1.1's, and the tile's LEF abstract is byte for byte release 1.1's (rebuilt
on the same machine). What changes for integration:

- Instance count: the layout holds 4,066 spare cells that release 1.1's did not (3,648 in the
  eight tiles, 418 in the top); the synthesized count is 202,099 (release 1.1: 202,094, and the
  five more are release 1.2.1's). A spare flop is a scan flop on the chains (214 in all); the
  chains' lengths are in the table above.
- Power: the spares draw 0.18 mW under the virus workload (0.0204 mW in each tile and 0.0187 mW in
  the top, nearly all of it the spare flops' clock pins); the column's power is 89.95 mW, against
  90.38 mW in release 1.1, since the top's layout and clock tree changed (runs/release_1_2.rst,
  runs/release_1_2_1.rst).
- Timing views: the column's models are built again from the new layout, with the insertion
  above.

A later change of function can be made in the metal layers alone, by the ECO stage of each level
(``make tile-metal-eco``, ``make column-metal-eco``); a changed tile is taken through the column as
well, so the column's GDS and views are delivered again, with the same base layers.

Cascade between columns
-----------------------

``casc_out`` of a column drives ``casc_in`` of the column above it by abutment. The two budgets
add up to 1,200 ps, more than a period, but inside the column a register sits at each end of
the hop with only a port buffer before and after it. Timed through two instances of the
column's Liberty model, with the 30 ps of clock arrival tolerance added to the uncertainty, the
hop closes by 105.3 ps for setup at SS and 39.9 ps for hold at FF (run whole-12's views). Blocks of
the lower column that only pass the chain on to the column above must have ``casc_en`` set.

Views
-----

``make signoff`` builds and signs off both levels, and ``make views`` then writes the hand-off
into build/handoff: the column's GDS with the tiles merged, its LEF abstract, Liberty models at
SS, TT and FF, netlist, SPEF per corner and the SDC of each mode; the tile's LEF, Liberty,
netlist and SPEF; the pin order of both levels; and the drop maps. ``make views-check`` reads
every view back, and ``make views-timing`` compares the column's model with flat timing of the
routed column and the tile's model with flat timing of the routed tile, at SS, TT and FF.

The Liberty models carry the 5% derate in their setup and hold arcs but not in their delay
arcs, so a top applies its own derate, which then falls on the delay arcs alone. Timed that
way, with the reference arrivals above, the column's model lay within 3.6 ps of flat timing on
the optimistic side (``op_ctrl`` hold at TT) on every port group at SS, TT and FF, and at most
7.4 ps on the pessimistic side (``op_data`` setup at TT), in run whole-12. The tile's model lay
within 2.5 ps of flat timing of the tile either way on every port group at SS, TT and FF, setup
and hold (``casc_out`` setup at FF). The far port buffers of the tile's west inputs stand at
their pins, since the model gives a buffer's input wire only as a lumped load on the pin: with
three of them 75 to 78 um inside the edge, release 1.2's first build read ``op_data[183]`` up to
5.7 ps from flat timing. The column's sign-off and flat timing read the
routed tile through this model and through the tile's netlist respectively, and the column's own
model agrees with flat timing as above. The tile's setup and hold tables are timed in OpenSTA on
the tile's netlist and parasitics, since the model writer follows no path through the full
adder's CON to SN arc.

The delivered SDCs count their budgets through the sign-off helper that they source
(/opt/signoff/sdc.tcl). An integrator without it replaces ``at_mean_arrival fab_clk`` with
``-clock fab_clk -reference_pin`` and the reference register of the table above.

Release 1.2.1
-------------

Release 1.2.1 changes one response of the AHB-Lite slave. A transfer refused on the edge that
first samples ``ahb_hresetn`` low gets OKAY, where release 1.2 began an ERROR response and cut it
to one cycle. A master on the same reset as the column sees no difference.

For integration, the LEF abstracts of both levels, the pin order and every port budget are
release 1.2's, and the tile's GDS, Liberty models, netlist and SPEF are release 1.2's byte for
byte. The column's GDS, Liberty models, netlist and SPEF are new, since its top was laid out
again, so they are delivered again. Software tells release 1.2.1 from release 1.2 by no register.

Release 1.3
-----------

Release 1.3 would change the column's function in the metal layers and keep its base layers.
For the fabric's software it changes three things, which the interface specification gives in
full (section Releases):

========================  ==============================  ==============================================
item                      releases 1.0 to 1.2.1           release 1.3
========================  ==============================  ==============================================
INFO bits 19:16           0, INFO reads 0x0000_1008       1, INFO reads 0x0001_1008
word transfer at 0x044    answered ERROR                  STATUS, bit 0 ``err`` and bit 1 ``cfg_drop``,
                                                          write one to clear
``coef_index`` 8 to 15    coefficient value 0             entry ``coef_index`` mod 8 (13 selects entry 5)
========================  ==============================  ==============================================

Release 1.3 waits and is not handed off. Its tile part was signed off on release 1.2's base, but
the top's part (the revision and STATUS) does not fit the spare cells within reach of the
AHB-Lite slave and needs new base layers (runs/release_1_3_fit.rst). A column must not be built
with release 1.3's tile under an earlier top. It would take ``coef_index`` modulo 8 while INFO
still reads revision 0, so software could not tell it from an earlier release.

Not checked
-----------

- The views were not checked shape by shape against the GDS, and the abstract had no DRC or
  LVS of its own.
- The column's scan ports and shift mode were not compared with flat timing.
- The hop between two columns was timed through the models only, not flat across two column
  netlists.
- The drop at 1.25 times the workload's power is the solved drop scaled at each pin, which a
  resistive grid with fixed currents gives exactly, not a second solution.
