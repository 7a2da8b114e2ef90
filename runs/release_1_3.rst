Release 1.3: a change of function in the metal layers of release 1.2
=====================================================================

Release 1.3 keeps release 1.2's base layers (design 916584c) and changes three items of the
interface specification (Release 1.3): INFO's revision, the STATUS register at 0x044 and the
coefficient index taken modulo the bank depth. The tile's item is built and signed off as a
metal-only change. The top's two items do not fit the spares within reach and need new base
layers (release_1_3_fit.rst), so release 1.3 is not complete and nothing of it is handed off.

The run of record is whole-10: one ``make signoff NUM_CORES=8 COLUMN_THREADS=8 SIGNOFF_CORES=8``
in a fresh clone of commit 8857bda, build/ linked to an empty folder under /var/cache, the lock
folder beside the clone (18:57 to 20:51 UTC, exit 0)::

    SIGNOFF PASS mac_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mac_column: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS mac_tile-release_1_3: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

Every own check inside it passed, on release 1.2 and on the column with release 1.3's tile. Its
figures equal those of the earlier runs on the working build (base-1, t13-1, hyb-1), which found
the same digests.

Base
----

``make signoff`` rebuilds release 1.2 from this checkout and stops unless the rebuild equals the
digests in runs/release_1_2_layout.sha256 (both routed DEFs of the tile, the column's routed DEF,
the tile's Liberty views and LEF) and runs/release_1_2_views.sha256 (the column's Liberty views and
LEF, written from its sign-off parasitics). Run whole-8's own files were not kept on this machine,
so its digests could not be read back. The digests are those of the rebuild here (run base-1),
which the earlier records give as the same build byte for byte (release_1_2.rst: whole-8's tile
equal to the second build's, run v9's column equal to whole-8's). ``make case-release-digests``
changes one digit of the first digest and the check fails::

    build/mac_tile/def/6_final.def: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match

Both of the base's own configurations still pass on the rebuild, with release 1.2's figures:
SIGNOFF PASS mac_tile (28 passed) and SIGNOFF PASS mac_column (31 passed). In whole-10 the fresh
clone's rebuild matched every digest of both lists (``: OK`` for all eleven files).

Tile
----

The change (eco/release_1_3/tile_coef_index.eco) ties the ``op_ctrl[3]`` input of each block's two
coefficient-select terms to the nearest pool's TIELO, four pins on spare_06 and spare_18. The ECO
stage routed only the four changed nets with every other wire held, and the comparison with the
release found exactly the patch's list::

    compare: PASS, 4 nets rerouted, exactly the list; cells, pins, special nets and outline unchanged
    tile_coef_index clock load: PASS. 106 clock nets, 4 changed, largest gain +0.051 fF (limit 0.25 fF)

The stage's timing step (make release-1-3-tile-timing) times the changed nets and the cells they
reach, in all eight tiles, flat, on the flow's own extraction of the changed tile and the release
column: func setup +628.1 ps at SS, hold +74.5 ps at FF; in shift no path runs through them.

.. image:: ../doc/figures/release_1_3_tile.png
   :width: 600

The tile with its four rerouted nets in white (make release-1-3-picture).

Mask list. scripts/mask_list.py compares the tile's GDS with the rebuilt release 1.2 GDS layer by
layer (make release-1-3-tile-masks)::

    mask_list: 35 layers compared, 8 differ: M2 20/0, V1 21/0, V2 25/0, M3 30/0, V3 35/0, M4 40/0, V4 45/0, M5 50/0
    mask_list: PASS, only metal and via layers differ

Views. The abstract written from the changed tile equals release 1.2's LEF pin by pin, with only
the supply pins at the other end of the file (scripts/lef_same.py), so release 1.2's LEF file is
kept. The pin order of the changed tile equals release 1.2's. The Liberty views are new.

Sign-off (signoff/mac_tile_1_3.toml, with ``frozen`` against the rebuilt base, ``equiv`` against
the synthesis of the patched RTL, ``rtl`` against the patched RTL, and the patched bench)::

    PASS  frozen       4 of 4 items passed
    PASS  equiv        5 of 5 items passed
    PASS  rtl          5 of 5 items passed
    SIGNOFF PASS mac_tile-release_1_3: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

``frozen`` gave cells added, removed, resized and moved 0, nets rerouted 4. The first such run
(t13-1, with ``--record``) wrote the configuration's figures to runs/signoff.csv, and whole-10's
run compared with them (``record`` passed, 29 checks in all).

Release bars. whole-10's tile run used the bench patch of its commit. Two tests were added to the
bench patch after it (27daec5: carries of every length through the accumulator adders, each block
enabled alone past the hold-open time) with a fault for each new coverage check, so the release
bars ran on the final patches (run t13-rel, commit 815f4f3, ``signoff run --release`` with its own
--out, on whole-10's databases as rebuilt in the working build)::

    PASS  bench        10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       1 of 1 items passed
    SIGNOFF PASS mac_tile-release_1_3: 30 passed; not applicable: macros, antenna, rebuilt, levels

The release column with release 1.3's tile
------------------------------------------

The top's change could not be built, so the tile's change was taken through the column with
release 1.2's top (make release-1-3-column-tile): the column's DEF is release 1.2's byte for byte,
its GDS takes the changed tile, and ``levels`` reads the tile's release 1.3 run. This is an
acceptance of the tile's change at the column, not release 1.3's column, and it must not be
released (doc/integration.rst, Release 1.3)::

    gds_top_compare: 208 cells compared, mac_column with 250464 instances; mac_tile: instances differ, shapes differ on layer 20/0, shapes differ on layer 30/0, shapes differ on layer 40/0, shapes differ on layer 50/0
    SIGNOFF PASS mac_column: 32 passed; not applicable: antenna, rebuilt

The own checks on that column (make release-1-3-own-checks) passed: flat timing, clock spread,
the scan shift through all 16 chains (35,829 flops, 74,576 bits compared), SLVT, the tile's drop
map and the spare count.

Before and after
----------------

Release 1.2 is run whole-10's base (equal to whole-8 and base-1); release 1.3's tile is whole-10's
release 1.3 run (equal to t13-1) and the column with it run hyb-1. Flat figures are whole-10's own
checks. Slack in ps, worst over the level.

=====================================  ===============  ===============
figure                                 release 1.2      release 1.3 tile
=====================================  ===============  ===============
tile setup, func SS / TT / FF          +21.8 / +256.4   +21.6 / +256.5
                                       / +379.2         / +379.2
tile hold, func SS / TT / FF           +28.9 / +16.7    +28.8 / +16.7
                                       / +8.2           / +8.2
tile setup / hold, shift SS            +6811.9 / +28.9  +6811.8 / +28.8
tile power (virus, SS)                 10.161 mW        10.161 mW
tile clock group                       1.2898 mW        1.2899 mW
tile drop VDD / VSS                    0.35 / 0.28 %    0.35 / 0.28 %
through the changed nets, func         (release nets:   setup +628.1 SS,
                                       not compared)    hold +74.5 FF
column setup / hold (func)             +3.8 / +7.3      +3.8 / +7.3
column power (virus, SS)               90.032 mW        90.033 mW
flat column setup SS / hold FF         +2.4 / +7.3      +2.4 / +7.3
flat clock spread SS / FF              52.6 / 39.8      52.5 / 39.8
flat shift hold FF                     +7.4             +7.4
tile spares in use / free              0 / 456          0 / 456 (ties of
                                                        spare_06, spare_18
                                                        on 2 pins each)
tile nets rerouted, wire added         none             4, +17.17 um
tile mask list                         none             M2 to M5, V1 to V4
=====================================  ===============  ===============

Not done
--------

- The top's part of release 1.3 (INFO revision, STATUS) needs new base layers and was not built,
  so there is no column sign-off of release 1.3, no ``equiv`` or ``rtl`` of the top against the
  patched RTL on a layout, no hand-off (``make views``) and no release bars for the column. The
  column's configuration (signoff/mac_column_1_3.toml) runs only its bench, coverage and mutants
  checks in ``make test``. Its bench and its four faults were run once on the final patches (run
  c13-faults, commit 63c16a4, ``--only lock,design,bench,faults``): bench 16 of 16 items, faults 4
  of 4 caught.
- The ECO stage's shift timing of rerouted scan nets was not exercised: the tile's change uses no
  spare flop.
- The 450 ps clock arrival at the column's port registers stays open, as in release 1.2.
