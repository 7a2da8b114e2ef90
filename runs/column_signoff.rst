Column sign-off runs
====================

The column's whole sign-off run (``signoff run -j 10 signoff/mac_column.toml --record --out
build/signoff/mac_column``, started at 22:16) judged the ECO database eco-r14 and signed the column
off. That database was rebuilt from the clock tree on the placement of the r13 runs, after the
tile was closed again with 350 ps at casc_in. Tile 0's clock has no delay buffer now, and the ECO
stage takes every path below 10 ps of setup in the flow as failing (column_cascade_skew). The run
took 21 minutes, most of it in the deck (1,246 s) and the mutants (1,130 s). The verdict::

    SIGNOFF PASS mac_column: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slack item that the earlier runs left open now passes, and signoff/pending holds no row for
the column::

    PASS  slack        36 of 36 items passed, 54 s
    PASS  clocks       10 of 10 items passed, 519 s
    PASS  drc          3 of 3 items passed, 1246 s
    figures: ... cell_area_um2=2730 wire_length_um=1.7662e+05 power_mw=91.496 period_ns=1.176
      setup_slack_ns=0.007702 hold_slack_ns=0.010225 timed_endpoints=20226

The worst setup path is casc_in[24] into tile 0 at SS (+7.7 ps), and the worst hold path lies
inside the top at FF (+10.2 ps). The port registers stayed within 17.7 ps of their mean at SS
(the limit is 58.8 ps). The run wrote the column's 17 figures to runs/signoff.csv.

===================  ===============================  ===============================
figure               eco-r13                          eco-r14
===================  ===============================  ===============================
verdict              FAIL (record), slack open        PASS
setup func SS        -13.0 ps, casc_in into tile 0    +7.7 ps, casc_in into tile 0
hold func FF         +0.7 ps, casc_in into tile 0     +10.2 ps, inside the top
drc                  passed                           passed
ir VDD, VSS          0.81%, 0.90%                     0.49%, 0.67%
power                91.09 mW                         91.50 mW
top cell area        2,695.9 um2                      2,730.0 um2
wire length          172,731 um                       176,620 um
flat clock spread    46.9 ps                          36.9 ps
===================  ===============================  ===============================

Power counts each tile at the 10.25 mW of its own new run.

The project's own checks on eco-r14 (build/own_checks/column_r14) read the top's netlist and
extraction from the first sign-off run of eco-r14 with slack and electrical only, whose netlist
and parasitics are the same as the whole run's, and the tiles from their own sign-off run:

======================================  ==========================================================
check                                   result
======================================  ==========================================================
flat_timing.py, func and shift          PASS: func SS setup +3.7 ps (casc_in[24]), hold SS +30.6,
                                        FF +3.5 ps (ahb_hsel into u_config.data_valid), casc_in
                                        hold at FF +9.1 ps; shift SS setup +6,100.0, hold SS
                                        +40.1, FF +10.2 ps
flat_timing.py --task skew              PASS: spread 36.9 ps at SS, 31.7 ps at FF; tile 0's
                                        registers 528 to 536 ps at SS, the top's 510 to 539
scan_shift_sim.py, top and tile         PASS: 16 chains, 35,616 flops, no mismatch
xprop_check.py --netlist                PASS: 3 reset cycles, 24 cycles checked
======================================  ==========================================================

The flat hold at FF on ahb_hsel (+3.5 ps where the views give +13.3 ps) runs through the hold
buffers beside the AHB ports that the ECO resized to faster cells for setup on ahb_haddr[6]. It
passes, but it is the thinnest margin left at the column.

Earlier runs
------------

The whole run before (``signoff run -j 8 signoff/mac_column.toml --record --out
build/signoff/mac_column``, started at 21:08) judged the ECO database eco-r13. That database
was rebuilt from global placement with each scan chain stitched through its tile first and a
delay buffer on tile 0's clock (column_cascade_skew), and ``make column-eco`` ran on the routed
result. The run took 25 minutes, most of it in the mutants (1,334 s) and the deck (1,478 s). The
verdict::

    SIGNOFF FAIL mac_column (not signed off): 28 passed; failed: record; open: slack; not applicable: frozen, antenna, rebuilt, faults

Every check but slack passed on the design, equiv and rtl included. The record item failed only
because signoff/pending still held a row for it, and the run had written the column's 17
figures to runs/signoff.csv::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row mac_column:record: remove the row
    OPEN  slack        35 of 36 items passed, 58 s
            fail setup/func/SS: -0.013016 ns (at least 0), casc_in[23] to u_tile_0/casc_in[23]; 3 of 8848 endpoints miss, by 0.01783 ns in all

The row is now removed, and a run of slack and record alone on the same database passed record
(4 of 4 items, build/mac_column/signoff_r13_record). The slack item is the cascade input budget,
which the tile 0 clock delay narrowed but couldn't close (column_cascade_skew). It stayed in
signoff/pending until eco-r14.

The scan order changed so that the tiles' scan_in pins keep the RTL's connection to the column
ports, and equiv and rtl then passed their macros items::

    PASS  equiv        6 of 6 items passed, 63 s
    PASS  rtl          6 of 6 items passed, 236 s

The new order made a new crossing visible. Each scan_in port now feeds a tile pin that the
tile's view times against fab_clk, so crossings found 16 unlisted asynchronous inputs. A first
start of the whole run was stopped there, and signoff/mac_column.toml now lists scan_in into
the tiles as scheme "other", because in functional use scan_en is 0 and the tile's first scan
flop never selects it.

===================  ===============================  ===============================
figure               eco-r12                          eco-r13
===================  ===============================  ===============================
setup func SS        -18.4 ps, casc_in into tile 0    -13.0 ps, casc_in into tile 0
hold func FF         +3.9 ps, casc_in into tile 0     +0.7 ps, casc_in into tile 0
drc                  passed                           passed
ir VDD, VSS          0.75%, 1.14%                     0.81%, 0.90%
power                90.84 mW                         91.09 mW
top cell area        2,681.1 um2                      2,695.9 um2
flat clock spread    46.3 ps                          46.9 ps
===================  ===============================  ===============================

The port registers stayed within 13.1 ps of their mean at SS (the limit is 58.8 ps), and the
clock skew of the top's registers was 24.8 ps.

The project's own checks on eco-r13 (build/own_checks/column_r13):

======================================  ==========================================================
check                                   result
======================================  ==========================================================
flat_timing.py, func and shift          FAIL: func SS setup -10.4 ps on 10 endpoints, func FF hold
                                        -12.5 ps on 29 endpoints, all casc_in into tile 0; func SS
                                        hold +10.4; shift SS setup +6,044.9, hold SS +41.4, FF
                                        +13.6 ps
flat_timing.py --task skew              PASS: spread 46.9 ps at SS, 37.0 ps at FF; tile 0's
                                        registers 585 to 592 ps at SS, the top's 545 to 572
scan_shift_sim.py, top and tile         PASS: 16 chains, 35,616 flops, no mismatch, on the
                                        sign-off's netlist and on the flow's
xprop_check.py --netlist                PASS: 3 reset cycles, 24 cycles checked
======================================  ==========================================================

Flat timing and skew read the top from sign-off's extraction of eco-r13 and the tiles from their
own sign-off run. Flat, with the tile's own clock tree, tile 0's registers now lie about 30 ps
behind the middle of the top's, and casc_in misses hold at FF by 12.5 ps where the tile's view
leaves 0.7 ps.

The first whole run (eco-r12, started at 20:22) failed on structure, equiv, rtl, slack and
record. The structure items were the register bits and AHB-Lite inputs that the interface
specification gives as reading 0 or unused, now listed under [[allow]]. The equiv and rtl items
were the 16 tile scan_in pins that the earlier scan order rewired.
