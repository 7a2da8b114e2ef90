Port reference and parasitics in the flow
=========================================

The flow's last timing and sign-off disagreed at the column's cascade input, so the ECO stage
treated every path under 10 ps of flow setup slack as failing. We took the routed database of run
r14 (build/mac_column/orfs/results/asap7/mac_column/eco/6_final.odb) and timed casc_in[24] (setup,
slow corner) and ahb_hsel (hold, fast corner) in the router's timer, changing one input at a time.
Sign-off's whole run on the same database read +7.7 ps and +13.3 ps.

==========================================================  ==================  ==================
session                                                     casc_in[24] setup   ahb_hsel hold
==========================================================  ==================  ==================
both corners, router's extraction (the flow until now)      +12.4 ps            not run
one corner, router's extraction                             +11.7 ps            not run
one corner, sign-off's SPEF                                 +8.3 ps             +13.5 ps
both corners, sign-off's SPEF, at_mean_arrival              +8.2 ps             +14.2 ps
both corners, OpenRCX on the DEF, reference per corner      +8.3 ps             +13.5 ps
sign-off, whole run r14                                     +7.7 ps             +13.3 ps
==========================================================  ==================  ==================

Causes
------

Most of the gap came from the parasitics. The flow's final report and ECO used the router's own
extraction, which gives no resistance to vias and reads casc_in[24] 3.5 to 4.2 ps better than
sign-off's SPEF. Setting the platform's via resistances on the cut layers did not change the
router's extraction (+11.7 ps with or without). OpenRCX on the final DEF, with the via resistances
of the platform's RC settings on the cut layers, wrote a SPEF equal to sign-off's line for line
apart from its header. The flow now runs that extraction (flow/scripts/extract_spef.tcl) after the
column's final stage, and the ECO times with it.

The reference register mattered far less. With both corners loaded, at_mean_arrival picks the
register whose arrival lies nearest the mean at both corners at once. Sign-off loads one corner at
a time. On this database the two choices differ by 0.1 ps at the slow corner and 0.7 ps at the fast
one. The flow's SDCs (column and tile) now count the latest arrivals from the register nearest the
mean at the slow corner and the earliest from the one nearest it at the fast corner::

    corner_reference: fab_clk at slow, u_operand_staging_2.op_data_out[104]$_DFF_P_/CLK, 0.06 ps from the mean
    corner_reference: fab_clk at fast, u_operand_staging_7.op_data_out[34]$_DFF_P_/CLK, 0.02 ps from the mean

Sign-off took op_data_out[104] at SS and op_data_out[68] at FF, whose arrival lies within 0.02 ps
of op_data_out[34]. The 0.6 ps that remain at casc_in[24] are between the two timers with the same
reference and the same SPEF.

A trap in the first version
---------------------------

The first version gave the -min delays ``-add_delay``, since they may name another register than
the -max delays. The flow reads its SDC before the tree, when the budgets have no reference pin,
and again after it. With ``-add_delay`` the -min delays read before the tree stayed beside the new
ones, and hold then counted the inputs from the ideal clock edge. A clean build of both levels
(commit 7093ada) showed it: the tile's hold repair after global route inserted 479 buffers instead
of 276, its views gave ``cfg_block[13]`` a setup time of 323.9 ps against 145.3 ps and a hold time
of -162.0 ps against +53.4 ps, and the column's configuration paths into tiles 5 to 7 missed setup
by up to 101 ps. Timed on the tile's routed database with the SDC read twice, as the flow reads
it, ``cfg_block[13]`` hold at FF read::

    with -add_delay          0.0    0.0 v input external delay     -65.5   slack (VIOLATED)
    without -add_delay       0.0   92.5 v input external delay      27.0   slack (MET)
    at_mean_arrival before   0.0   92.7 v input external delay      27.2   slack (MET)

Without ``-add_delay`` the -min delay replaces the stale one and the -max delay of the other
register stays (setup of ``cfg_block[13]`` at SS 410.8 ps against 411.1 ps before).

ECO margin
----------

With both fixes the flow reads casc_in[24] 0.6 ps above sign-off and ahb_hsel 0.2 ps above it.
Nets that the ECO reroutes are judged on estimated wires until the next extraction, so the ECO's
setup margin (flow/scripts/column_eco.tcl) is now 2 ps instead of 10.

Outputs read differently
------------------------

On outputs the two timers part. For ``casc_out[23]`` on a clean build's ECO database, with the
same SPEF, sign-off took the reference register's clock late for the required time and gave no
reconvergence credit, while the router's timer took it early and gave 34.1 ps of credit::

    sign-off          1.7490 ^ u_operand_staging_3.op_data_out[121]$_DFF_P_/CLK
                      0.0000   clock reconvergence pessimism     slack +31.4 ps
    router's timer  1676.8180 ^ u_operand_staging_3.op_data_out[178]$_DFF_P_/CLK
                     34.1470   clock reconvergence pessimism     slack -6.5 ps

So the flow reads the column's outputs about 38 ps worse than sign-off does, and the ECO sizes
``casc_out`` port buffers that sign-off would pass. That costs only cells at the north edge, and
it is left so: the inputs, where both agree within 0.6 ps, are where the column is tight.

Two ECO passes
--------------

In the clean build the ECO's first pass upsized the hold buffer of ``casc_in[26]`` and its port
buffer, and the router, rerouting the touched nets, lengthened the wire from ``casc_in[0]``'s
hold buffer to tile 0 (2.73 to 3.40 fF), which took 9.6 ps and left ``casc_in[0]`` at -6.8 ps in
sign-off. The ECO now runs a second pass on the first pass's routed result and its own
extraction. The second pass resized that hold buffer and port buffer, and sign-off then passed
every slack item.

The tile's views
----------------

The tile's Liberty views were written on the router's extraction too. On the same routed tile, the
views written on the OpenRCX SPEF give casc_in[24] a setup time 3.5 ps shorter at SS (553.4 against
556.9 ps at the smallest slew), so the old views were pessimistic there rather than optimistic. The
tile-views target now extracts the final DEF with OpenRCX and writes each corner's view on that
SPEF, in a session of its own.

Flat timing against the views
-----------------------------

The project's flat timing check (scripts/flat_timing.py) read hold at FF on ahb_hsel into
u_config.data_valid 9.8 ps worse than sign-off (+3.5 against +13.3 ps), on a path that lies wholly
in the top. The path and its parasitics are the same in both, so the difference was the reference.
Flat, the SDC's at_mean_arrival takes the mean over all 35,616 registers, and the tiles' 32,496
outvote the top's 3,120. At FF the tiles' registers arrive earlier, and the reference fell at 272.0
ps against sign-off's 281.8 ps. The budgets are the specification's and count from the column's
own port registers, so the flat check now replaces at_mean_arrival with the same choice over the
column's own registers (scripts/flat_load.tcl). It then takes the same register as sign-off at both
corners::

    Port reference of fab_clk: u_operand_staging_2.op_data_out[104]$_DFF_P_/CLK, nearest the mean of 3120 registers of the column's own
    Port reference of fab_clk: u_operand_staging_7.op_data_out[68]$_DFF_P_/CLK, nearest the mean of 3120 registers of the column's own

=========================================  ==================  ==================
flat timing, run r14's netlists and SPEFs  mean of all          column's own
=========================================  ==================  ==================
setup, func SS                             +3.7 ps (casc_in)   +11.6 ps (casc_in[24])
hold, func FF                              +3.5 ps (ahb_hsel)  +10.0 ps (inside tile 4)
hold, shift FF                             +10.2 ps            +10.2 ps
=========================================  ==================  ==================

Flat, casc_in[24] has 11.6 ps against 7.7 ps in sign-off with the old views; the new views'
3.5 ps shorter setup time accounts for most of that. The worst flat hold at FF is now inside
the tiles (acc[10] to acc[8] of each upper block, +10.0 ps), where the tile alone has more. The
timing of the whole run on the new views is in runs/signoff_whole.rst.
