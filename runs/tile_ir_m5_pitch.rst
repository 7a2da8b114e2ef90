Tile static drop: M5 strap pitch
================================

The tile may take 0.6% of the supply as static drop, measured from its M6 supply pins, where
the column's M7 straps land. The first grid had M5 and M6 straps every 10.8 um for each net. We
had estimated about 1.4 mV (0.22%) for it, but signoff's ir check measured 0.635% on VDD (4.0 mV
at 10.36 mW). The drop was high over the whole tile (2 to 3.5 mV), and worst at the port buffers
along the west edge, 8 um from the first VDD M5 strap. The M1 and M2 rails carry the current
between M5 straps, and at 10.8 um they were the largest part of the path.

We halved the M5 pitch to 5.4 um for each net and left M6 and the supply pins as they were. The
rails are now fed four times as often, each M5 strap carries half the current, and no cell lies
more than 4 um from a strap of either net. The straps take about 13% of the M5 tracks. Signoff
then read 0.298% on VDD and 0.241% on VSS. The change landed in commit 45b4f65
(``TILE_M5_PITCH = 5.4`` in flow/mac_tile/config.mk).

The failing run was main-2 (see README.rst), whose report folder is gone. To keep a report of
the failure, we rebuilt the frozen netlist with ``TILE_M5_PITCH=10.8`` (run m5pitch, in
build/mac_tile_m5pitch and build/signoff_tile_m5pitch). It reads worse than main-2, 0.762%,
because the supply pins follow every second M5 strap of a net, so that run also has half as many
pins (30 VDD squares in place of 55)::

    FAIL  ir           1 of 2 items passed, 168 s
            fail drop/VDD: 0.76175 % (at most 0.6), 4.8 mV at input173 (1.701, 42.93)

The whole sign-off run of RTL freeze (run freeze, build/signoff/mac_tile) reads::

    pass drop/VDD: 0.29984 % (at most 0.6), 1.89 mV at hold1957 (94.311, 4.05)
    pass drop/VSS: 0.24317 % (at most 0.6), 1.53 mV at clkbuf_4_11__f_clk (101.304, 43.74)

==========  =========================  ==========  ==========  =========
run         M5 pitch for each net      VDD drop    VSS drop    power
==========  =========================  ==========  ==========  =========
main-2      10.8 um, 55 VDD pins       0.635%      not kept    10.36 mW
m5pitch     10.8 um, 30 VDD pins       0.762%      0.54%       10.2 mW
main-3      5.4 um                     0.298%      0.241%      10.18 mW
freeze      5.4 um                     0.300%      0.243%      10.19 mW
==========  =========================  ==========  ==========  =========

Not checked: the drop at 1.25 times the power-virus power, which the 0.6% share at the
workload's own power leaves room for, and the drop in the column's grid above the pins, which
the column's own run judges.
