ECO stage: keep-out from the clock nets
=======================================

The ECO stage holds every net that a change does not touch as special wires, so the router of
the change sees the clock nets' metal but not the spacing of their non-default rule. Release
1.2's configuration cone trial (c1) put a new M4 wire three tracks under the M6 trunk feed, and
its sign-off parasitics (run trial4-c1, against the release's from run whole-8) showed clock
nets gaining capacitance: +2.463 fF on ``clknet_0_clk_branch_0``, +0.980 fF on
``clk_trunk_feed`` and +0.251 fF on ``clk_branch_0``; the AHB-Lite decode trial (b) added
+0.534 fF to ``clknet_leaf_8_clk_branch_0``.

Change (commits 7e1fd5f and d739813). The router session now places an obstruction around
every clock net's shapes on the change's routing layers, one pitch wider on each side; for the
79 nets with a non-default rule (trunk and tree roots) also on the layers two routing levels
above and below, under the same footprint. On M2 and M3 no box is placed within 0.5 um of a
changed net's pin, so that the spares beside a pool's clocked spare flops stay reachable. The
router's violation report is read whole; only pairs of one held net and one keep-out box pass
(those boxes never leave the session), the count must equal the router's, and anything else
fails. After the change's final DEF is written, scripts/eco_clock_load.py compares the total
extracted capacitance of every clock net (USE CLOCK in the release DEF) with the release's, both
extracted the same way in the stage, and fails above 0.25 fF, on a missing net or an unparsed
line. Its case, ``make case-eco-clock-load``, fails on a 1 fF gain and on a missing clock net.

Run eco-k1, 2026-12-22, on this machine's rebuild of release 1.2 (run whole-9: one ``make
signoff NUM_CORES=8 COLUMN_THREADS=8 SIGNOFF_CORES=8`` on commit 1f64de1's design, SIGNOFF PASS
mac_tile 28 passed, SIGNOFF PASS mac_column 31 passed, own checks passed; the rerouted nets' release
wire is the same as in run whole-8). Each stage ran with 4 threads (tile 3). Clock gains are from
the stage's own extraction, release against change:

=====  ======================  ======  ==============  =========  ============  ===============================
trial  patch                   nets    wire (um)       keep-out   left open     largest clock gain
=====  ======================  ======  ==============  =========  ============  ===============================
a      tile accumulator        5 = 5   13.32 -> 27.71  30,532     51            +0.005 fF clknet_0_clk
       enable
b      top AHB-Lite decode     5 = 5   12.10 -> 82.96  30,830     90            +0.019 fF
                                                                                clknet_2_2__f_clk_branch_0
c1     configuration cone      11 =    106.64 ->       30,820     100           +0.036 fF clknet_0_clk_branch_0
                               11      413.25                                   (clk_trunk_feed unchanged)
c2     drain counter cone      13 =    42.86 ->        30,808     112           +0.023 fF
                               13      171.44                                   clknet_leaf_10_clk_branch_0
=====  ======================  ======  ==============  =========  ============  ===============================

"nets" is rerouted nets against the patch's list (the stage's compare passed in each: cells,
pins, special nets and outline unchanged). "keep-out" counts the boxes, "left open" the boxes
left out beside changed pins. Every route closed with no violation of a changed net; the
session-only pairs of a held wire and a box number 46,800 (tile) and 56,857 to 56,904 (top).

With the same-layer boxes alone (an earlier trial of this change on the previous machine's
identical build), c1 still added +0.448 fF to ``clk_trunk_feed``: its M4 wire ran under the M6
feed. The rule for the layers two levels away removed that gain.

Run k1-c1 (14:18 to 15:05 UTC, ``signoff run -j 8 signoff/mac_column_eco.toml -D
change=column_config_cone`` on eco-k1's c1 database, its own --out): SIGNOFF PASS mac_column, 32
passed, not applicable antenna and rebuilt; ``frozen`` passed 4 of 4 against the release, slack
36 of 36. The sign-off variants of a, b and c2 were not run again with the keep-out; their
verdicts with ``frozen`` are release 1.2's trial4 runs, without it. The stage's extraction is the
flow's, not sign-off's; the figures of the first paragraph are sign-off's, so the two are not the
same measure, and k1-c1's sign-off parasitics were not compared clock net by clock net.
