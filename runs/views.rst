Hand-off views
==============

``make views`` writes the views that chip integration takes from both levels into
build/handoff, from the signed-off column (the ECO variant's 6_final) and the sign-off runs in
build/signoff. It first runs ``make column-views``, which writes the column's abstract and its
Liberty models through the flow with flow/scripts/column_views.tcl, one session for each
corner. The tile's views are those that ``make signoff`` already wrote with it.

=====================  ========================================================  =========
file                   contents                                                  size
=====================  ========================================================  =========
mac_column.gds         the column with the eight tiles merged                    57.9 MB
mac_column.lef         abstract: outline, 3,107 signal pins, VDD and VSS on M8    484 kB
                       and M9, obstructions on M1 to M7
mac_column_SS.lib      Liberty model at each corner, routed parasitics of that    8.3 MB
mac_column_TT.lib      corner, tiles by their own models                          8.0 MB
mac_column_FF.lib                                                                 8.1 MB
mac_column.insertion   fab_clk arrival at the port registers and at the           310 B
                       budgets' reference register, by corner
mac_column.v           routed netlist                                            2.3 MB
mac_column_*.spef      sign-off parasitics, SS, TT and FF                        24.2 MB each
mac_column_func.sdc,   constraints of both modes                                 2.8 kB,
mac_column_shift.sdc                                                             1.2 kB
mac_column.pins        pin order by edge                                         104 kB
mac_tile.lef,          the tile's abstract and models                            88 kB,
mac_tile_*.lib                                                                   1.5 MB each
mac_tile.v,            the tile's netlist and parasitics                         3.1 MB,
mac_tile_*.spef                                                                  36.8 MB each
mac_tile.pins          the tile's pin order                                      17 kB
ir/                    drop maps of both levels, at the workload's power and at
                       1.25 times it
=====================  ========================================================  =========

The column's abstract
---------------------

The signal pins keep the layers and places that the floorplan gave them (M4 and M6 alternating
on the west and east edges, M5 on the south and north). The M9 straps are the supply ports of the routed
database already. The view script copies the M8 straps into a second pin of each supply net and
removes the M8 and M9 straps, with their vias, from the session's copy before
``write_abstract_lef``, so that the blocked layers end at M7 and a top can reach the straps from
above. VDD has 63 M8 straps and 14 M9 straps, VSS 62 and 13.

The Liberty models
------------------

Each corner's model is written in a session with only that corner's libraries and the tiles'
model of the same corner, with sign-off's parasitics of that corner. The constraints are the
flow's (scan_en free, so the scan arcs stay in the model), read without their
``set_driving_cell`` lines. The session also writes the clock arrival that a top needs with the
model:

======  ======================  ===================  ===========================
corner  mean at port registers  reference, early to  reference register
                                late
======  ======================  ===================  ===========================
SS      488.4 ps                455.5 to 521.4 ps    u_operand_staging_2 bit 104
TT      369.1 ps                344.4 to 393.8 ps    u_operand_staging_1 bit 44
FF      301.2 ps                280.1 to 322.2 ps    u_operand_staging_7 bit 34
======  ======================  ===================  ===========================

The means lie 2 to 5 ps below the insertion delays of the integration notes, because those
were measured with the driving cell on fab_clk. With it (a scratch session) the SS and FF means
were 493.3 and 303.1 ps.

Read-back
---------

scripts/read_views.py reads the LEF in OpenROAD, each Liberty file in OpenSTA and the GDS in
KLayout, then checks the pin order against the LEF. On the hand-off of this run::

    lef: mac_column 134.46 x 500 um, 3109 pins, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 RVTN RVTP
    lib: mac_column_SS.lib: 3107 ports
    lib: mac_column_TT.lib: 3107 ports
    lib: mac_column_FF.lib: 3107 ports
    pins: 3107 rows against the LEF
    gds: top cells mac_column, 215 cells, 43 layers
    read_views: PASS
    lef: mac_tile 119.232 x 59.67 um, 547 pins, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 RVTN RVTP
    ...
    pins: 545 rows against the LEF
    read_views: PASS

The GDS check wants mac_column as the only top cell, mac_tile among its cells, the top cell's
box equal to the DEF's die area, M1 to M9 and V1 to V8 drawn, and nothing on V9. The bad case in
tests/cases/views (a small LEF whose casc_in[0] stands 1 um east of where its pin order puts it)
fails as it should::

    pins: casc_in[0] at 4 um along the south edge in the pin order, at 5 in the LEF
    read_views: FAIL: 1 problem(s)

The model against flat timing
-----------------------------

scripts/model_timing.py times the column's ports at SS for setup and at FF for hold twice: flat
(the column's and the tile's routed netlists with their sign-off parasitics, loaded as the own
checks load them, with the functional constraints) and through the column's model in a wrapper
with the same constraints. The worst slack of each port group is compared, and the model may read
at most 5 ps better than flat timing.

The first comparison was far off in both directions (setup into the column 426 to 433 ps too
tight, out of it 515 to 533 ps too loose). The wrapper's clock was ideal, and OpenSTA then drops
the model's own clock tree delay (its min and max_clock_tree_path). With propagated clocks the
inputs still read 27 to 34 ps too good at SS and 21 to 22 ps at FF, and ahb_out 16 ps too good.
res_data and casc_out came within 3 ps, but only because two errors cancelled, as below.

The budgets count from the reference register that the SDC picks, and flat timing takes that
register's clock arrival with the derates: late (521.4 ps at SS) for setup and early for hold,
not the mean. We had added the mean to the budgets. The view session now writes the reference
register's early and late arrival into mac_column.insertion, and the comparison adds the late
one to setup budgets and the early one to hold budgets. The model's delay arcs also carry no
derate while its setup and hold arcs do (writing the SS model without derates left the
clock-to-output values unchanged and moved op_data's setup by 35.6 ps). The second comparison had
kept the derates off the model, and its outputs lacked the 5% on clock-to-output, about as much
as the mean arrival took off their required time. A top must therefore apply its own derates,
which then fall on the model's delay arcs alone.

=======  ======  =========  =========  ========================  ==================
check    corner  group      flat       model, mean arrival       model, reference
                                       and ideal clock           arrival (now)
=======  ======  =========  =========  ========================  ==================
setup    SS      op_data    177.5 ps   -248.8 ps                 178.7 ps
setup    SS      op_ctrl    187.4 ps   -239.1 ps                 188.4 ps
setup    SS      casc_in     11.6 ps   -415.3 ps                  12.2 ps
setup    SS      ahb_in      45.0 ps   -388.0 ps                  39.5 ps
setup    SS      res_data   443.4 ps    962.3 ps                 442.9 ps
setup    SS      casc_out    60.2 ps    575.5 ps                  58.3 ps
setup    SS      ahb_out    104.9 ps    637.7 ps                 103.6 ps
hold     FF      op_data     28.7 ps    366.9 ps                  29.6 ps
hold     FF      op_ctrl     30.7 ps    369.3 ps                  32.0 ps
hold     FF      casc_in     18.9 ps    356.1 ps                  18.8 ps
hold     FF      ahb_in      13.3 ps    351.3 ps                  14.0 ps
hold     FF      res_data    51.9 ps   -225.8 ps                  51.9 ps
hold     FF      casc_out    53.5 ps   -223.4 ps                  54.1 ps
hold     FF      ahb_out     63.6 ps   -213.5 ps                  63.5 ps
=======  ======  =========  =========  ========================  ==================

The model now lies between 5.6 ps on the safe side (ahb_in setup) and 1.2 ps on the unsafe side
(op_ctrl hold, op_data setup).

We also wrote the SS and FF models once with the SDC's driving cells left in. The Liberty files
came out identical to those without them, so the writer used here does not count the clock
port's driver into the arcs. Only the measured arrivals moved (SS mean 493.3 ps, late 526.6 ps),
and with those the comparison spread to 10.8 ps safe and 4.7 ps unsafe (res_data setup). The
view script keeps the driving cells out, so that the arrivals it writes start at the pin as the
model does. The check fails as it should on
tests/cases/views/early_reference.insertion, whose SS reference arrival is 100 ps early::

    setup SS op_data: the model reads 101.2 ps better than flat timing
    ...
    model_timing: FAIL: 4 problem(s)

The cascade hop
---------------

Two models stand abutted, casc_out of the lower column wired straight to casc_in of the upper
one, on one fab_clk with the functional uncertainty (35 ps setup, 8 ps hold) and the 30 ps of
clock arrival tolerance between columns of the integration notes added to it, and the functional
derates of 0.95 and 1.05. The hop closes at both corners:

======  ======  ========  ============================================================
check   corner  slack     worst bit
======  ======  ========  ============================================================
setup   SS      116.7 ps  casc_out[24]: 692.1 ps after the clock edge, needed 302.2 ps
                          before the next edge (and 65 ps of uncertainty)
hold    FF       48.6 ps  casc_out[50]: 340.2 ps after the edge, held 253.6 ps (and
                          38 ps of uncertainty)
======  ======  ========  ============================================================

IR drop maps
------------

Sign-off solves the static drop once, at the workload's power. The grid is resistive and each
cell draws a fixed current, so the 1.25 times figures are that drop scaled by 1.25 at every pin,
and not a second solution. Percentages are of the 0.63 V supply.

======  ====  ================  ==================
level   rail  workload's power  1.25 times
======  ====  ================  ==================
column  VDD   3.10 mV, 0.49 %   3.88 mV, 0.62 %
column  VSS   4.24 mV, 0.67 %   5.30 mV, 0.84 %
tile    VDD   1.98 mV, 0.31 %   2.47 mV, 0.39 %
tile    VSS   1.74 mV, 0.28 %   2.18 mV, 0.35 %
======  ====  ================  ==================

Not checked
-----------

- Only SS setup and FF hold were compared with flat timing. The TT model was read back but not
  timed, and neither were the scan ports, rst_n or the shift mode.
- The model is written from the flow's constraints, which time scan_en and leave out setup from
  the scan ports. The writer warns that it drops exceptions with -to, so scan_out is timed for
  setup in the model where the constraints do not time it.
- The delivered SDCs source sign-off's sdc.tcl for the budgets' reference register, which a top
  does not have. A top that times the model gives the budgets plus the reference arrival
  instead.
- The GDS was not compared with the LEF shape by shape, and no DRC or LVS was run on the
  abstract. fab_clk is a signal pin in the LEF, not a clock pin.
- The tile's abstract (unchanged here) has its supply pins on M6 and blocks M6 over the whole
  tile.

Views of run whole-2
--------------------

The figures above come from the views of run r14. ``make views``, ``make views-check`` and
``make views-timing`` were run again on the build of run whole-2 (commit 5e2e357), in the same
clean clone, after its ``make signoff``. The hand-off came to 283 MB: mac_column.gds 60.9 MB,
mac_column.lef 484 kB, mac_column_{SS,TT,FF}.lib 8.4, 8.2 and 8.1 MB, mac_column.v 2.3 MB,
mac_column_*.spef 29.7 MB each, mac_column.pins 104 kB, mac_tile.lef 88 kB,
mac_tile_{SS,TT,FF}.lib 1.5 MB each, mac_tile.v 3.1 MB, mac_tile_*.spef 36.8 MB each,
mac_tile.pins 17 kB, and the drop maps (132 kB). The read-back passed at both levels::

    lef: mac_column 134.46 x 500 um, 3109 pins, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 RVTN RVTP
    lib: mac_column_SS.lib: 3107 ports
    pins: 3107 rows against the LEF
    gds: top cells mac_column, 215 cells, 43 layers
    read_views: PASS
    lef: mac_tile 119.232 x 59.67 um, 547 pins, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 RVTN RVTP
    read_views: PASS

The clock arrivals that the views give (mac_column.insertion)::

    fab_clk SS mean 532.0 early 496.4 late 567.5 reference u_operand_staging_3.op_data_out[178]$_DFF_P_/CLK
    fab_clk TT mean 405.8 early 379.6 late 432.0 reference u_operand_staging_4.op_ctrl_out[3]$_DFF_P_/CLK
    fab_clk FF mean 333.7 early 312.5 late 355.0 reference u_operand_staging_3.op_data_out[16]$_DFF_P_/CLK

The model against flat timing, worst slack by port group in ps, passed within its 5 ps:

=====  ======  =========  =======  =======  ============
check  corner  group      flat     model    model - flat
=====  ======  =========  =======  =======  ============
setup  SS      op_data    183.2    184.1    +0.9
setup  SS      op_ctrl    186.8    182.4    -4.3
setup  SS      casc_in    12.6     16.1     +3.5
setup  SS      ahb_in     12.2     10.3     -1.8
setup  SS      res_data   447.9    447.4    -0.4
setup  SS      casc_out   33.9     30.3     -3.6
setup  SS      ahb_out    97.0     95.6     -1.4
hold   FF      op_data    26.7     27.6     +0.9
hold   FF      op_ctrl    27.0     28.1     +1.2
hold   FF      casc_in    12.3     11.6     -0.7
hold   FF      ahb_in     47.9     49.0     +1.1
hold   FF      res_data   52.7     52.6     -0.2
hold   FF      casc_out   57.3     58.0     +0.7
hold   FF      ahb_out    70.2     70.1     -0.1
=====  ======  =========  =======  =======  ============

The hop from ``casc_out`` of one column into ``casc_in`` of the column above, through two
instances of the model with 30 ps of clock arrival tolerance, closed with +93.9 ps of setup at SS
and +51.7 ps of hold at FF.

The drop maps at the workload's power and at 1.25 times it (worst points, of 0.63 V)::

    column VDD 4.27 mV 0.68 %   x1.25 5.34 mV 0.85 %   at FILLER_613_162 (9.315, 166.05)
    column VSS 4.87 mV 0.77 %   x1.25 6.09 mV 0.97 %   at rebuffer3437 (9.18, 29.16)
    tile   VDD 1.97 mV 0.31 %   x1.25 2.46 mV 0.39 %   at _34745_ (88.695, 2.97)
    tile   VSS 1.53 mV 0.24 %   x1.25 1.92 mV 0.30 %   at clkbuf_4_11__f_clk (103.464, 40.5)
