Column clock power: the register branches' slew aim
=====================================================

Release 1.2's second build (run whole-7, design commit 7564a08) drew 1.4816 mW in the column's
clock group against the goal of at most 1.48 mW (signoff/mac_column_common.toml: release 1.1's
1.46 mW plus the top's spares). Release 1.1's own layout, read again by ``signoff run --only
power``, draws 1.4632 mW and the top's spares 0.0179 mW.

Where the clock power goes
--------------------------

From the power table of whole-7's column sign-off (instances.tsv, SS, the virus's activity), in
uW:

========================================  =====  ========  =========  ======
cells                                     count  internal  switching  total
========================================  =====  ========  =========  ======
trunk: root, two risers, seven splits     10     42.1      76.1       118.6
tile clock gates (ICGx5)                  8      11.1      29.5       40.9
branch roots                              8      31.5      82.0       113.8
delay cells ahead of gates and branches   21     35.0      9.6        44.8
tree builder's upper levels               40     115.8     106.6      223.3
tree builder's leaves                     136    314.2     621.4      938.5
========================================  =====  ========  =========  ======

The leaves and their nets, which carry the 3,141 register clock pins of the top, are two thirds
of the group. Against the first build (run whole-5, 1.4614 mW in the same cells), whole-7's top has
32 fF more on its trunk nets (the router moved the trunk between tracks around the strip's other
wires, 28 fF of it as coupling of a net to itself), 49 fF more on the branch roots' nets and 49 fF
more on the leaves' nets, from a different placement of the top's registers.

The runs
--------

Each run below is the column alone on whole-7's tile (its views, GDS and sign-off report copied),
from a fresh clone of commit 81363c4 with one setting changed, through the flow and the metal ECO
passes at three threads, and then ``signoff run --only power``. The flow is deterministic: run cp0,
with no change, wrote whole-7's column DEF byte for byte and the same 1.4816 mW.

====  ==================================================  ========  =========  ============
run   tree builder setting, and why it was tried          clock mW  column mW  hold buffers
====  ==================================================  ========  =========  ============
cp0   none (whole-7 again)                                1.4816    90.2017    3,154
cp1   up to 40 sinks a leaf cluster within 60 um: two     1.5410    90.1809    -
      branches had built leaves of 12 registers
cp2   tree built without timing: one branch's upper       1.5104    90.1354    -
      level stood 43 um beyond its registers
cp3   both                                                1.5306    90.2083    -
cp6   leaves may drive half their capacitance limit       1.4816    90.2017    3,154
cp4   slew aim 45 ps at the registers at SS (from 40 ps)  1.4406    90.0324    2,992
cp5   slew aim 50 ps                                      1.4342    90.0308    2,850
====  ==================================================  ========  =========  ============

cp1 to cp3 moved the cells the tree builder spends on upper levels (223 uW in cp0, 278 to 302 uW
in these runs) and gained nothing. cp6 wrote cp0's layout byte for byte.

Before cp4 and cp5, an estimate on cp0's routed layout (OpenSTA with the flow's extraction and the
virus's activity, clock cells summed as sign-off sums them: 1.4795 mW) sized each of the tree's
buffers down while the slew at its loads stayed within 40 ps. That cut the group by 72 uW and the
top's own cells by 74 uW, with the registers' clock power unchanged (3.9616 and 3.9600 mW), so the
power was in the tree's cells and not a shift to the registers; but the registers under one branch
then spread over up to 39.5 ps (18.9 ps before). Held to the branches' own spread plus 2 ps, a
cell at a time or a set of siblings at a time, it cut 12 uW and 5 uW. The tree's cells are thus
sized to its slew aim, and the aim is what sets their power: cp4 and cp5.

cp4 and cp5 through ``signoff run --only slack,electrical,clocks`` (each PASS):

===============================  =========  =========  =========
figure                           cp0        cp4        cp5
===============================  =========  =========  =========
setup slack, func SS             +2.2 ps    +3.8 ps    +4.2 ps
hold slack, func FF              +6.8 ps    +7.3 ps    +6.7 ps
clock skew (sign-off)            24.1 ps    32.5 ps    29.3 ps
port register skew               15.5 ps    18.4 ps    15.0 ps
worst register clock slew, TT    31.1 ps    30.8 ps    35.6 ps
clock arrival at registers, SS   483.3 ps   485.1 ps   481.9 ps
===============================  =========  =========  =========

The flow takes cp4's 45 ps (flow/mac_column/config.mk): it meets the goal by 0.039 mW, keeps the
worst clock edge at the typical corner where it was (the limit is 60 ps) and the hold margin at
least as wide, and leaves room to the limit for the next layout. cp5's 50 ps saved another 6 uW
for a 4.8 ps slower edge.

Run whole-8 (commit 916584c, release_1_2.rst) built this setting from a clean clone: its column's
routed DEF is byte for byte cp4's, and it gave SIGNOFF PASS at both levels with the clock group
at 1.4406 mW and the own checks passing (flat setup +2.4 ps at SS, hold +7.3 ps at FF).

Not done here: the trunk's own coupling (the router's detours on M7, 28 fF of a net's coupling to
itself in whole-7) was not addressed.
