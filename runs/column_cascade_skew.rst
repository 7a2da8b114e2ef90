Tile 0 clock against the cascade input budget
==============================================

The cascade input (``casc_in``, 64 bits) enters the column at the south edge and runs through
one port buffer each straight into tile 0. Its budget is 300 ps after the mean clock arrival at
the top's registers, and the tile's own budget at casc_in is the same 300 ps, so the column has
nothing to spare between the port and the tile pin. On the ECO database eco-r12 the whole
sign-off run missed setup on three of these bits (build/signoff/mac_column of that run)::

    0.3000    0.8545 v input external delay
    0.0300    0.8868 v input63/Y (BUFx4f_ASAP7_75t_R)
    0.0243    1.5173 ^ clkbuf_0__04753_/Y (BUFx6f_ASAP7_75t_L)
    0.0028    1.5201 ^ u_tile_0/clk (mac_tile)
   -0.6163    0.8688   library setup time
             -0.0184   slack (VIOLATED)

The reference register of the budget took its clock at 554.5 ps at SS, tile 0's clock pin at
344.1 ps, and the tile's view gives 178 ps of insertion, so tile 0's registers sat about 30 ps
before the reference.

Fix
---

flow/scripts/column_cts_post.tcl now measures this once the tree is built. It takes the
registers that the port budgets count from (the sinks that the sign-off SDC helper finds, at the
slow corner), and for each tile the early clock arrival at its clock pin, as a setup check
captures there, plus the late clock tree path of the tile's slow view at the slew on that pin.
A tile that takes the column's cascade inputs (found by tracing the casc_in ports through their
buffers, which gives tile 0) and lies more than 10 ps early gets a delay buffer between its
clock gate and its branch of the tree, of the size and threshold that bring it nearest the mean.
The post-tree repair then mends the hold that this moves. From run cts-r13c::

    column_cts_post: 3120 registers at 544.8 ps (542.4 to 547.0), scene slow
    column_cts_post: u_tile_0 registers -19.2 ps from the mean
    column_cts_post: u_tile_7 registers -21.8 ps from the mean
    column_cts_post: u_tile_0 -19.2 ps, clock_tile_0_delay6080 BUFx6f_ASAP7_75t_R after the gate, now +0.6 ps

All eight tiles read 19 to 25 ps early this way. Taken midway between early and late at both
ends, as the budgets take the registers, they lie within 3 to 8 ps of the mean, so most of the
20 ps is the derate between an early capture and a late reference, not an unbalanced tree. A
first trial (cts-r13b) delayed all eight tiles, which took 18.4 ps of setup from casc_out at
tile 7. Only tile 0 is delayed now, and its cascade into tile 1 kept 134 ps at the clock tree
stage.

Result
------

Sign-off slack on the new ECO database (eco-r13, the same database that the r13 whole run
judges)::

    0.3000    0.8603 v input external delay
    0.0300    0.8927 v input63/Y (BUFx4f_ASAP7_75t_R)
    0.0224    1.5067 ^ clock_tile_0_delay6080/Y (BUFx6f_ASAP7_75t_R)
    0.0028    1.5313 ^ u_tile_0/clk (mac_tile)
   -0.6163    0.8800   library setup time
             -0.0130   slack (VIOLATED)

===============================  ===============  ===============
figure                           before           after
===============================  ===============  ===============
setup casc_in[23], func SS       -18.4 ps         -13.0 ps
setup misses, total              3, 22.6 ps       3, 17.8 ps
hold at casc_in, func FF         +3.9 ps          +0.7 ps
tile 0 clock pin, early, SS      344.1 ps         355.3 ps
reference register, late, SS     554.5 ps         560.3 ps
casc_in[23] at 4_1, flow         -41.3 ps         -21.0 ps
casc_in hold at 4_1, flow        +18.3 ps         +6.4 ps
===============================  ===============  ===============

The sign-off rows compare eco-r12 with eco-r13, the flow rows the trees cts-r13a (no delay) and
cts-r13c on the same placement. The flow's figures at the clock tree stage use placement
parasitics and one reference register for both corners, so they read setup worse and hold
better than sign-off.

The top's port registers stayed within 13.1 ps of their mean in the whole run's clocks check,
and the flat clock spread (``scripts/flat_timing.py --task skew``, build/own_checks/column_r13)
stayed well under its 100 ps::

    top          3120 registers     545.4 to    571.5
    u_tile_0     4062 registers     585.3 to    591.8
    u_tile_6     4062 registers     544.9 to    551.5
    func   SS          35616    544.9 ps    591.8 ps    46.9 ps    42.2 ps   310 at 554.6 to 591.8 ps

Flat timing tells the rest. With the tile's own clock tree, tile 0's registers now lie about
30 ps behind the middle of the top's, and casc_in misses hold at FF by 12.5 ps on 29 endpoints,
while setup there improved from -28.5 to -10.4 ps. On eco-r12 the same bits had 2.4 ps of flat
hold. The views leave 0.7 ps of hold there.

The delay buffer gives 22.4 ps at SS but 13.2 ps at FF, where hold is judged, so each ps of hold
spent bought 1.7 ps of setup. With 0.7 ps of hold left at casc_in, anything that trades hold for
setup gives back about 2 ps at most: a later clock at 1.7 ps a ps, or a faster port buffer at
about 2.5 ps a ps (the BUFx4f_R takes 30.0 ps at SS and 12.1 ps at FF). The miss can't be closed
at the column by the tree. It needed more room in the cascade input budget or less setup time at
the tile's casc_in, and it stayed in signoff/pending until the tile took less of the budget.

Budget moved to the tile
------------------------

The tile now closes casc_in at 350 ps (commit 2b97b5d), so the column keeps 50 ps of the
cascade input budget for its port buffer and tile 0's clock balance. The hook delays a cascade
input tile only when it lies more than 60 ps early, the 10 ps it allowed before plus those 50 ps.
The column was rebuilt from the clock tree on the placement of the r13 runs, and the new tree
left tile 0 well inside that, so it got no delay buffer (cts-r14)::

    column_cts_post: 3120 registers at 500.2 ps (498.2 to 502.6), scene slow
    column_cts_post: u_tile_0 registers -16.6 ps from the mean

At the clock tree stage casc_in[23] read -7.4 ps in the flow and casc_in hold +24.4 ps. The
tile's setup time at casc_in[23] fell from 616.3 to 581.8 ps at SS, so the tile gave back 34.5
ps of the 50 there.

The first ECO database (eco-r14b) still missed by 0.8 ps in sign-off, on casc_in[23] alone,
where the flow's extraction gave it +5.3 ps. The ECO stage now treats every path with less than
10 ps of setup in the flow as failing, and it moved the port buffer of casc_in[23] from BUFx4f
RVT to BUFx6f LVT. On the final database (eco-r14) the worst setup path of the whole sign-off
run is another bit into tile 0::

    0.3000    0.8269 v input external delay
    0.0300    0.8592 v input64/Y (BUFx4f_ASAP7_75t_R)
    0.0265    1.4497 ^ u_clock_control.u_clock_gate_0.u_cell/GCLK (ICGx1_ASAP7_75t_R)
    0.0025    1.4761 ^ u_tile_0/clk (mac_tile)
   -0.5737    0.8674   library setup time
              0.0077   slack (MET)

The later tree costs casc_out instead. Tile 7 now lies 2.9 ps early where it lay 21.8 ps early,
so casc_out[20] read -13.7 ps at the clock tree stage. The ECO resized 57 casc_out port buffers to
BUFx6f LVT, and sign-off found no cascade output among its worst setup paths.

Flat timing, with the tile's own clock tree, now passes at casc_in too. Tile 0's registers lie
inside the spread of the top's instead of 20 ps behind it, and the clock spread of the column
fell from 46.9 to 36.9 ps at SS (build/own_checks/column_r14)::

    top          3120 registers     509.5 to    539.0
    u_tile_0     4062 registers     527.6 to    536.3
    func   SS          35616    509.5 ps    546.4 ps    36.9 ps    29.1 ps   310 at 528.6 to 542.0 ps

=========================================  ======================  ============================
figure                                     eco-r13                 eco-r14
=========================================  ======================  ============================
tile 0 clock delay                         BUFx6f_ASAP7_75t_R      none
tile 0 registers from the mean, hook, SS   +0.6 ps                 -16.6 ps
casc_in[23] at 4_1, flow                   -21.0 ps                -7.4 ps
casc_in hold at 4_1, flow                  +6.4 ps                 +24.4 ps
setup at casc_in, func SS                  -13.0 ps, 3 misses      +7.7 ps (casc_in[24])
hold at casc_in, func FF                   +0.7 ps                 above 14.7 ps
flat setup, func SS                        -10.4 ps, 10 misses     +3.7 ps (casc_in[24])
flat hold at casc_in, func FF              -12.5 ps, 29 misses     +9.1 ps
flat clock spread, SS                      46.9 ps                 36.9 ps
=========================================  ======================  ============================

The setup and hold rows without "flow" or "flat" are from the whole sign-off runs. At FF the
five worst hold paths of eco-r14 (10.2 to 14.7 ps) are all inside the top, so casc_in has more
than 14.7 ps. The flat worst hold at FF is now ahb_hsel into u_config.data_valid (+3.5 ps, +13.3
ps by the views), on the write path whose hold buffer the ECO resized.
