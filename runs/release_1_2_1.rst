Release 1.2.1: the ERROR response at the configuration reset
=============================================================

Release 1.2.1 is release 1.2 with one change in the top's AHB-Lite slave (the plan, section
Release 1.2.1). The tile is release 1.2's, byte for byte. The top was laid out again from the
same scripts.

Cause and fix
-------------

The interface specification (Resets) has the slave answer OKAY while the configuration reset is
registered low. ``mac_config`` is reset by the top's registered ``cfg_rst_q``, which still reads
high on the edge E that first samples ``ahb_hresetn`` low. A refused transfer taken on E set
``error_first`` from the bus alone, and the reset cleared ``error_first`` and ``error_second`` on
E+1. The master saw the first cycle of an ERROR response and then OKAY, an ERROR cut to one
cycle. The specification's column testbench gained both sides of the case in its ``resets`` run:
a refused read of 0x044 with its address phase on E, which must get OKAY, and a refused write to
INFO with its address phase on E-1, whose ERROR must complete.

The fix masks the first ERROR cycle with the slave's registered reset, two gates::

    assign error_shown = error_first & rst_n;
    assign ahb_hreadyout = ~error_shown;
    assign ahb_hresp = error_shown | error_second;

No other response can begin on E. A valid transfer taken on E writes nothing, since the reset
clears the registers and the write strobes on E+1, and a read on E gets its data with OKAY.

Column testbench, ``signoff run signoff/mac_column.toml --only lock,design,bench`` (the design
with ``--only design,bench`` for the third line):

=====================================  ==========================================================
RTL                                    result
=====================================  ==========================================================
release 1.2 (commit 25d7536)           FAIL, 15 of 16: BENCH FAIL cycle 369 test resets:
                                       ahb_hreadyout expected 1 got 0 (data phase addr 044)
the fix (commit ff49883)               PASS, 16 of 16
the fix with error_second masked as    FAIL, 15 of 16: BENCH FAIL cycle 376 test resets:
well (not committed)                   ahb_hresp expected 1 got 0 (data phase addr 040 write 1)
=====================================  ==========================================================

Layout
------

A metal-only change on release 1.2's spares was the other way to make it. The requirements' rule
for an ECO keeps the frozen RTL as it stands and puts the change in a patch to a copy, so rtl/
would have stayed release 1.2's and the specification's testbench would have failed on it. The
fix therefore went into rtl/ and the top into a new run.

The tile's build is unchanged and ``make signoff`` now holds it to release 1.2's digests. On this
machine (a new one) all six matched (``: OK``), and the case with one digit changed failed as it
should::

    build/mac_tile/def/6_final.def: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match

The top synthesized to 7,953 cells (release 1.2: 7,948) and came out of the flow at 8 threads
with the cascade inputs into tile 0 just short in the flow's extraction. The column's ECO stage
mended them with four resizes, as in release 1.2's builds::

    column_eco: before setup -6.29 ps, tns -9.21 ps, 3 endpoints within the margin, hold 4.62 ps
    column_eco: hold8669 BUFx2_ASAP7_75t_R -> BUFx6f_ASAP7_75t_L, 12.94 ps
    column_eco: input81 BUFx4f_ASAP7_75t_R -> BUFx6f_ASAP7_75t_L, 21.73 ps
    column_eco: 0 cells removed, 4 cells added, resized or moved, 7 nets rerouted
    column_eco: before setup 2.52 ps, tns 0.00 ps, 0 endpoints within the margin, hold 4.63 ps

The first sign-off of the column on this build (run b121-col) passed every check but the record::

    FAIL  record       18 of 19 items passed, 0 s
            fail wire_length_um: 2.4527e+05, recorded as 2.5569e+05 (within 5.11e+03)

The new placement routes 4.1% less wire than release 1.2's. ``--record --only
placement,size,routing,power,slack`` on the same build renewed the column's rows of
runs/signoff.csv (commit 7911f68). Run whole-11, started from the commit before, was stopped in
the column's sign-off, since its routed DEF was byte for byte b121-col's and would have failed in
the same way.

Run of record
-------------

Run whole-12 was ``make signoff NUM_CORES=8 COLUMN_THREADS=8 SIGNOFF_CORES=8`` in a fresh clone of
commit 7911f68, build/ linked to an empty folder under /var/cache and the lock folder beside the
clone (05:46 to 07:10 UTC, exit 0), followed by ``make views``, ``views-check``,
``views-timing`` and ``views-cases``::

    build/mac_tile/def/6_final.def: OK
    build/mac_tile/flow/results/asap7/mac_tile/base/6_final.def: OK
    build/mac_tile/views/mac_tile_SS.lib: OK
    build/mac_tile/views/mac_tile_TT.lib: OK
    build/mac_tile/views/mac_tile_FF.lib: OK
    build/mac_tile/views/mac_tile.lef: OK
    SIGNOFF PASS mac_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mac_column: 31 passed; not applicable: frozen, antenna, rebuilt

The own checks inside it all passed::

    flat_timing: PASS   (func SS setup +0.7 ps, FF hold +5.7 ps; shift FF hold +5.8 ps)
    clock spread: func SS 68.7 ps (481.7 to 550.4 ps), FF 51.0 ps (304.5 to 355.6 ps)
    scan_shift_sim: PASS, 16 chains, 35830 flops, 74608 bits compared
    xprop_check: PASS; slvt_share: PASS; column floorplan: PASS
    hold_buffers: mac_column 3392 hold buffers, 273.9 um2, 0.42 mW
    hold_buffers: mac_column clock tree 120 buffers, 23.9 um2, 1.04 mW
    spare_cells: mac_tile PASS: 24 pools, 456 cells, 52.49 um2, reach 17.47 um, 0.0204 mW
    spare_cells: mac_column PASS: 22 pools, 418 cells, 48.11 um2, reach 38.45 um, 0.0187 mW

Every sign-off figure of both levels equals the working build's (b121-tile, b121-col after the
record), and the column's routed DEF and Liberty views are byte for byte b121-col's. A later
change in the metal layers of release 1.2.1 can tie its base to these digests (the tile's are the
tile lines of release_1_2_layout.sha256)::

    678cc363672680d320fa933ce212e55696ed6f5243d3e8281cc28fbaa3b46881  build/mac_column/orfs/results/asap7/mac_column/eco/6_final.def
    1a005c5be5fce3166944e9a1d7c59f7b5563020b258de4a982419134170e2287  build/mac_column/views/mac_column_SS.lib
    6c3504e26af8ec668f2531dc5dc141c09a5140efc240bd6429932b771deae868  build/mac_column/views/mac_column_TT.lib
    c8dcc5db46764be56ee67a566fbb467444aa416931e9ea0fa71ead7171db11aa  build/mac_column/views/mac_column_FF.lib
    3b7caf98fdba6dc93008330bb06a4c1246f0fb93efb833c2e40b51b0bc4410ce  build/mac_column/views/mac_column.lef

The column's LEF abstract is release 1.2's file byte for byte (the same digest as in
release_1_2_views.sha256), so the column's pins and obstructions did not move.

``make views``, ``views-check``, ``views-timing`` and ``views-cases`` followed (07:10 to
07:38 UTC) and passed. The column's model lay within 3.6 ps of flat timing on the optimistic
side (``op_ctrl`` hold at TT) and 7.4 ps on the pessimistic side (``op_data`` setup at TT), the
tile's within 2.5 ps either way, as in release 1.2. The hop between two columns closes by
+105.3 ps setup at SS and +39.9 ps hold at FF. The mean clock arrival at the port registers is
478.7 ps at SS, 366.2 ps at TT and 302.3 ps at FF.

``signoff run --release``, each level with its own --out, on whole-12's build::

    SIGNOFF PASS mac_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mac_column: 31 passed; not applicable: frozen, antenna, rebuilt

(tile 06:59 to 07:15 UTC, column 07:17 to 07:57 UTC).

The paths through the two changed outputs, flat at SS and FF (``flat_timing.py --task through``
on the nets of ``ahb_hreadyout`` and ``ahb_hresp``)::

    func   SS      setup    390.8    ahb_hreadyout, cfg_rst_q$_DFF_P_ -> ahb_hreadyout
    func   SS      setup    360.0    ahb_hresp, cfg_rst_q$_DFF_P_ -> ahb_hresp
    func   FF      hold      67.2    ahb_hreadyout, u_config.error_first$_DFF_P_ -> ahb_hreadyout
    func   FF      hold      68.4    ahb_hresp, u_config.error_second$_DFF_P_ -> ahb_hresp

Release 1.2 against release 1.2.1
---------------------------------

Sign-off's slacks, skews, power and wire; spread, drop, buffers, spares and scan from the own
checks; models, hop and clock arrival from the views.

========================================  ======================  ======================
item                                      release 1.2 (whole-8)   release 1.2.1
                                                                  (whole-12)
========================================  ======================  ======================
tile setup SS / hold FF                   +21.8 / +8.2 ps         +21.8 / +8.2 ps
column setup SS / hold FF                 +3.8 / +7.3 ps          +2.2 / +4.5 ps
flat column setup SS / hold FF            +2.4 / +7.3 ps          +0.7 / +5.7 ps
column shift setup SS / hold FF           +5,838 / +7.4 ps        +5,747 / +4.6 ps
flat spread SS / FF (limit 100 ps)        52.6 / 39.8 ps          68.7 / 51.0 ps
sign-off clock skew / port register       32.5 / 18.4 ps          47.7 / 33.0 ps
skew, SS
mean clock at port registers, SS, views   481.4 ps: open          478.7 ps: open
(target 450 ps)
column model against flat, optimistic /   3.4 / 8.0 ps            3.6 / 7.4 ps
pessimistic
tile model against flat, worst            2.5 ps                  2.5 ps
hop between columns, setup SS / hold FF   +101.2 / +41.2 ps       +105.3 / +39.9 ps
top hold buffers                          2,992, 251.6 um2,       3,392, 273.9 um2,
                                          0.38 mW                 0.42 mW
top clock buffers                         210, 1.40 mW            120, 1.04 mW
clock power, column / tile (goals 1.48 /  1.4406 / 1.290 mW       1.4286 / 1.290 mW
1.33 mW)
power, column (goal 90.56 mW) / tile      90.03 / 10.161 mW       89.95 / 10.161 mW
routed wire, top / tile                   255.7 / 127.8 mm        245.3 / 127.8 mm
top cell area                             2,302.7 um2             2,311.4 um2
top synthesized cells                     7,948                   7,953
spares, top: pools, cells, area, reach,   21, 399, 45.93 um2,     22, 418, 48.11 um2,
power                                     38.91 um, 0.0179 mW     38.45 um, 0.0187 mW
scan chains, flip-flops                   16, 35,829              16, 35,830
column drop VDD / VSS of 0.63 V (limit    0.54 / 0.96%            0.75 / 1.43%
1.8%)
tile drop VDD / VSS (limit 0.6%)          0.35 / 0.28%            0.35 / 0.28%
mutants, column: all / control            28 of 30 / 19 of 20     28 of 30 / 19 of 20
========================================  ======================  ======================

Every figure of the tile is release 1.2's, since its layout is. The top's placement moved, as
every new run of it has (the open items), and its margins moved with it: setup into tile 0 is
1.6 ps thinner and hold 2.8 ps, the spread grew by 16 ps and the column grid's worst VSS point
(1.43%, at ``clkbuf_1_0__f_clk_branch_1`` in the west strip at y = 129 um) is higher than
release 1.2's corner point (0.96%). Each stays inside its limit. The mean clock arrival at the
port registers stays open (signoff/pending).

Not run
-------

- The trial patches in eco/ and release 1.3's patches in eco/release_1_3/ were made on release
  1.2's databases and were not run on release 1.2.1. They run at commit b122057.
- The case of the fix was run by the bench on the RTL and, in sign-off's ``gatesim``, on the
  synthesized and final netlists. It was not simulated with the layout's delays.
