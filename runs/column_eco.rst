Column ECO stage
================

The last routed column of the first tile views (final-r10) missed setup at sign-off on two
AHB-Lite write paths, by 6.1 and 1.1 ps. The hold repair had put 245 ps of delay cells on the
write data, which has 70 to 87 ps of hold to spare at the fast corner. A scratch script (eco-1)
removed four of those cells by name and rerouted the nets, and the timing group then passed
(setup +2.7 ps, hold +8.8 ps). That script named its cells and could not be rebuilt by make.

flow/scripts/column_eco.tcl replaces it, as ``make column-eco``. It reads the routed database
(6_final.odb) with the extracted parasitics at the slow and fast corners and the constraints
with the routed tree's port budgets, and lists the setup misses. With none, it writes the
database unchanged. Otherwise it takes out each delay cell or buffer on a failing path whose
endpoints keep 8 ps of hold at the fast corner once the cell's delay is gone, except a buffer
that meets a port. Each such port buffer on a failing path takes the drive and threshold
(BUFx4f to BUFx12f, RVT or LVT) that gives its path the most setup slack while hold keeps the
same 8 ps. Sizing of the cells left on those paths follows (setup repair limited to a
few cells, with the same hold margin). New and resized cells are legalised with the others locked. Each
net whose pins changed or moved loses its wire, and incremental global routing, detailed
routing, fill and the supply connections follow. The result is the 6_1_fill stage of the flow
variant ``eco``, from which the flow's own final report writes the database, DEF and netlist,
and its merge writes the GDS. signoff/mac_column.toml reads that DEF and GDS.

On the tile views of commit f1e5839 (run final-r12) the misses are at the cascade ports, not on
the AHB-Lite paths. The views now carry the tile's routed wires and its real clock insertion
(178 ps in place of 133). The tree balances the tiles' registers with the top's port registers
at about 550 ps in place of 490 ps, and the tile's setup time at casc_in is 616 ps after its
clock pin at SS.

A first version of the stage (eco-r12a) removed the casc_out port buffers of the 15 failing
bits, which met casc_out, but sign-off's electrical group then failed::

    FAIL  electrical   12 of 13 items passed, 192 s
            fail port_buffers: 15 ports meet logic with no buffer or pad between: casc_out[12], casc_out[16], casc_out[23], casc_out[24], casc_out[25] and 10 more

We stopped that run, kept port buffers out of the removal and resized them instead (eco-r12).
The stage's log (build/mac_column/orfs/logs/asap7/mac_column/base/6_eco.log)::

    column_eco: before setup -17.25 ps, tns -117.29 ps, 21 endpoints below zero, hold 7.61 ps
    column_eco: 0 delay cells come out:
    column_eco: input58 BUFx4f_ASAP7_75t_R -> BUFx6f_ASAP7_75t_L, 6.32 ps
    column_eco: output1826 BUFx4f_ASAP7_75t_R -> BUFx6f_ASAP7_75t_L, -4.12 ps
    column_eco: 0 cells removed, 26 cells added, resized or moved, 52 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.

Twenty port buffers (5 on casc_in, 15 on casc_out) went from BUFx4f RVT to BUFx6f LVT, and six
neighbours moved in legalisation. The buffer of casc_in[23] kept its cell, since casc_in has only
7.6 ps of hold at the fast corner and a faster buffer would take it below the margin. The
resizer found nothing further and took its own change back.

==========  =========  =========  ==========  ==========  ================================
run         setup SS   TNS        endpoints   hold FF     cells touched
==========  =========  =========  ==========  ==========  ================================
final-r10   -6.1 ps    -0.007 ns  2           +5.4 ps     (sign-off figures)
eco-1       +2.7 ps    0          0           +8.8 ps     4 delay cells removed by name
final-r12   -17.25 ps  -0.117 ns  21          +7.6 ps     (before the stage)
eco-r12a    -17.25 ps  -0.044 ns  6           +7.6 ps     15 port buffers removed (electrical
                                                          fails)
eco-r12     -17.25 ps  -0.024 ns  3           +7.6 ps     20 port buffers resized, 6 moved,
                                                          52 nets rerouted, router clean
==========  =========  =========  ==========  ==========  ================================

By the ECO's own reading three endpoints still miss: casc_in[23] (-17.25 ps), casc_out[27]
(-4.20 ps) and casc_in[26] (-2.39 ps). The whole sign-off run on eco-r12 (column_signoff.rst)
passes casc_out (+33.4 ps, with its output budget against the port registers) and fails three
casc_in bits into tile 0::

    fail setup/func/SS: -0.018385 ns (at least 0), casc_in[23] to u_tile_0/casc_in[23]; 3 of 8848 endpoints miss, by 0.02259 ns in all

The casc_in miss is a budget between the column's cascade input delay (300 ps after the port
registers' mean clock arrival), the tile's setup time at casc_in, and the hold at the fast
corner, which sign-off reads as 3.9 ps. Delaying tile 0's clock would cost that hold about 0.7 ps
for each ps gained. The miss stands in signoff/pending.

Not checked: the stage's path with no miss, since no routed column without a miss exists yet.
The figures of final-r12, eco-r12a and eco-r12 are read in the same way, from the extracted
parasitics with the port budgets of the routed tree (build/mac_column/eco_dev/probe4*.log). The
flow's own final report reads -27.2 ps, because it keeps the port budgets of the tree stage.
