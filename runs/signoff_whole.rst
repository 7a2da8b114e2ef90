Whole sign-off runs from a clean checkout
=========================================

Each run below is one command in a fresh clone of the commit named, with build/ linked to an
empty folder under /var/cache::

    make signoff NUM_CORES=8 COLUMN_THREADS=8 SIGNOFF_CORES=8

It synthesizes and lays out the tile, writes its views, signs it off, lays out the column on those
views with its two ECO passes, signs it off, and runs the project's own checks. Slacks are in ps.

whole-1 (commit dbda4d3)
------------------------

Started 2026-12-21T01:43:02Z; both sign-off runs had passed by 02:19, and the own checks stopped
at flat timing at 02:27.

::

    SIGNOFF PASS mac_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mac_column: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    func   SS      setup     -11.2 ps       -37.6 ps          5
    flat_timing: FAIL: 1 problem(s); paths in build/own_checks/flat

Every figure equalled the trial build of the same files (clean-4 in the run table), so the build
repeats exactly at these thread counts. Sign-off passed with setup +3.8 ps at ``casc_in[25]`` and
hold +0.1 ps at FF on a scan link in the top (``u_operand_staging_0.op_data_out[0]`` into the
scan input of ``u_config.block_reg[10][0]``, whose clock branch lies 72 ps later). Flat timing of
the column with the tile's netlist read ``casc_in[1]`` into ``u_tile_0/u_block_lo.u_accumulator``
at -11.2 ps, where the tile's Liberty model gives +6.6 ps::

    flat     clock at acc[49] 505.3 ps (early), tile pin to D 697.3 ps, setup 18.6 ps   -11.2 ps
    model    tile clock pin 353.1 ps (early), setup arc 542.1 ps                       +6.6 ps

The model's setup arc carries the 5% derate on the tile's own paths (503.3 ps written without
derates, 542.2 ps with them), so the derate is not what it misses. We did not find the rest of
the 18 ps in this session. The own checks stopped at the first failure, so the clock skew, SLVT,
scan, four-state, floorplan and drop-map checks did not run on this build.

The answer, in commit 5e2e357, is in the ECO stage: paths from the cascade inputs into tile 0 are
held there to 20 ps of setup by the model, and hold below 3 ps is repaired after the edits. On
clean-4's routed column that gave sign-off +12.1 ps setup and +11.1 ps hold, and flat timing
+12.1 ps setup (now at ``ahb_hwdata[3]``) and +11.8 ps hold at FF.

whole-2 (commit 5e2e357), the run of record
-------------------------------------------

Started 2026-12-21T02:28:05Z and ended 03:13:32Z with exit status 0, in
/var/cache/chowan/whole2 with build/ on an empty folder. The column's ECO passes read as in the
trial on the same files at 6 threads (first pass -15.59 ps before, 57 endpoints within its
margins; second pass -6.49 ps before, 24 endpoints, hold +11.27 ps).

::

    SIGNOFF PASS mac_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mac_column: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` does not apply in a clone without the specification's lock folder beside it; CI runs
it. ``record`` passed at both levels against runs/signoff.csv of the trial.

Timing by mode and corner (worst slack, ps):

==========  =====  ===========  ===========  ===========  ===========  ===========  ===========
level       mode   setup SS     hold SS      setup TT     hold TT      setup FF     hold FF
==========  =====  ===========  ===========  ===========  ===========  ===========  ===========
mac_tile    func   +26.9        +27.6        +117.5       +17.2        +151.1       +8.9
mac_tile    shift  +6,748.6     +27.6        +6,823.4     +17.2        +6,864.4     +8.9
mac_column  func   +12.1        +31.9        +103.1       +18.9        +142.9       +11.1
mac_column  shift  +5,761.2     +32.0        +6,156.0     +19.0        +6,374.0     +11.2
==========  =====  ===========  ===========  ===========  ===========  ===========  ===========

The column's worst setup path is ``ahb_hwdata[3]`` into ``u_config.block_reg[12][5]`` and its
worst hold path ``casc_in[24]`` into tile 0.

==========================  =======================  ==========================
figure                      mac_tile                 mac_column
==========================  =======================  ==========================
power (SS, virus workload)  10.17 mW                 91.68 mW
drop VDD                    0.312 % (limit 0.6)      0.678 % (limit 1.8)
drop VSS                    0.243 % (limit 0.6)      0.773 % (limit 1.8)
die area                    7,114.6 um2 (goal        67,230 um2 (goal 67,231)
                            7,115)
cells                       24,274 synthesized,      7,948 synthesized, 23,774
                            26,177 placed            placed, 202,094 at all
                                                     levels
cell area                   3,819.6 um2              2,767.6 um2
mutants, all                30 of 30 (1 equivalent)  28 of 30 (1 equivalent)
mutants, control            20 of 20 (1 equivalent)  19 of 20
coverage, lines/branches    100 % / 100 %            100 % / 100 %
==========================  =======================  ==========================

The column's survivors are mutants 12, 15 and 101, which only keep tile clock gates open
(runs/bench_mutants.rst).

The project's own checks, all passed on this build::

    flat timing   func SS setup +12.1 ps, func SS hold +34.1, func FF hold +11.8,
                  shift SS setup +5,998.4, shift SS hold +39.4, shift FF hold +12.9
    clock spread  func SS 60.2 ps (555.3 to 615.5 ps), func FF 55.3 ps, limit 100
    SLVT share    tile 0 of 26,177 cells, column 0 of 23,774
    scan shift    16 chains, 35,616 flops, 74,160 bits compared, 0 wrong
    four-state    XPROP PASS reset_cycles=3 cycles_checked=24 on the netlists
    floorplan     channels 1.578 um, south band 6.720, north margin 4.874, west strip 10.464,
                  east strip 4.764, 8 tiles, 3,107 ports, 14 + 13 M9 straps: PASS
    drop maps     column VDD 4.27 mV, VSS 4.87 mV; tile VDD 1.97 mV, VSS 1.53 mV

On this database the flow's timer and sign-off agree at the ports that the flow's reference was
fixed for: ``casc_in[24]`` setup at SS +26.2 ps in the flow against +25.8 ps in sign-off, and
``ahb_hsel`` hold at FF +54.6 ps against +54.4 ps.

Release runs
------------

``signoff run -j 8 --release`` on whole-2's build, each level with its own --out, after the
column's figures of whole-2 had been recorded by a run of their own::

    SIGNOFF PASS mac_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mac_column: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both compared their figures with runs/signoff.csv (record 16 of 16 and 19 of 19). DRC ran, as in
every run, on a drawn share of the windows (36 of 72 for the tile, 140 of 700 for the column).
