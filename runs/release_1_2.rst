Release 1.2
===========

Release 1.2 puts spare cells into the base layers of both levels and adds a metal-only ECO stage
for each (doc/plan.rst, Spare cells). The RTL, the testbenches, the outlines and the pin order are
release 1.1's.

Release 1.2 is the third build, run whole-8 (commit 916584c; its flow change is commit
f0ac8f2), which passed sign-off, the own checks, the views and the release bars at both levels.
Two earlier builds of the same RTL are recorded here and were not released: the first (run whole-5,
design commit 04ceec9) passed sign-off at both levels and missed the tile model's 5 ps bar on three
inputs and the top's hold-buffer target; the second (run whole-7, design commit 7564a08) met both
and missed the column's clock power goal by 0.0016 mW. The third build's records come first, then
the second's and the first's.

Third build: run whole-8
------------------------

The second build's column drew 1.4816 mW in its clock group against the goal of 1.48 mW.
runs/column_clock_slew.rst gives the column runs on the second build's tile that found where that
power goes and what cut it: the tree builder's slew aim at the top's registers, 45 ps at SS in
place of the libraries' 40 ps (commit f0ac8f2), cut the clock group to 1.4406 mW on the second
build's placement, the top to 90.03 mW and its hold buffers to 2,992. The top's cell area fell by
5.6% with it (902 fewer load buffers), past the record's 2%, so ``--record --only
placement,size,routing,power,slack`` on that run's build renewed the column's rows of
runs/signoff.csv (commit 916584c). A first start of the whole run from f0ac8f2 was stopped three
minutes in for that reason.

Run whole-8 was ``make signoff NUM_CORES=8 COLUMN_THREADS=8 SIGNOFF_CORES=8`` from a fresh clone of
commit 916584c, build/ linked to an empty folder under /var/cache and the lock folder beside the
clone (23:59 to 01:13 UTC). Its tile is byte for byte the second build's (routed DEF and the three
Liberty views), and its column's routed DEF byte for byte that of run cp4, on which the trials
ran::

    SIGNOFF PASS mac_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mac_column: 31 passed; not applicable: frozen, antenna, rebuilt

The own checks, within ``make signoff``, all passed::

    flat_timing: PASS   (func SS setup +2.4 ps, FF hold +7.3 ps; shift FF hold +7.4 ps)
    clock spread: func SS 52.6 ps (483.1 to 535.7 ps), FF 39.8 ps (305.7 to 345.5 ps)
    scan_shift_sim: PASS, 16 chains, 35829 flops, 74576 bits compared
    xprop_check: PASS; slvt_share: PASS; column floorplan: PASS
    hold_buffers: mac_column 2992 hold buffers, 251.6 um2, 0.38 mW
    hold_buffers: mac_column clock tree 210 buffers, 34.0 um2, 1.40 mW
    spare_cells: mac_tile PASS: 24 pools, 456 cells, 52.49 um2, reach 17.47 um, 0.0204 mW
    spare_cells: mac_column PASS: 21 pools, 399 cells, 45.93 um2, reach 38.91 um, 0.0179 mW

``make views``, ``views-check``, ``views-timing`` and ``views-cases`` followed (01:13 to
01:35 UTC) and passed. The tile's model lay within 2.5 ps of flat timing on every port group
at SS, TT and FF (``casc_out`` FF setup), as in the second build; the column's within 3.4 ps
optimistic (``op_ctrl`` TT hold) and 8.0 ps pessimistic (``ahb_in`` SS setup). The hop between
two columns closes by +101.2 ps setup at SS and +41.2 ps hold at FF. The mean clock arrival at
the port registers is 481.4 ps at SS, 368.4 ps at TT and 304.2 ps at FF, within 3 ps of release
1.1's at each corner.

``signoff run --release``, each level with its own --out, on the same build::

    SIGNOFF PASS mac_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mac_column: 31 passed; not applicable: frozen, antenna, rebuilt

(tile 01:34 to 01:45 UTC, column 01:45 to 02:27 UTC). The column's release run read the renewed
record: power 90.032 mW, cell area 2,302.7 um2, wire 255.7 mm, setup +3.8 ps and hold +7.3 ps.

The four builds side by side (sign-off's slacks, skews, power and wire; spread, drop, buffers and
spares from the own checks; models and hop from the views):

========================================  ==================  ==================  ==================  ==================
item                                      release 1.1         first build         second build        release 1.2
                                          (whole-4)           (whole-5)           (whole-7)           (whole-8)
========================================  ==================  ==================  ==================  ==================
tile setup SS / hold FF                   +22.5 / +5.1 ps     +17.7 / +9.6 ps     +21.8 / +8.2 ps     +21.8 / +8.2 ps
column setup SS / hold FF                 +2.8 / +3.1 ps      +6.6 / +6.7 ps      +2.2 / +6.8 ps      +3.8 / +7.3 ps
flat column setup SS / hold FF            +1.4 / +4.9 ps      +5.9 / +7.6 ps      +0.8 / +6.8 ps      +2.4 / +7.3 ps
shift setup SS / hold FF, column          -                   -                   -                   +5,838 / +7.4 ps
flat spread SS / FF                       39.5 / 23.9 ps      40.8 / 33.7 ps      50.0 / 31.2 ps      52.6 / 39.8 ps
sign-off clock skew / port register       -                   28.9 / 16.5 ps      24.1 / 15.5 ps      32.5 / 18.4 ps
skew, SS
worst register clock slew, TT (limit 60   -                   -                   31.1 ps             30.8 ps
ps)
mean clock at port registers, SS (target  480.4 ps            448.6 ps: met       479.6 ps: open      481.4 ps: open
450 ps)
tile model against flat, worst            4.0 ps (TT not      5.7 ps: FAIL        2.5 ps: PASS        2.5 ps: PASS
                                          compared)
column model against flat, optimistic /   2.4 / 10.8 ps       1.4 / 3.6 ps        2.3 / 4.8 ps        3.4 / 8.0 ps
pessimistic
hop between columns, setup SS / hold FF   +107.1 / +39.6 ps   +108.8 / +41.8 ps   +99.0 / +42.5 ps    +101.2 / +41.2 ps
top hold buffers                          3,209, 259.3 um2,   3,654, 290.5 um2,   3,154, 256.1 um2,   2,992, 251.6 um2,
                                          0.40 mW             0.46 mW             0.40 mW             0.38 mW
top clock buffers                         235, 1.42 mW        168, 1.40 mW        215, 1.44 mW        210, 1.40 mW
clock power, column / tile (goals 1.48 /  1.46 / 1.31 mW      1.46 / 1.32 mW      1.4816 (FAIL) /     1.4406 / 1.290 mW
1.33 mW)                                                                          1.290 mW
power, column (goal 90.56 mW) / tile      90.38 / 10.17 mW    89.33 / 10.14 mW    90.20 / 10.161 mW   90.03 / 10.161 mW
routed wire, top / tile                   247.7 / 126.0 mm    165.3 / 128.5 mm    255.4 / 127.8 mm    255.7 / 127.8 mm
top cell area                             2,276.8 um2         2,272.0 um2         2,440.4 um2         2,302.7 um2
spares, top: pools, cells, area, reach,   none                20, 380, 43.74      21, 399, 45.93      as the second
power                                                         um2, 38.26 um,      um2, 38.91 um,      build
                                                              0.0171 mW           0.0179 mW
spares, tile                              none                24, 456, 52.49      as the first build  as the first build
                                                              um2, 17.47 um,
                                                              0.0204 mW
column drop VDD / VSS (limit 1.8%)        0.696 / 1.052%      0.62 / 1.14%        0.62 / 1.08%        0.54 / 0.96%
tile drop VDD / VSS (limit 0.6%)          0.319 / 0.286%      0.30 / 0.33%        0.35 / 0.28%        0.35 / 0.28%
die area, tile / column                   7,114.6 / 67,230    7,114.6 / 67,230    7,114.6 / 67,230    7,114.6 / 67,230
                                          um2                 um2                 um2                 um2
========================================  ==================  ==================  ==================  ==================

Trials on the third build
~~~~~~~~~~~~~~~~~~~~~~~~~

The trials ran on run cp4's build (t8), whose routed DEFs of both levels are byte for byte
whole-8's, from a clone of commit 916584c at 4 threads (23:59 to 00:34 UTC). ``make eco-cone``
wrote the two cone patches again from that netlist with the settings in their files: the drain
counter cone of bit [0][1] at depth 3 came out as committed, and the configuration cone of
``u_config.coef_we[6]`` at depth 4 came out as four gates (an LVT INVx2 and NOR2, an RVT NAND2
and NOR2) where the second build's netlist gave two; eco/column_config_cone.eco holds the new
patch. The column trials were judged first by ``signoff run --only frozen,slack`` (4 threads
each), and (b) and (c2) then by their whole sign-off variants at 8 threads, one at a time, after
whole-8's release runs (02:27 to 03:52 UTC); the
tile trial's variant ran whole (its tile is the second build's, and its result equals run
trial2-a's), and its column variant ran ``--only frozen,slack,levels``. Flat slack through the
patched nets (``make eco-trial-slack``) was not measured on this build.

===============================  ====================================================  ========================================
trial                            result on release 1.2's databases                     changed wire and slack
===============================  ====================================================  ========================================
(a) tile, accumulator enable     ECO compare PASS, 5 nets (the patch's 5); SIGNOFF     tile setup +21.9 ps, hold +8.1 ps
                                 PASS mac_tile, 29 passed, frozen among them           (release +21.8 and +8.2); column variant
                                 (cells_added 0, nets_rerouted 5); column variant      setup +3.8 ps, hold +7.3 ps
                                 ``--only frozen,slack,levels``: slack and levels
                                 PASS, frozen refused by sign-off (pending)
(b) top, AHB-Lite decode         ECO compare PASS, 5 nets; frozen PASS (cells_added    setup +3.8 ps, hold +7.3 ps (release
                                 0, nets_rerouted 5), slack PASS; whole variant:       +3.8 and +7.3)
                                 SIGNOFF PASS mac_column, 32 passed
(c1) top, coef_we[6] cone        ECO compare PASS, 12 nets; frozen PASS (cells_added   a listed miss: four gates, the LVT NOR2
                                 0, nets_rerouted 12); slack FAIL: setup -198.7 ps at  in spare_01 and the rest in spare_00
                                 SS from ahb_hwdata[2] to u_config.coef_we[6]
(c2) top, drain bit [0][1] cone  ECO compare PASS, 13 nets; frozen PASS (cells_added   five gates in spare_00; setup +3.8 ps,
                                 0, nets_rerouted 13), slack PASS; whole variant:      hold +7.3 ps
                                 SIGNOFF PASS mac_column, 32 passed
===============================  ====================================================  ========================================

The worst setup path of (a), (b) and (c2) is ``casc_in[10]`` into tile 0, as in the release, not
a patched path. (c1)'s NOR2 of LVT went to spare_01, the free one nearest the cells on its nets,
so the path runs from spare_00 to spare_01 and back; the ECO stage maps one gate at a time and
does not time the result. It stays in as a listed miss, as the first build's (c1) does.

Trials on the third build, after the release records
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four changes followed release 1.2's records (commit 0cc193b). None touches the release's RTL,
layouts or sign-off configuration, and the runs below used release 1.2's databases: t8, whose
routed DEFs are byte for byte whole-8's, with whole-8's column sign-off run linked in as
build/signoff/mac_column, and t9, a clone of commit 6e8c569 on the same build.

**Column variant of the tile trial, with frozen (run trial4-a).** Sign-off refused this
variant's ``frozen`` because its start, the release column's DEF, was byte for byte the
variant's final layout. signoff/mac_column_tile_eco.toml now starts ``frozen`` from the
database that the release column's sign-off run read from that DEF
(build/signoff/mac_column/layout/final.odb; commit 7b79be4). The whole variant, at 8 threads
(04:45 to 05:29 UTC): SIGNOFF PASS mac_column, 32 passed, ``frozen`` 4 of 4 (0 changes in
base_layers, pins, pin_order and outline; cells_added 0, nets_rerouted 0), ``levels`` PASS on
the tile variant's run, setup +3.8 ps, hold +7.3 ps, 90.033 mW. The check sees the tile as one
cell: the inside of the tile is the tile variant's own ``frozen`` (trial3-a), and
scripts/gds_top_compare.py still compares the column's GDS outside the tile. The 'tool:' row
left signoff/pending.

**The ECO stage's reference for a replaced cone, and trial (c1) again (runs trial4-c1q,
trial4-c1).** The stage took each gate by the existing cells on its nets. For a resynthesized
cone those are the far drivers of its inputs: ``u_config.coef_we[6]`` sits at x = 4.6 um, its
inputs come from buffers at x = 51 to 107 um, and the four gates went to spare_00 (x = 84 um)
and spare_01 (x = 12 um), so the path crossed between them three times. The old cone's last gate
(``_12871_``, the one the patch opens) sat beside the register, where the placer put it and
where the cone's input nets already reach, driven by buffers sized for that wire. Since commit
6e8c569 a patch with ``open`` lines counts nearest from the cells that it opens. All four gates
then take spare_02, 6.1 to 6.8 um from the register (11 nets rerouted, exactly the list; their
wire 106.6 to 417.5 um, since the cone's four input nets now run on to spare_02).
``--only frozen,slack`` at 4 threads: frozen PASS, slack PASS, setup +2.3 ps and hold +5.0 ps,
on the release's worst paths (``casc_in[10]`` into tile 0 at SS, ``op_data[91]`` at FF; release
+3.8 and +7.3 ps). The patch's new wires pass the clock trunk's root buffer in the south-west
corner and add 0.98 fF to its output net (18.68 to 19.66 fF at SS), which makes the clock there
1.4 ps later; the port budgets count from the clock at the registers and move with it. The whole variant at 8 threads, after trial4-a (05:29 to 06:07
UTC): SIGNOFF PASS mac_column, 32 passed, ``frozen`` among them (cells_added 0, nets_rerouted
11), 90.039 mW.
The decode and tile trials (no ``open`` lines) and the drain counter cone (its opened gate lies
by the same pool) gave byte-identical final DEFs under the new rule, so their runs stand.

**Flat slack through the patched nets (runs trial4-fs, trial4-fs1).**
``make eco-trial-slack`` on t9 times every path through each trial's changed nets in flat timing
of the column (the trial's sign-off netlists and parasitics; a tile trial's with the release
column's), and through the nets that the release holds in the release's:

==================================  =====================  =====================
trial                               setup at SS, trial     hold at FF, trial
                                    (release)              (release)
==================================  =====================  =====================
(a) tile, accumulator enable        +399.0 ps (+460.5)     +21.3 ps (+14.9)
(b) top, AHB-Lite decode            +47.5 ps (+192.5)      +34.7 ps (+18.0)
(c1) top, coef_we[6] cone           +52.8 ps (+104.9)      +72.9 ps (+57.7)
(c2) top, drain bit [0][1] cone     +191.8 ps (+227.0)     +45.1 ps (+23.4)
==================================  =====================  =====================

(c1)'s worst patched path runs from ``ahb_hwdata[2]`` through its input buffer's net, which now
reaches spare_02 as well, to ``u_config.coef_we[2]``; the cone's own paths into
``u_config.coef_we[6]`` have +145.9 ps of setup and +103.4 ps of hold. (b)'s worst patched path
runs from ``u_config.data_block`` through the spare NAND2 and inverter in spare_00, 31 to 33 um
from the nets' cells, to ``ahb_hrdata[6]`` and its 500 ps output budget.

**The views' corner order (run views-c8).** A block view written with several corners loaded
takes the slow clock-to-output into the fast view. The views are written one session a corner;
scripts/view_corners.py, now in ``make views-check``, compares every clock-to-output arc at SS,
TT and FF. ``make views-check`` from a clone of commit e4e70a7 on whole-8's hand-off: PASS, the
column's 2,554 arcs at FF/SS 0.525 to 0.610 and the tile's 428 at 0.520 to 0.585; the tile
trial's changed views gave the tile's figures too.

**The router's own options moved to tools/ (run v9).** The column's tree builder options and the
ECO stage's repair option are the router's own; they moved from flow/mac_column/config.mk and
flow/scripts/column_eco.tcl into tools/column.mk (commit 41d1afc). Run v9 rebuilt the column from
synthesis at 8 threads on the release tile: 4_cts.odb, the base and ECO 6_final.def and the ECO
netlist came out byte for byte whole-8's.

Second build: run whole-7
-------------------------

Release 1.2's first build missed the tile model's bar on three operand inputs whose port buffers
stood 75 to 78 um inside the tile's west edge. Commit 7564a08 moves every west input's port
buffer that global placement leaves more than 30 um from its pin to the core's edge beside it,
and leaves BUFx24 out of the tile's clock tree; runs/tile_port_buffers.rst gives the eight tile
runs that led there and why the tile's power allowed only the far buffers to move. Its column,
rebuilt at 6 threads on that tile in the working checkout (run dev-1.2b), placed the top as
release 1.1 had (operand staging registers a mean 28.1 um from their pins, against 7.9 um in the
first build and 27.6 um in release 1.1): the top's routed wire went from 165.3 to 255.1 mm,
past the record's 2%. Run whole-6 was stopped in the tile's drc for that reason, and
``--record --only placement,size,routing,power,slack`` on dev-1.2b's build renewed the column's
rows of runs/signoff.csv (commit 318fcbb; the tile's stayed within 2%).

Run whole-7 was ``make signoff NUM_CORES=8 COLUMN_THREADS=8 SIGNOFF_CORES=8`` from a fresh clone
of commit 318fcbb, build/ linked to an empty folder under /var/cache and the lock folder beside
the clone (20:14 to 21:34 UTC). Its tile is byte for byte pb-far-cts's, its column's routed DEF
byte for byte dev-1.2b's::

    SIGNOFF PASS mac_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    fail clock_power_mw: 1.4816 (at most 1.48)
    SIGNOFF FAIL mac_column (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, rebuilt

The column's clock group drew 1.4816 mW against its goal of 1.48 mW (release 1.1's 1.46 mW plus
the top's spares). ``signoff run --only power`` on run r11's build (release 1.1's layouts rebuilt
here) read release 1.1's clock group at 1.4632 mW, and this build's top spares draw 0.0179 mW
(own checks below), so the build lies 0.0005 mW above release 1.1 plus its spares as well, not
only above the rounded goal. The top placed as release 1.1 had, with a tree to match: 215 clock
buffers against the first build's 168, and the mean clock arrival at its port registers 479.6 ps
at SS in the views, against 448.6 ps in the first build and the 450 ps target. ``make signoff`` stops at the column's failure, so the own checks were run after it
with ``make own-checks`` on the same build; ``make views``, ``views-check``, ``views-timing``
and ``views-cases`` followed as in a whole run. ``signoff run --release`` ran for the tile only
(SIGNOFF PASS mac_tile, 28 passed, 22:00 to 22:13 UTC); the column's was not run, since its sign-off had already failed.

The own checks on whole-7's build (``make own-checks``, 21:40 to 21:58 UTC) all passed::

    flat_timing: PASS   (func SS setup +0.8 ps, FF hold +6.8 ps; shift FF hold +6.9 ps)
    clock spread: func SS 50.0 ps (482.8 to 532.8 ps), FF 31.2 ps (305.0 to 336.1 ps)
    scan_shift_sim: PASS, 16 chains, 35829 flops, 74576 bits compared
    xprop_check: PASS; slvt_share: PASS; column floorplan: PASS
    hold_buffers: mac_column 3154 hold buffers, 256.1 um2, 0.40 mW
    hold_buffers: mac_column clock tree 215 buffers, 35.9 um2, 1.44 mW
    spare_cells: mac_tile PASS: 24 pools, 456 cells, 52.49 um2, reach 17.47 um, 0.0204 mW
    spare_cells: mac_column PASS: 21 pools, 399 cells, 45.93 um2, reach 38.91 um, 0.0179 mW

With the top's spares at 0.0179 mW, release 1.1's clock group plus the spares comes to 1.4811 mW,
0.0005 mW under this build's 1.4816 mW. The tile's figures are those of run pb-far-cts.

``make views-timing`` passed at both levels: the tile's model lay within 2.5 ps of flat timing on
every port group at SS, TT and FF (``casc_out`` FF setup; ``op_data`` within 2.1 ps, where the
first build read 5.7 ps), and the column's within 2.3 ps optimistic (``op_data`` TT hold) and
4.8 ps pessimistic (``ahb_in`` TT setup). The hop between two columns closes by +99.0 ps setup at
SS and +42.5 ps hold at FF. ``casc_in`` into tile 0 is the column's tightest path: +2.2 ps at SS
in sign-off and +0.8 ps in flat timing (first build +6.6 and +5.9 ps).

The three builds side by side (sign-off's slacks; spread, drop, buffers and spares from the own
checks):

====================================================  ====================  ====================  ======================
item                                                  release 1.1           first build           second build (whole-7)
                                                      (whole-4)             (whole-5)
====================================================  ====================  ====================  ======================
tile setup SS / hold FF                               +22.5 / +5.1 ps       +17.7 / +9.6 ps       +21.8 / +8.2 ps
column setup SS / hold FF                             +2.8 / +3.1 ps        +6.6 / +6.7 ps        +2.2 / +6.8 ps
flat column setup SS / hold FF                        +1.4 / +4.9 ps        +5.9 / +7.6 ps        +0.8 / +6.8 ps
flat spread SS / FF                                   39.5 / 23.9 ps        40.8 / 33.7 ps        50.0 / 31.2 ps
mean clock at port registers, SS (target 450 ps)      480.4 ps              448.6 ps: met         479.6 ps: open
tile model against flat, worst                        4.0 ps (TT not        5.7 ps: FAIL          2.5 ps: PASS
                                                      compared)
column model against flat, optimistic / pessimistic   2.4 / 10.8 ps         1.4 / 3.6 ps          2.3 / 4.8 ps
hop between columns, setup SS / hold FF               +107.1 / +39.6 ps     +108.8 / +41.8 ps     +99.0 / +42.5 ps
top hold buffers                                      3,209, 259.3 um2,     3,654, 290.5 um2,     3,154, 256.1 um2, 0.40
                                                      0.40 mW               0.46 mW               mW
top clock buffers                                     235, 1.42 mW          168, 1.40 mW          215, 1.44 mW
clock power, column / tile (goals 1.48 / 1.33 mW)     1.46 / 1.31 mW        1.46 / 1.32 mW        1.4816 (FAIL) / 1.290
                                                                                                  mW
power, column (goal 90.56 mW) / tile                  90.38 / 10.17 mW      89.33 / 10.14 mW      90.20 / 10.161 mW
routed wire, top / tile                               247.7 / 126.0 mm      165.3 / 128.5 mm      255.4 / 127.8 mm
top cell area                                         2,276.8 um2           2,272.0 um2           2,440.4 um2
spares, top: pools, cells, area, reach, power         none                  20, 380, 43.74 um2,   21, 399, 45.93 um2,
                                                                            38.26 um, 0.0171 mW   38.91 um, 0.0179 mW
spares, tile                                          none                  24, 456, 52.49 um2,   as the first build
                                                                            17.47 um, 0.0204 mW
column drop VDD / VSS (limit 1.8%)                    0.696 / 1.052%        0.62 / 1.14%          0.62 / 1.08%
tile drop VDD / VSS (limit 0.6%)                      0.319 / 0.286%        0.30 / 0.33%          0.35 / 0.28%
====================================================  ====================  ====================  ======================

Trials on the second build
~~~~~~~~~~~~~~~~~~~~~~~~~~

The trials ran again on the second build's databases, in the working checkout on dev-1.2b's
build, whose routed DEFs of both levels are byte for byte whole-7's. The cone patches were
written again by ``make eco-cone`` from that build's netlist (commit aaf917c): the configuration
cone of ``u_config.coef_we[6]`` at depth 4 now resynthesizes into an LVT INVx2 and an LVT NOR2;
the drain counter cone of bit [0][0], the first build's (c2), resynthesizes into two NAND2 at
depths 2, 3 and 4 on this netlist, more than one pool holds, so the cone trial took bit [0][1] at
depth 3 (five gates, one of them on new nets only, which the ECO stage could not place until it
learned to place such a gate by the spares of its placed neighbours, commit aaf917c). Since the
column's top of this build misses its clock power goal, every column variant fails sign-off's
``goals`` whatever the patch; the column trials were therefore judged by ``signoff run --only
frozen,slack`` (4 threads each), and only the tile trial and its column variant ran whole. Flat
slack through the patched nets (``make eco-trial-slack``) was not measured on this build.

===============================  ========================================  ========================================
trial                            result                                    wire and worst slack
===============================  ========================================  ========================================
(a) tile, accumulator enable     ECO compare PASS, 5 nets (the patch's     those nets 13.32 to 27.73 um (+14.40);
                                 5); SIGNOFF PASS mac_tile, 29 passed,     tile setup +21.9 ps, hold +8.1 ps
                                 frozen among them (cells_added 0,         (release +21.8 and +8.2)
                                 nets_rerouted 5); column variant: 30
                                 passed, failed goals (clock power 1.4816
                                 mW, the top as built), frozen refused as
                                 before (pending)
(b) top, AHB-Lite decode         ECO compare PASS, 5 nets; frozen PASS     those nets 12.21 to 79.77 um (+67.55);
                                 (cells_added 0, nets_rerouted 5), slack   setup +2.2 ps, hold +6.8 ps (release
                                 PASS                                      +2.2 and +6.8)
(c1) top, coef_we[6] cone        ECO compare PASS, 7 nets; frozen PASS     those nets 61.01 to 189.41 um (+128.40);
                                 (cells_added 0, nets_rerouted 7), slack   setup +2.1 ps, hold +7.0 ps
                                 PASS
(c2) top, drain bit [0][1] cone  ECO compare PASS, 13 nets; frozen PASS    those nets 43.66 to 169.19 um (+125.53);
                                 (cells_added 0, nets_rerouted 13), slack  setup +2.2 ps, hold +6.8 ps
                                 PASS
===============================  ========================================  ========================================

The worst setup path of every column trial is ``casc_in[10]`` into tile 0, as in the release,
not a patched path; the patched paths' own slack lies above it and was not read out.

The first build's trials, (c1)'s miss among them, stand as recorded below; the second build's
(c1) is a new patch from a new netlist, run beside that record, not in its place.

First build: the runs
---------------------

Run dev-1.2 was ``make signoff NUM_CORES=8 COLUMN_THREADS=8 SIGNOFF_CORES=8`` in the working
checkout at commit 6e6b04c (11:41 to 12:45 UTC). It passed every check of both levels but the
column's ``record``, whose wire length had moved from 247,694 to 165,290 um (below)::

    SIGNOFF PASS mac_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    fail wire_length_um: 1.6529e+05, recorded as 2.4769e+05 (within 4.95e+03)
    SIGNOFF FAIL mac_column (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, rebuilt

``signoff run --record --only placement,size,routing,power,slack`` on that build renewed
runs/signoff.csv for both levels (commit 5256f4a; the tile's figures had stayed within 2%, its
wire length 51 um inside the bound), and the own checks passed on it.

Run whole-5 is the run of record: the same command from a fresh clone of commit 04ceec9, with
build/ linked to an empty folder under /var/cache and the lock folder beside the clone
(13:06 to 14:33 UTC)::

    SIGNOFF PASS mac_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mac_column: 31 passed; not applicable: frozen, antenna, rebuilt
    flat_timing: PASS   (func SS setup +5.9 ps, FF hold +7.6 ps; shift FF hold +8.7 ps)
    clock spread: func SS 40.8 ps (454.6 to 495.4 ps), FF 33.7 ps (286.4 to 320.1 ps)
    scan_shift_sim: PASS, 16 chains, 35828 flops, 76080 bits compared
    xprop_check: PASS; slvt_share: PASS (0.0% at both levels); column floorplan: PASS
    hold_buffers: mac_column 3654 hold buffers, 290.5 um2, 0.46 mW
    hold_buffers: mac_column clock tree 168 buffers, 35.4 um2, 1.40 mW
    spare_cells: mac_tile PASS: 24 pools, 456 cells, 52.49 um2, reach 17.47 um, 0.0204 mW
    spare_cells: mac_column PASS: 20 pools, 380 cells, 43.74 um2, reach 38.26 um, 0.0171 mW

Both levels' goals ran among the 28 and 31 checks: die area, throughput and the release's power
goals (tile at most 10.19 mW and 1.33 mW of clock, column at most 90.56 mW and 1.48 mW of clock).
Every figure of both sign-off reports equals dev-1.2's, and the routed DEFs of both levels are
byte for byte dev-1.2's, so the trials below, made on dev-1.2's build, start from the databases of
the release.

On whole-5's build, ``make views`` wrote the hand-off and ``make views-check`` read every view back
(PASS at both levels). ``make views-timing`` failed: the column's model lay within 1.4 ps
optimistic and 3.6 ps pessimistic of flat timing at SS, TT and FF, and the hop between columns
closes by +108.8 ps setup and +41.8 ps hold, but the tile's model missed the 5 ps bar on three
inputs of one group::

    op_data   func  SS     setup   192    564.7    560.3     -5.2 op_data[183]  FAIL
    op_data   func  TT     setup   192    622.8    617.5     -5.7 op_data[183]  FAIL
    op_data   func  TT     hold    192     20.4     23.0     +5.0 op_data[183]  FAIL
    op_data TT setup: op_data[178]: the model reads 5.3 ps worse than flat timing
    op_data TT setup: op_data[184]: the model reads 5.0 ps worse than flat timing
    tile_model_timing: FAIL: 3 of 60 comparisons; reports in build/views/tile_model_timing

Every other group of the tile lay within 2.6 ps. The three inputs' port buffers (input219, input225
and input226) were placed 75 to 78 um inside the tile's west edge, against 2 to 9 um for the
others looked at (op_data[20] and [100]), so 75 um of M5 and M6 lie between each pin and its
buffer. The likely cause, not proven: the model can give that wire only as a lumped load on the
pin, which the driver sees whole, where flat timing sees it distributed behind the pin. The pins
enter at 51.3 to 52.7 um, in the rows of spare pool 18 (9.8 to 11.8 um from the edge, 51.0 to
52.1 um up), which may have pushed the buffers inward; that was not shown. ``make views-cases`` passed: both model checks failed on their bad models for
the stated reason. ``signoff run -j 8 --release`` with its own --out gave SIGNOFF PASS
mac_tile, 28 passed (14:55 to 15:07 UTC), and SIGNOFF PASS mac_column, 31 passed (15:07 to 15:50
UTC), the record compared at both levels against commit 5256f4a's runs/signoff.csv.


First build: before and after
-----------------------------

Release 1.1 is run whole-4 (commit 5ee683b); release 1.2 is run whole-5. Slacks are sign-off's;
the spread is the own flat check's over all registers.

===================================================  ====================  ====================
item                                                 release 1.1           release 1.2
===================================================  ====================  ====================
tile, func setup SS / TT / FF                        +22.5 / +119.2 /      +17.7 / +115.7 /
                                                     +152.1 ps             +151.4 ps
tile, func hold SS / TT / FF                         +27.0 / +14.0 / +5.1  +34.3 / +20.4 / +9.6
tile, shift hold FF                                  +5.1 ps               +9.6 ps
column, func setup SS / TT / FF                      +2.8 / +118.5 /       +6.6 / +114.2 /
                                                     +148.9 ps             +149.0 ps
column, func hold SS / TT / FF                       +35.0 / +13.4 / +3.1  +39.2 / +20.9 / +6.7
column, shift hold SS / FF                           +35.1 / +3.2 ps       +39.3 / +6.8 ps
flat column, func setup SS / hold FF                 +1.4 / +4.9 ps        +5.9 / +7.6 ps
flat column, shift hold FF                           +9.1 ps               +8.7 ps
tile insertion at its registers, SS / TT / FF        122.4 / 94.3 /        120.0 / 92.0 /
                                                     78.7 ps               76.8 ps
column port registers, SS / TT / FF                  480.4 / 366.4 /       448.6 / 342.3 /
                                                     301.6 ps              281.9 ps
flat spread over all registers, SS / FF              39.5 / 23.9 ps        40.8 / 33.7 ps
sign-off clock skew / port register skew, SS         19.9 / 10.9 ps        28.9 / 16.5 ps
tile model against flat, worst of all groups         within 4.0 ps (SS,    5.7 ps on op_data[183]
                                                     FF)                   (TT setup), 3 inputs
                                                                           above 5 ps: FAIL; other
                                                                           groups within 2.6 ps
column model against flat, optimistic / pessimistic  2.4 / 10.8 ps         1.4 / 3.6 ps (SS, TT
                                                                           and FF)
cascade hop between columns, setup SS / hold FF      +107.1 / +39.6 ps     +108.8 / +41.8 ps
spares, tile                                         none                  24 pools, 456 cells,
                                                                           52.49 um2, reach
                                                                           17.47 um, 0.020 mW
spares, top                                          none                  20 pools, 380 cells,
                                                                           43.74 um2, reach
                                                                           38.26 um, 0.017 mW
top clock buffers                                    235, 35.6 um2,        168, 35.4 um2,
                                                     1.42 mW               1.40 mW
sign-off clock power, column / tile                  1.46 / 1.31 mW        1.46 / 1.32 mW
top hold buffers                                     3,209, 259.3 um2,     3,654, 290.5 um2,
                                                     0.40 mW               0.46 mW
top cells after layout                               18,026                18,004
  of them port buffers                               3,070                 3,070
  slew and load repair buffers and delay cells       3,560                 2,762
  clock buffers (trunk, branches, delays, tree)      235                   168
  hold buffers                                       3,209                 3,654
  spares                                             0                     380
  other (registers, logic, gates, mux)               7,952                 7,970
tile cells after layout                              not recorded          26,354 (456 spares)
top cell area / tile cell area                       2,276.8 / 3,797.1     2,272.0 / 3,839.5
                                                     um2                   um2
top / tile routed wire                               247.7 / 126.0 mm      165.3 / 128.5 mm
column power (tiles / top)                           90.38 mW (81.36 /     89.33 mW (81.09 /
                                                     9.02)                 8.24)
top power: clock, sequential, combinational          1.46, 3.94, 3.62 mW   1.46, 3.91, 2.86 mW
tile power                                           10.17 mW              10.14 mW
column drop VDD / VSS (limit 1.8%)                   0.696 / 1.052%        0.62 / 1.14%
tile drop VDD / VSS (limit 0.6%)                     0.319 / 0.286%        0.30 / 0.33%
die area, tile / column                              7,114.6 / 67,230 um2  7,114.6 / 67,230 um2
===================================================  ====================  ====================

The top's "other" cells are the placed cells less the port, repair, clock and hold buffers and,
in release 1.2, the spares, as counted by scripts/hold_buffers.py. Drops are in % of 0.63 V from
the own drop maps.

First build: what moved, and why
--------------------------------

The spares cost the tile 42.4 um2 of cell area (52.5 um2 of spares, less repair that moved) and
2,470 um of wire, and their own power is 0.18 mW over the column (0.020 mW in each tile, 0.017 mW
in the top, nearly all of it the spare flops' clock pins); the column's power fell by 1.05 mW all
the same, because the top changed.

The top's routed wire fell from 247.7 to 165.3 mm, its slew and load repair buffers from 3,560 to
2,762 and its clock buffers from 235 to 168, while its hold buffers rose from 3,209 to 3,654. The
machine is not the cause: release 1.1's design, rebuilt here from commit 5ee683b through both
layouts (run r11, 4 threads), routed the top with 247,689 um of wire and 3,209 hold buffers, as
whole-4 did. The change therefore comes with release 1.2's layout, whose only changes to the top's
flow are the pools made after global placement and the spare flops stitched into the chains. By
net name the wire fell most on the operand input nets (``op_data``, ``op_ctrl``), on the
repair buffers' nets and on the logic's nets; the shorter input nets carry less delay to the
staging registers, which the hold repair then pads (the operand inputs now carry 2.11 hold
buffers on average, against 1.83). Which placement decision moved the operand path was not
traced. The top's clock arrives about 33 ps earlier at SS (flat registers 454.6 to 495.4 ps,
against 487.7 to 527.2) with the smaller tree, and its spread at FF grew from 23.9 to 33.7 ps.

First build: spare cells
------------------------

From the own spare count on whole-5's sign-off DEFs (scripts/spare_cells.py). Each pool holds one
cell of each type: NAND2, NOR2, AOI21, OAI21, AOI22, OAI22, AO22, XOR2, XNOR2, INVx2, INVx4,
BUFx2, BUFx4 and SDFH in RVT, NAND2, NOR2 and INVx2 in LVT, and a TIEHI and a TIELO.

=====  =====  =====  ========  ==========  ==========================  ==========================
level  pools  cells  area um2  power mW    reach (every type)          spare flops on a chain
=====  =====  =====  ========  ==========  ==========================  ==========================
tile   24     456    52.49     0.0204      17.47 um (limit 20 um)      24 of 24
top    20     380    43.74     0.0171      38.26 um (limit 40 um)      20 of 20
=====  =====  =====  ========  ==========  ==========================  ==========================

The plan's first estimate was about 20 pools in the tile and 18 in the top; reach set 24 and 20
(doc/plan.rst gives the derivation). The scan shift simulation counts 35,828 flops on the 16
chains, release 1.1's 35,616 plus the 8 x 24 + 20 spare flops.

First build: the trials
-----------------------

Four function-preserving patches went through the ECO stage on the release databases (byte for
byte whole-5's), and through sign-off variants with ``frozen`` against the release. They are
records, not releases. Flat slack is the own flat timing through each changed net that a path can
run through (``make eco-trial-slack``), against the same net in the release where it exists.

================  ==========================================  ==========================================
item              (a) tile, accumulator enable                (b) top, AHB-Lite decode
================  ==========================================  ==========================================
patch             eco/tile_accumulator_enable.eco, by hand    eco/column_ahb_decode.eco, by hand
change            ``s5_int_write`` of the low block's         the slave's ``data_block`` re-driven to
                  accumulator re-driven through a NAND2       its decode gates the same way
                  (other input tied high) and an INVx2
spares used       spare_07 NAND2x1_R and INVx2_R, 8.95 and    spare_00 NAND2x1_R and INVx2_R, 19.02 and
                  6.26 um from their nets' cells              20.90 um
cells added       0                                           0
nets rerouted     5, the patch's 5                            5, the patch's 5
wire changed      those nets 12.50 to 27.27 um (+14.78); the  those nets 12.92 to 58.50 um (+45.57); the
                  tile +14.8 um, +27 vias                     top +45.6 um, +39 vias
sign-off          SIGNOFF PASS mac_tile, 29 passed, frozen    SIGNOFF PASS mac_column, 32 passed, frozen
                  among them; column variant: 31 passed,      among them
                  frozen refused by sign-off (below), levels
                  PASS
worst slack       setup +17.7 ps, hold +9.6 ps, as released   setup +6.5 ps, hold +6.2 ps (release +6.6
                                                              and +6.7)
flat slack        through the re-driven net, setup at SS      through the re-driven net, setup at SS
                  +382.6 ps (release +450.6), hold at FF      +61.1 ps (release +157.5), hold at FF
                  +26.2 ps (release +17.9); through the new   +29.4 ps (release +22.9); through the new
                  nets +112.2 ps hold; in every tile          nets +108.9 ps hold
================  ==========================================  ==========================================

================  ==========================================  ==========================================
item              (c1) top, configuration cone                (c2) top, clock gate drain counter
================  ==========================================  ==========================================
patch             eco/column_config_cone.eco, by ``make eco-  eco/column_drain_cone.eco, by ``make eco-
                  cone``                                      cone``
change            the D cone of ``u_config.coef_we[6]`` at    the D cone of
                  depth 4 (9 cells) resynthesized on the      ``u_clock_control.drain_count[0][0]`` at
                  spare types: INVx2 L, NOR2 L, NAND2 R,      depth 3 (5 cells) resynthesized as INVx2 L
                  NOR2 R; old last gate opened                and OAI21 R; old last gate opened
spares used       spare_00 INVx2_L, NAND2x1_R, NOR2x1_R;      spare_00 INVx2_L and OAI21x1_R (3.75 and
                  spare_01 NOR2x1_L, 72 um west (0.60 to      30.69 um)
                  32.59 um from their nets' cells)
cells added       0                                           0
nets rerouted     12, the patch's 12                          8, the patch's 8
wire changed      those nets 122.75 to 391.07 um (+268.32);   those nets 75.65 to 134.03 um (+58.38);
                  the top +268.3 um, +168 vias                the top +58.4 um, +75 vias
sign-off          SIGNOFF FAIL mac_column: 30 passed, frozen  SIGNOFF PASS mac_column, 32 passed, frozen
                  among them; failed slack (setup -136.9 ps   among them
                  at SS) and record
worst slack       setup -136.9 ps at SS, ``ahb_hwdata[2]``    setup +8.5 ps, hold +6.8 ps (release +6.6
                  to ``u_config.coef_we[6]``; hold +6.5 ps    and +6.7)
flat slack        into the register at SS +110.8 ps through   into the register at SS +364.4 ps in the
                  the old D net in the release, -136.9 ps     release, +397.3 ps through the new D net;
                  through the new nets; hold at FF +136.6 ps  hold at FF +52.6 ps before and after; the
                  or more                                     cone's inputs also enable tile 0's clock
                                                              gate, at SS +239.9 ps before and +125.1 ps
                                                              after
================  ==========================================  ==========================================

In each trial the ECO stage's comparison with the release DEF found the rerouted nets to be
exactly the patch's changed nets, with cells, pins, special nets and the outline unchanged, and
sign-off's ``frozen`` (base_layers, pins, pin_order, outline) passed with cells_added 0 and
nets_rerouted equal to that list. A pool's tie nets count among the changed nets, since the
spare's inputs leave them. In (c1) and (c2) the old cone's last gate is left in place with its output
open and its D net (``_08074_``, ``_08332_``) keeps no wire; the other old gates of the cone stay
connected among themselves, driving nothing but that open gate.

Trial (c1) is a miss and stays in (``make eco-trials`` runs it). The cone needs two NOR2 gates,
and the one pool within reach of the configuration registers holds one NOR2 of each threshold, so
the stage put the LVT NOR2 into the next pool, spare_01, 72 um west of spare_00, where the other
three gates went. The new path from ``ahb_hwdata[2]`` (a 500 ps input budget) runs from
spare_00 to spare_01 and back (82 and 84 um of wire) and then 84 um to the register: spare_01's NOR2x1 drives 19 fF in 137 ps and spare_00's NOR2x1 drives the 80 um
back to the register in 144 ps with a 313 ps slew, against +110.8 ps of slack through the old
gates. The stage maps each gate to the nearest free spare of its type, one gate at a time, and
does not time the result; only the sign-off variant does. Trial (c2), a cone whose resynthesis
fits one pool, was run as a second attempt at the item, not in place of (c1).

The column variant of the tile trial reads the changed tile's GDS and views and the tile's
variant run (``levels`` PASS). Its 31 other checks passed; ``frozen`` stopped with "frozen.start
is the final layout itself": a change inside the tile leaves the column's top DEF byte for byte
the release's, and the check refuses to compare a layout with itself. That item stays in
signoff/pending as a limit of sign-off (``mac_column_tile_eco:frozen``); its configuration is
signoff/mac_column_tile_eco.toml, under which ``--only frozen`` reads OPEN. Standing in:
``cmp`` of the two top DEFs and scripts/gds_top_compare.py, which found every one of the 207
other cells of the column's GDS, the top with its 220,671 instances among them, equal to the
release's, and only mac_tile changed (its wires on M2 to M5 and 27 vias).

First build: excerpts
---------------------

Tile trial, ECO stage (tools/eco.mk, tile-metal-eco)::

    eco_patch: nand (NAND2x1_ASAP7_75t_R) on spare_07_NAND2x1_R, 8.95 um from (21.89, 22.82) um
    eco_patch: inverter (INVx2_ASAP7_75t_R) on spare_07_INVx2_R, 6.26 um from (23.44, 22.82) um
    eco_route: 27578 nets held as special wires (470781 shapes)
    eco_route: 5 nets routed with no violation in 3 s
    compare: PASS, 5 nets rerouted, exactly the list; cells, pins, special nets and outline unchanged

Tile trial, sign-off variant::

    PASS  frozen       4 of 4 items passed, 138 s
    SIGNOFF PASS mac_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

Not run or not met
------------------

- Release 1.2 (the third build): the mean clock at the port registers, 481.4 ps at SS, stays above
  the 450 ps target, open since release 1.1 (480.4 ps); the first build, not released, met it at
  448.6 ps. It stands in signoff/pending.
- Trial (c1), the configuration cone, missed setup by 136.9 ps on the first build's databases
  and by 198.7 ps on release 1.2's, each time resynthesized from that build's netlist and mapped
  by the ECO stage's first rule; on the second build's, where the cone came out as two gates, it
  passed ``frozen`` and ``slack``. Both misses stay listed. With the stage's reference for a
  replaced cone (commit 6e8c569) the same patch gave SIGNOFF PASS on release 1.2's databases
  (run trial4-c1).
- Flat slack through the patched nets was measured on the first build and, after the release
  records, on the third (runs trial4-fs, trial4-fs1); not on the second.
- The first build, not released: the top's hold buffers rose from 3,209 to 3,654 (0.40 to
  0.46 mW), traced to the top's placement of the operand staging registers, and the tile's model
  missed the 5 ps bar on three operand inputs. The second build, not released: the column's clock
  power goal, 1.4816 against 1.48 mW; its column release run was not run.
- DRC in every sign-off run covers a drawn share of the windows, as in release 1.1.
