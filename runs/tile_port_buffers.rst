Tile port buffers at their pins
===============================

Release 1.2's first whole run (whole-5, commit 04ceec9) missed the 5 ps bar between the tile's
Liberty model and flat timing on three inputs: op_data[183] read 5.2 ps (SS setup), 5.7 ps (TT
setup) and 5.0 ps (TT hold) off, op_data[178] and [184] 5.3 and 5.0 ps (TT setup). Their port
buffers stood 75 to 78 um inside the west edge.

Where the port buffers stood
----------------------------

Global placement puts a port buffer anywhere on the line from its pin to its loads, since the wire
is as long either way. On whole-5's placed tile (3_place), the buffers of the 259 read inputs of
op_data, op_ctrl, cfg_block and the coefficient write port stood, by Manhattan distance from the
pin::

    0-10 um: 178    10-20 um: 47    60-70 um: 1    70-80 um: 29    80-90 um: 4

so 34 buffers were far and the rest near. The top drives a far buffer's wire through the pin; the
model can give that wire only as a lumped load on the pin, where flat timing sees it behind the
wire's resistance. The model's error on those inputs came out 4 to 6 ps, both ways (setup
pessimistic, hold optimistic), as a driver that sees the whole wire capacitance would give.

flow/scripts/port_buffers.tcl, sourced after global placement and before the spare pools, moves a
listed port's buffer to the core's edge beside its pin; PIN_BUFFER_DISTANCE leaves the near ones
where they stand.

The power that the tile's figure counts
---------------------------------------

No cell drives a port's net inside the tile, so the tile's power table leaves that net's switching
out (the top's driver carries it in the column). scripts/port_net_power.tcl sums it from a
sign-off run's folder (half C V^2 times the workload's transition density, C from the routed
parasitics, VDD 0.63 V): 0.0573 mW over the 330 inputs of whole-5's tile, 0.0184 mW with all 259
buffers at their pins (run pb-all-cts) and 0.0267 mW with the 34 far ones moved (pb-far-cts). A
moved buffer's wire therefore enters the tile's figure: 0.039 mW with all moved, 0.031 mW with the
far ones, which the tile's power goal (at most 10.19 mW: release 1.1's 10.17 mW plus the spares,
signoff/mac_tile_common.toml) has to carry, since the goal stays as it is.

The runs
--------

Each run is ``make signoff-tile`` from commit 9a1e110 with the changes named, in a copy of the
working tree with its own build folder; pb-all in the working checkout at 8 threads, the others at
7. Figures are sign-off's (mac_tile), in mW and ps; "resized at route" is the repair at global
routing (RSZ-0051).

===============  ====================================  ========  ======  =====  =====  ====  ====================
run              change                                verdict   power   clock  setup  hold  resized at route
===============  ====================================  ========  ======  =====  =====  ====  ====================
whole-5          none (release 1.2's first whole run)  PASS, 28  10.136  1.318  +17.7  +9.6  none (WNS +13.3 ps)
pb-all           all 259 buffers at their pins         FAIL:     10.241  1.341  +24.9  +8.6  2,395 (1,446
                                                       goals                                 threshold)
pb-all-cts       pb-all, and no BUFx24 in the clock    FAIL:     10.207  1.291  +23.0  +5.4  2,026 (1,256
                 tree, from pb-all's placement         goals                                 threshold)
pb-all-cts-grtm  pb-all-cts, setup margin -1 ps in     FAIL:     10.207  1.291  +23.0  +5.1  2,026, as pb-all-cts
                 the repair at global routing          goals
pb-all-cts-novt  pb-all-cts, no threshold swaps in     FAIL:     10.225  1.291  +24.0  +5.6  338 (91 up, 247
                 the repair at global routing          goals                                 down)
pb-all-cts-rp    pb-all-cts, power recovery after      FAIL:     10.207  1.291  +23.1  +5.5  as pb-all-cts; the
                 that repair keeping 30 ps of setup    goals                                 recovery changed
                                                                                             none
pb-all-cts-few   pb-all-cts, that repair on failing    FAIL:     10.228  1.292  +18.5  +5.3  4
                 paths only                            goals
pb-far-cts       the 34 far buffers only (over 30      PASS, 27  10.161  1.290  +21.8  +8.2  3,721 (2,452
                 um), no BUFx24                                                              threshold)
===============  ====================================  ========  ======  =====  =====  ====  ====================

pb-all's model lay within 1.5 ps of flat timing on every port group (scripts/tile_model_timing.py
on its sign-off netlist and parasitics, with the three corners' views it wrote), against 5.7 ps
before; pb-far-cts's within 2.5 ps (casc_out, FF setup), op_data within 2.1 ps. Those two model
checks ran by hand on the runs' folders, not as ``make views-timing``, which needs the column.

Moving all 259 buffers put the tile 0.05 mW over its goal and its clock group 0.011 mW over its
own (at most 1.33 mW). The tree builder had taken BUFx24 for 9 leaf buffers there (4 in whole-5),
each drawing about 0.02 mW against 0.012 mW for a BUFx12 leaf: leaving BUFx24 out of the tree's
list took the clock group to 1.291 mW on the same placement. The rest of the rise came with the
repair at global routing, which resizes cells across the whole tile once the worst slack there
falls under the margin that it aims to keep (about 1% of the period); it did so in every run here
but whole-5, whose slack at global routing was 13.3 ps. Three settings of that repair did not bring
the power under the goal: a negative margin changed nothing, leaving out threshold swaps and
confining it to failing paths each drew more. The runs pb-all-cts-grtm, -rp and -few used hook
scripts that were not kept. The copies' GDS of pb-all-cts to -rp lost their cells' LEFs (their
build folders lay one level deeper, below the depth the flow's layer map reaches up from), which
failed lvs and drc there; their power and timing figures don't depend on the GDS.

pb-far-cts moves only the 34 far buffers, which carry the wire that the model lumps, and keeps the
tree without BUFx24. It signed off (27 passed; lock not applicable in the copy, which had no lock
folder beside it) at 10.161 mW with 1.290 mW of clock, and became commit 7564a08. Its own repair at
global routing resized 3,721 cells, so the tile's power depends on that repair's threshold, which
this layout crossed and whole-5's did not; that stays a weakness of the tile's power margin.
