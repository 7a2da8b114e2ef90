Column sign-off run
===================

The whole sign-off run of the column (``signoff run -j 6 signoff/mac_column.toml --out
build/signoff/mac_column``, started at 20:22) judged the ECO database eco-r12: the column flow
rebuilt from the grid stage with the V6 cut pitch, the tree rebuilt on the tile views of commit
f1e5839, and ``make column-eco`` on the routed result. It took 30 minutes, most of it in the
mutants (1,539 s) and the deck (1,764 s). The verdict::

    SIGNOFF FAIL mac_column (not signed off): 25 passed; failed: equiv, rtl, structure, slack, record; not applicable: frozen, antenna, rebuilt, faults

The layout passed as a whole: placement, grid, macros, routing, drc (no V6 marker, 140 of 700
windows), lvs, power (90.84 mW on the power-virus run) and ir. So did the bench, gatesim,
coverage, mutants, crossings, electrical, clocks, levels (the tile's run reads PASS) and goals
(64 9x9 products and 16 fp32 multiply-adds a cycle). The failures::

    FAIL  structure    4 of 6 items passed, 24 s
            fail constant_output: 21 constant outputs not listed under [[allow]] what = "constant_output": ahb_hrdata[10], ...
            fail unread_input: 13 unread inputs not listed under [[allow]] what = "unread_input": ahb_hburst[0], ...
    FAIL  equiv        5 of 6 items passed, 82 s
            fail macros: 16 of 2648 macro inputs differ from the synthesised netlist: u_tile_7/scan_in[0], u_tile_7/scan_in[1], ...
    FAIL  slack        35 of 36 items passed, 101 s
            fail setup/func/SS: -0.018385 ns (at least 0), casc_in[23] to u_tile_0/casc_in[23]; 3 of 8848 endpoints miss, by 0.02259 ns in all
    FAIL  rtl          5 of 6 items passed, 332 s
            fail macros: 16 of 2648 macro inputs differ from the RTL: u_tile_7/scan_in[0], u_tile_7/scan_in[1], ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mac_column: run once with --record, and commit it

The structure items are register bits and AHB-Lite inputs that the interface specification
gives as reading 0 or unused (BLOCK_CFG bits 31:10, the unused bits of INFO, hburst, hprot,
htrans[0], and hwdata above the 27-bit coefficient). They are now listed under [[allow]] in
signoff/mac_column.toml with that reason, and a structure run on the same database then passed
(build/mac_column/signoff_cfgcheck). The equiv and rtl macros items are the tiles' scan_in
pins, which the layout stitches into the chains. [[inserted]] takes only top ports (a pattern
for the tile pins was refused), so these stand in signoff/pending as a fault of the command,
with the scan shift simulation in their place. The slack item is the cascade input budget of
column_eco.rst, and the record item follows from the run failing. Both stand in signoff/pending.

===================  ===========================  ===========================
figure               final-r10 (separate groups)  eco-r12 (whole run)
===================  ===========================  ===========================
setup func SS        -6.1 ps, AHB-Lite writes      -18.4 ps, casc_in into tile 0
hold func FF         +5.4 ps                       +3.9 ps
drc                  21,976 V6.S.1-2-3             passed
ir VDD, VSS          0.58%, 0.73%                  0.75%, 1.14%
power                91.3 mW                       90.84 mW
top cell area        2,766.6 um2                   2,681.1 um2
flat clock spread    105.0 ps (fail)               46.3 ps
===================  ===========================  ===========================

The project's own checks on eco-r12 (build/own_checks/column_r12):

======================================  ==========================================================
check                                   result
======================================  ==========================================================
flat_timing.py, func and shift          FAIL: func SS setup -28.5 ps on 45 endpoints (casc_in into
                                        tile 0); func SS hold +31.5, FF hold +2.4; shift SS setup
                                        +5,855.6, hold SS +37.2, FF +6.5 ps
flat_timing.py --task skew              PASS: spread 46.3 ps at SS, 23.4 ps at FF
scan_shift_sim.py, top and tile         PASS: 16 chains, 35,616 flops, no mismatch
xprop_check.py --netlist                PASS: 3 reset cycles, 24 cycles checked
slvt_share.py, tile and column          PASS: no SLVT cell at either level
check_column_floorplan.py               PASS: channels 1.578 um, west strip 10.464 um, 8 tiles
ir_maps.py on the column's ir folder    maps written: VDD 4.76 mV (0.75%), VSS 7.19 mV (1.14%),
                                        both worst at clkbuf_5_0__f__04752_ (8.5, 150.4)
======================================  ==========================================================

Flat timing and skew read the top from the flow's extraction of eco-r12 (one set of RC rules,
as sign-off's corners use) and the tiles from their own sign-off run. Not run: a whole run with
the [[allow]] lists in place, and ``--record``.
