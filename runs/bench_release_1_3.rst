Release 1.3 testbenches
=======================

Release 1.3 changes three items of the interface specification (Release 1.3): INFO's
``revision``, the STATUS register at 0x044 and ``coef_index`` taken modulo ``COEF_DEPTH``. tb/
stays release 1.2's, so the bench changes are eco/release_1_3/bench.patch, which
``make release-1-3-source`` applies to the copy in build/release_1_3/src/ after the RTL patch. It
was written from the specification, and the reference model learnt the three items first.

What the patch adds
-------------------

=====================  ==========================================================================
run                    new checks
=====================  ==========================================================================
column ahb             INFO reads 0x0001_1008; reads and writes of 0x044, 0x844, 0xC44 and 0x045
                       to 0x047 at all eight sizes, each behind a dropped write, with STATUS read
                       back; write one to clear bit by bit and with bits 31:2 set; what sets a bit
                       (refused size, INFO write, coefficient entries 8 and 9, modes 6 and 7) and
                       what does not (modes 0 to 5, transfers not taken, write data in a read's
                       data phase); five refused address phases behind a STATUS write that clears
                       ``err`` (the set wins), and two STATUS reads whose data phase ends on a
                       refused address phase (the read returns ``err`` before the set)
column resets          both STATUS bits set in mid-traffic before each reset alone; STATUS read
                       during ``rst_n``, on the first edge that samples it high and later (3);
                       ``err`` set on the edge that first samples ``ahb_hresetn`` low and 0 after
                       it; after each ``ahb_hresetn`` the first transfer, taken on the edge after
                       the one that first samples it high, is a STATUS read (0) or a refused
                       STATUS access that sets ``err`` again
column capture         ``err`` set before an ``ahb_hresetn`` pulse in capture mode stays set
column modes           every ``coef_index`` from 0 to 15, with and without ``coef_use``, in all six
                       modes, with distinct entries; fails unless every pairing of class, ``coef_use``
                       and index was taken by an enabled block
tile modes             the same sweep on both blocks
column fp16_bf16,      NaN operands with one fraction bit set, in every field and at every bit
tile float
column gates           each block enabled without ``casc_en`` beside a disabled one for 30 cycles
                       after the last write, the lower blocks first, then the upper ones
tile integer           carries of every length: the chain input is 2^n - 1 for n = 1 to 63, and a
                       product of 1 (M27, 1 x 1) is added in the lower block and then in the
                       upper one
=====================  ==========================================================================

Reads whose value the sequence states carry that value, and the checker fails when the port or
the model differs from it, so the model is held to the specification as well as the RTL. The
per-cycle comparison of ``ahb_hrdata`` with the model covers every other read, including the
random traffic, which now reaches 0x044.

Two weaknesses of the locked bench are mended in the copy:

- A failing run ends with ``$fatal`` after its BENCH FAIL line, so its exit status is 1. The
  locked bench ended with ``$finish`` and exit status 0.
- The resets run takes the model's count of resets that met a closed gate at its start, after the
  power-on reset, and fails when the count has not moved. runs/bench_faults.rst explains why the
  power-on reset alone satisfied the old check.

Both seen to fail
-----------------

Exit status. The locked column bench, run with an unknown test name, prints ``BENCH FAIL cycle 7
test nonexistent: unknown test nonexistent`` and exits with 0. The patched tile bench built on
release 1.2's RTL (rtl/, where ``coef_index`` 8 to 15 reads 0) fails its modes run with
``BENCH FAIL cycle 68 test modes: res_data block 0 expected 000ffff4e98f9d98300 got
000ffff4e98f97e8000``, then ``%Fatal: mac_tile_tb.sv:296: Assertion failed in mac_tile_tb.fail:
bench failed``, and exits with 1. Both were started by hand from the binaries that the simulator
built (Verilator 5.046).

Reset gate check. tests/faults/release_1_3/resets_gate_open.patch lets block 7 keep ``casc_en`` in
the resets run, so tile 3 is never gated when a reset starts. In the patched bench the check then
fails, where the locked bench passed the same change (run2 of runs/bench_faults.rst). The line it
gave is in the faults run below.

Runs
----

Every run was started from the project root on the copy that ``make release-1-3-source`` built,
with scratch configurations build/release_1_3/bench_column.toml and bench_tile.toml: copies of
signoff/mac_column.toml and signoff/mac_tile.toml whose ``design`` is build/release_1_3/design.json
or build/release_1_3/mac_tile.json, without the release 1.2 faults, and for the column with the
three faults below. The folders are under build/release_1_3/ and carry the names of the runs. At
most six cores were in use at once, so runs side by side shared them.

===================  ===========  ======================================  ========================================
run                  bench patch  checks, seed, cores                     result
===================  ===========  ======================================  ========================================
bench_column_r1      c365df4      design, bench, coverage, mutants; -j 4  PASS; lines 526 of 526, branches 169 of 169; mutants 28 of 30 and 19 of 20
bench_tile_r1        c365df4      the same; -j 2                          PASS; lines 448 of 448, branches 145 of 145; mutants 30 of 30 and 20 of 20
bench_tile_seed2     c365df4      design, mutants; seed 2; -j 2           PASS; mutants 28 of 30 and 20 of 20
bench_tile_seed3     c365df4      design, mutants; seed 3; -j 2           PASS; mutants 30 of 30 and 20 of 20
bench_tile_seed4     c365df4      design, mutants; seed 4; -j 2           PASS; mutants 29 of 30 and 20 of 20
bench_column_r2      db16ec0      design, bench, coverage, mutants; -j 3  PASS; lines 526 of 526, branches 169 of 169; mutants 28 of 30 and 19 of 20
bench_tile_r2        db16ec0      design, bench, coverage, mutants; -j 1  PASS; lines 448 of 448, branches 145 of 145; mutants 30 of 30 and 20 of 20
bench_column_seed2   db16ec0      design, mutants; seed 2; -j 3           PASS; mutants 26 of 30 and 16 of 20
bench_column_seed3   db16ec0      design, mutants; seed 3; -j 3           PASS; mutants 28 of 30 and 17 of 20
bench_column_seed4   db16ec0      design, mutants; seed 4; -j 6           PASS; mutants 28 of 30 and 16 of 20
bench_column_faults  db16ec0      faults; -j 2                            PASS; 3 of 3 caught, 857 s
===================  ===========  ======================================  ========================================

All 12 column runs take 4.1 s of simulation together and the 7 tile runs 0.35 s (figure
``rtl_simulation_s``), against the 40 s allowed. The column's runs grew from 13,126 to 14,574 cycles
(ahb 805 to 1,399, modes 1,425 to 1,905, fp16_bf16 1,063 to 1,422), the tile's float run from
1,795 to 2,094.

The faults run printed::

    modes_never_disabled  caught by bench:run/test=modes: BENCH FAIL cycle 1331 test modes: no chain read by an disabled        integer block from a        integer block
    gate_sweep_late       caught by bench:run/test=gates: BENCH FAIL cycle 848 test gates: no wake on the 11-th edge after the last one
    resets_gate_open      caught by bench:run/test=resets: BENCH FAIL cycle 534 test resets: no reset met a closed tile gate

Each failing run ended with ``%Fatal ... bench failed`` after its BENCH FAIL line. The patch
program does not follow the build link from the project root, so each fault is planted by the
make rule ``release-1-3-bench-fault-NAME`` of eco/release_1_3/bench.mk, which patches inside the
copy of the bench (``patch -p4 -d build/release_1_3/src``). The faulted copies' build folders are
their own, and the bench in build/release_1_3/src/ was unchanged after the run.

Draws held to the changed modules
---------------------------------

The default draws never reached the STATUS bits, so we drew again with scratch configurations
that keep the unchanged modules out of the draw (build/release_1_3/mutants_column.toml and
mutants_tile.toml, copies of the release 1.3 configurations with ``[[mutants.keep]]`` entries).
The check refuses a keep that matches no instance, and a module inside a kept one has none, so
only the changed module's neighbours can be listed. The column keeps mac_clock_control,
mac_operand_staging, mac_result_staging and mac_tile, which leaves mac_config and the top's own
reset registers and pins. The tile keeps the other five modules of mac_block and
mac_prefix_adder, which leaves mac_operand_stage, mac_block's own logic and the tile's pins. A
first try that kept mac_block left only the tile's pins (mutants_tile_trial), and one that listed
every module failed on the empty keeps (mutants_column_trial). "New lines" counts the draws
whose place in mutants.csv is a line added by the RTL patch.

Each run was ``signoff run <scratch> --only design,bench,mutants --seed N`` on the committed
bench (c365df4 and db16ec0), column at ``-j 2`` and tile at ``-j 1`` side by side.

====================  ====  =========  =========  =========================================
run                   seed  all        control    new lines (all caught)
====================  ====  =========  =========  =========================================
mutants_column_s1     1     29 of 30   20 of 20   8: ``data_status`` terms, ``err_clear``,
                                                  ``is_status``, the refused decode, the
                                                  ``cfg_drop`` reset
mutants_column_s2     2     27 of 30   19 of 20   6: hold terms of both bits, the
                                                  ``cfg_drop`` set, ``is_status``, decode
mutants_column_s3     3     28 of 30   18 of 20   4: clear by ``ahb_hwdata[0]``,
                                                  ``is_status`` address, decode, write term
mutants_tile_s1       1     29 of 30   19 of 20   0
mutants_tile_s2       2     28 of 30   20 of 20   2: the select's ``op_ctrl[4]`` and index
mutants_tile_s3       3     28 of 30   19 of 20   2: the select's comparison and index
mutants_tile_s4       4     28 of 30   19 of 20   1: the select's index constant
====================  ====  =========  =========  =========================================

Every run meets the bars of 26 of 30 and 14 of 20. All 18 column draws on the new lines were
caught, by the resets run (14) and the ahb and m18_m9 runs, and so were the 5 in the tile, by
the resets run. No draw on the new lines survived, so no STATUS test was added.

The survivors of these draws lie outside the new lines. In mac_config they are the write strobes
``block_written`` (s1 3, s2 26, s3 7 and 18), which only wake a tile's gate, the coefficient
bus enable (s2 97, s3 94), which loads ``coef_addr`` and ``coef_data`` on cycles when no
``coef_we`` is set and so writes nothing, the top's ``rst_q`` inverted (s2 9, a gate held open),
``scan_en`` at the clock control stuck at 0 (s2 0, a test pin that sign-off holds at 0), and
``block_reg`` losing its ``rst_n`` term (s3 99), which is open. In the tile they are in release
1.2's part of mac_operand_stage: floating-point decode (s1 4, s2 6, s3 15 and 29, s4 28), the M9
shape (s2 10, s4 14), ``s1_valid`` stuck at 1 (s1 90, s3 104) and the S2 ``casc_en`` reset
(s4 104). These have no new test yet.

Survivors
---------

Mutants in the new logic. The draw of the default seed touched none of the changed lines at either
level, so further seeds were drawn. In the tile, seeds 2 and 3 drew the changed select
``op_ctrl[4] && op_ctrl[INDEX_BITS-1:0] == INDEX_BITS'(e)`` of mac_operand_stage (``op_ctrl[4]``
stuck at 0, caught by the resets run; the comparison inverted, caught by the integer run). In
the column, seed 2 drew the changed ``refused`` term of mac_config (``~(is_block | is_info |
is_coef | is_status)`` stuck at 0, caught by the resets run). No draw of seeds 1 to 4 landed on
the STATUS bits themselves (set, clear, reset and read of ``err`` and ``cfg_drop``), so no mutant
there has been run.

==================  ===============================================  ===============================
survivor            change                                           answer
==================  ===============================================  ===============================
column 12, 15, 101  a tile gate held open (release 1.2's survivors,   none: an open gate changes only
(seed 1)            runs/bench_mutants.rst)                          power
tile 13 (seed 2)    fp16 ``|field_b1[9:0]`` without bit 3, so a NaN  NaN operands with one fraction
                    with only that bit reads as infinite             bit, every field and bit
                                                                     (db16ec0); a scratch copy of the
                                                                     RTL with this change fails the
                                                                     float run at cycle 1856
tile 24 (seed 2)    bf16 significand of a zero exponent not cleared  none: a zero exponent also
                                                                     clears the product's present
                                                                     bit, so the significand is
                                                                     never used
tile 22 (seed 4)    a propagate term of the accumulator's prefix     carries of every length in the
                    adder stuck at 1 (bits 42 to 57, level 4)        integer run; caught in
                                                                     mutants_tile_new_s4
column 7, 11, 17,   drain count bits, clock gate test pin, ``wake``  none: each only keeps a gate
90, 102, 103, 107,  and ``in_reset`` terms (seeds 2 and 3), and of   open longer, or closes it within
110; 11, 14, 94,    seed 4 the write strobe, ``needed[0]``, wake     the drain time that the
95, 101, 111        and in_reset                                     release 1.2 record found
                                                                     invisible at the ports
column 18 (seed 2)  clock mux select inverter input stuck at 0       none in specified use:
                                                                     ``fab_clk`` is held low in
                                                                     scan mode
column 101          lost reset of ``stage[0]`` of the control delay  open; the stale controls only
(seed 2)            line in tile 3's lower block                     show after a reset of 1 or 2
                                                                     edges at the tile, which the
                                                                     column's ports give only across
                                                                     a switch into capture, and the
                                                                     capture run does not reach it
column 111          block 13's ``en`` inverted in the gate's wake    each block alone in its tile in
(seed 2)            term                                             the gates run; caught in
                                                                     mutants_column_new_s2
==================  ===============================================  ===============================

Answering the survivors
-----------------------

Tile 22 of seed 4 sticks the group propagate of bits 42 to 57 at 1 where it is combined with
that of bits 26 to 41. It shows only when bits 26 to 41 of the adder's inputs all propagate, a
carry arrives from below bit 26, and bits 42 to 57 stop it. Random operands are sign-extended
and random chains fill every bit, so neither gives that pattern. The new carry sweep does:
on the scratch build of the mutant with the new bench the integer run gives ``BENCH FAIL cycle
1377 test integer: casc_out expected 0000040000000000 got 0400040000000000``, and the run
mutants_tile_new_s4 (configuration mutants_tile_full.toml, the tile's release 1.3 configuration
on the patched copy in build/release_1_3/mutants_src/, seed 4) caught it in the integer run.

Column 111 of seed 2 makes block 13's ``en`` count as needed only while the block is disabled.
Every earlier test kept the tile clocked through block 12 or ``casc_en``. With block 13 enabled
alone the gate closes after its hold-open time and the block's results stop: ``BENCH FAIL cycle
1206 test gates: res_data block 13 expected 000000000200003ff81 got 0000040000000000001``.

Both failures were seen by rebuilding the stored mutant netlists of bench_tile_seed4 and
bench_column_seed2 with the new bench copy (the simulator command from their bench0/build.log.cmd,
with the copy's tb folder) and running one test with ``+signoff_mutant=N``. The same builds
without a mutant pass every run tried (all seven tile runs, and gates, capture and resets in the
column).

Both new tests were then run through sign-off on the patched copy in build/release_1_3/mutants_src/
with the release 1.3 configurations' own draws (mutants_tile_full.toml, mutants_column_full.toml):

======================  ==========================================  ===============================================
run                     checks, seed, cores                         result
======================  ==========================================  ===============================================
mutants_tile_new_s4     design, bench, mutants; seed 4; -j 1        PASS; mutants 30 of 30 and 20 of 20 (22 caught
                                                                    by the integer run); 7 runs, 0.40 s of
                                                                    simulation
mutants_column_new_s2   design, bench, mutants; seed 2; -j 2        bench PASS, 16 of 16 items; the mutants check
                                                                    had not finished when this record was written
======================  ==========================================  ===============================================

The tile's integer run grew to 1,488 cycles and the column's gates run from 1,195 to 1,289, well
inside the 40 s allowed for all runs.

Column 101 of seed 2 stays open. In the mutated netlist only ``stage[0]`` of tile 3's lower
block keeps its value through the reset. After a reset of 3 edges or more at the tile the stale
controls meet a zero product, accumulator and chain, and the specification allows nothing
shorter at the column's ports except across a switch into capture. The capture run does that,
but the rebuilt mutant still passes it, as well as gates and resets.

New bench faults
----------------

========================  ======  ==============================================  ===========
fault                     level   change                                          expected
========================  ======  ==============================================  ===========
coef_sweep_low_half       tile    the coefficient sweep's index stops at 7        modes run
status_meet_idle          column  an idle cycle between the first clearing        ahb run
                                  STATUS write and its refused transfer
========================  ======  ==============================================  ===========

Both are planted by ``release-1-3-bench-fault-NAME`` of eco/release_1_3/bench.mk like the other
three. The scratch fault configurations (mutants_tile_faults.toml, mutants_column_faults.toml)
plant them in the bench copy build/release_1_3/mutants_src/src instead, which already holds the
new tests. mutants_tile_faults gave::

    coef_sweep_low_half  caught by bench:run/test=modes: BENCH FAIL cycle 1378 test modes: a block took no enabled        integer operand with coef_use 1 and coef_index 8

and mutants_column_faults (the three earlier faults and the new one, 753 s at ``-j 2``)::

    modes_never_disabled  caught by bench:run/test=modes: BENCH FAIL cycle 1331 test modes: no chain read by an disabled        integer block from a        integer block
    gate_sweep_late       caught by bench:run/test=gates: BENCH FAIL cycle 848 test gates: no wake on the 11-th edge after the last one
    status_meet_idle      caught by bench:run/test=ahb: BENCH FAIL cycle 889 test ahb: 4 of 5 refused address phases met a clear of err
    resets_gate_open      caught by bench:run/test=resets: BENCH FAIL cycle 534 test resets: no reset met a closed tile gate

Not done
--------

- Column 101 of seed 2 has no test that catches it.
- The result of mutants_column_new_s2's mutants check, which shows 111 caught through sign-off,
  was not in when this record was committed. The rebuilt mutant above fails the gates run.
- The survivors of the held draws outside the new lines (above) have no new test, among them
  ``block_reg`` without its reset term (column s3 99).
- gatesim, lock and the whole sign-off were not run on the patched bench; the release 1.3
  configurations signoff/mac_column_1_3.toml and signoff/mac_tile_1_3.toml were not run.
- The read-meet count has no fault of its own. The set-wins count and the index pairing
  (in the tile) each have one.
- The faults are not yet in signoff/mac_column_1_3.toml and signoff/mac_tile_1_3.toml.
