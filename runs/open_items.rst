Open items and known weaknesses
===============================

These are the items of release 1.2.1 (run whole-12, commit 7911f68) that are open or that a reader
of its figures should know. The README lists them in one line each.

Clock arrival at the port registers
-----------------------------------

The mean clock arrival at the port registers is 478.7 ps at SS in the views' measure, and 482.4 ps
in sign-off with a BUFx4 driving ``fab_clk``, against the 450 ps target. It has been open since
release 1.1 (480.4 ps; release 1.2 481.4 ps) and stands in signoff/pending. Release 1.2's first build met it (448.6 ps)
with a different placement of the top, and the clock itself was not changed for it.

In release 1.1 the flow's estimate put the column's clock about 40 ps earlier than sign-off's
extraction. That was not measured again.

The top's placement
-------------------

The top's placement, and with it the hold buffers, the wire (165 or 255 mm), the clock tree and
the clock arrival, follows small changes of the tile's views, which no setting here holds steady.
Release 1.2's first build held 3,654 hold buffers in the top, its second 3,154 and its third 2,992
(release 1.1: 3,209), each traced in runs/release_1_2.rst. Release 1.2.1, whose top differs from
release 1.2's by five synthesized cells, holds 3,392, and its clock tree 120 buffers where release
1.2's held 210 (runs/release_1_2_1.rst).

Clock and tile power
--------------------

The column's clock group meets its goal (1.4406 against 1.48 mW) with the tree builder's slew aim
at 45 ps (runs/column_clock_slew.rst). The trunk's own wire was not touched. In the second build
the router moved it between tracks around the strip's other wires, and its nets carried 28 fF of
coupling to themselves, 32 fF more than in the first build.

The tile's power (10.161 mW, goal 10.19) depends on whether the repair at global routing resizes
the whole tile, which it does once the worst slack there falls under about 1% of the period.
Moving all 259 port buffers put the tile 0.05 mW over its goal (runs/tile_port_buffers.rst). A
moved port buffer's wire counts in the tile's figure (0.031 mW, scripts/port_net_power.tcl),
where before the top's driver carried it.

The ECO stage and its checks
----------------------------

The column variant of a tile change runs sign-off's ``frozen`` from the database that the release
column's sign-off run read (its layout/final.odb), since sign-off refuses a start that is the
final DEF's own bytes. That check sees the tile as one cell. The inside of the tile is the tile
variant's own ``frozen``, read by the column's ``levels``, and scripts/gds_top_compare.py compares
the column's GDS outside the tile.

A patch's new wires could pass the column's clock nets. In release 1.2's record the configuration
cone (c1) added 0.98 fF to the clock trunk's feed (1.4 ps of clock at SS) and 2.46 fF to the
branch tree's root net in sign-off's parasitics. The ECO stage now keeps the clock nets free with
keep-out boxes (also two levels above and below the trunk and root nets) and fails when a clock
net gains more than 0.25 fF in its own extraction. On the four trials the largest gain is now
+0.036 fF (run eco-k1, runs/eco_clock_keepout.rst). With the keep-out, trial c1's sign-off variant
gave SIGNOFF PASS mac_column, 32 passed with ``frozen`` (run k1-c1). Those of a, b and c2 were not
run again, and the stage's extraction is the flow's, not sign-off's.

The ECO stage and its trial patches were last run on release 1.2's databases, at commit b122057,
and not on release 1.2.1's top. The stage maps each gate to the nearest free spare of its type,
one gate at a time. Its timing step, flat through the changed nets, is written as release 1.3's
make targets, which also run only at that commit. Nearest counts from the cells that a patch
replaces, if any (from commit 6e8c569), and otherwise from the existing cells on the gate's nets.
A gate whose nets reach no existing cell goes by the spares of its neighbours placed before it.
Under the first rule, which counted from the cells on each gate's nets for every patch, the
configuration cone trial (c1) missed setup on the first build's databases by 136.9 ps and on
release 1.2's by 198.7 ps. Its gates went by the far drivers of the cone's inputs, into two
pools, and the path ran between them. Both misses stay listed. Counted from the replaced gate,
beside the register, the same patch took one pool 6 to 7 um away and gave SIGNOFF PASS with
``frozen`` (run trial4-c1). The drain counter cone (c2) was run beside it as a second cone.

The tile's 24 pools and the top's 22 are more than the plan's first estimate of 20 and 18,
because reach set them (the plan, section Spare cells).

Margins
-------

The cascade inputs into tile 0 close by 2.2 ps at sign-off and 0.7 ps in flat timing. Hold at FF
is +4.5 ps at the column (``casc_in[4]`` into tile 0), +5.7 ps in flat timing and +8.2 ps in the
tile. Release 1.2's top closed by 3.8 and 7.3 ps.

The column grid's VSS drop is 1.43% (limit 1.8%), in the west strip between tiles 1 and 2, at a
clock branch buffer. Release 1.2's was 0.96%, at the south-west corner.

The drop from the bumps at 1.25 times the virus power adds the column grid's worst drop and the
tile's worst drop, which lie at different places. It is therefore an upper bound and not one
solved figure. The 1.25 times maps scale the solved drop rather than solve again
(runs/ir_maps.rst).

Testbench and models
--------------------

The column bench's check that a reset met a closed tile gate cannot fail as the bench stands,
because the power-on reset meets every gate closed in the reference model. The bench is locked,
and the sign-off fault for that check patches its count (runs/bench_faults.rst).

Three mutants survive in the column, each of which only keeps a tile clock gate open more often.
No port shows them (runs/bench_mutants.rst), and they stay listed.

The tile's Liberty model is exact at its tables' grid points and interpolates between them.

The hop between two columns was timed through two column models, not flat (runs/views.rst).

The own flat timing reads the kit's stock Liberty files, and sign-off its own copies of the
sequential ones. The two sets were not compared cell by cell.
