Tile sign-off
=============

The whole sign-off of the tile ran on the layout built at RTL freeze (run freeze in the table,
RTL of commit 934c8dc, flow settings of commit 6a67c10), with ``signoff run
signoff/mac_tile.toml --record -j 5``. It took 11 minutes and gave SIGNOFF PASS, with 26 checks
passed and frozen, macros, antenna, rebuilt, levels, goals, faults and record not applicable.
Its figures are the tile's rows of runs/signoff.csv. An earlier whole run on the same layout
failed only on record, before that file had a row for the tile.

Lines from the report::

    PASS  slack        30 of 30 items passed
            setup/func/SS  0.041483 ns, casc_in[23] to u_block_lo.u_float.s6_term1[2]
            output_setup/func/SS  0.067578 ns, u_block_hi.u_accumulator.acc[27] to casc_out[27]
            hold/func/SS  0.030396 ns, op_data[187] to u_block_hi.u_operand.s1_operand[91]
    PASS  clocks       port_skew/func/SS/fab_clk 0.0035 ns (at most 0.0588), mean 0.1862 ns
                       slew/func/TT 26.9 ps (at most 60)
    PASS  power        10.19 mW on the run test=virus, mode func, corner SS
    PASS  ir           drop/VDD 0.29984 % (at most 0.6), 1.89 mV at hold1957 (94.311, 4.05)
                       drop/VSS 0.24317 % (at most 0.6), 1.53 mV at clkbuf_4_11__f_clk (101.304, 43.74)
    PASS  mutants      30 of 30 caught; control 19 of 20 caught
    PASS  coverage     lines 450 of 450, branches 147 of 147
    PASS  drc          ran 258 rules, no marker
    SIGNOFF PASS mac_tile: 26 passed

The worst setup path is the floating-point alignment of the chain input, which starts at the
cascade input's 300 ps budget. The project's own checks on this run: SLVT share 0.0% of 26,013
cells (2,561 LVT), and the drop maps of both rails (``scripts/ir_maps.py``), which agree with
the figures above. The tile's scan shift simulation passed through both chains of 2,031 flops.

Not run on this layout: flat timing with the column, which needs the column's final layout.

Second closure at a 350 ps cascade input budget
-----------------------------------------------

The column's whole runs missed setup at ``casc_in`` into tile 0 by 13 to 18 ps while the tile
kept all of the column's 300 ps budget (runs/column_cascade_skew.rst). The tile's casc_in
budget became 350 ps (commit 2b97b5d), and the tile was rebuilt on it from synthesis (run
casc350, RTL unchanged, outline unchanged). Synthesis gave 24,203 cells. A first whole run
failed only on ``sdc``, because the new budget entry applied to shift mode too, where the
shift SDC keeps 300 ps of a 10 ns period; with the entry limited to func the second whole run
gave SIGNOFF PASS and rewrote the tile's rows of runs/signoff.csv::

    PASS  slack        setup/func/SS  0.022286 ns, casc_in[23] to u_block_lo.u_float.s6_term1[1]
                       hold/func/SS   0.02184 ns, op_data[185] to u_block_hi.u_operand.s1_operand[89]
    PASS  ir           drop/VDD 0.31381 % (at most 0.6), drop/VSS 0.27651 %
    PASS  power        10.25 mW on the run test=virus
    SIGNOFF PASS mac_tile: 26 passed

=====================  ===================  ===================
figure                 casc_in at 300 ps    casc_in at 350 ps
=====================  ===================  ===================
setup, func SS         +41.5 ps             +22.3 ps
hold, worst corner     +9.5 ps (FF)         +5.2 ps (FF)
drop VDD, VSS          0.300%, 0.243%       0.314%, 0.277%
power                  10.19 mW             10.25 mW
synthesized cells      24,337               24,203
=====================  ===================  ===================
