Column clock mux placement
==========================

fab_clk and scan_clk meet in one mux in the top (u_clock_control.u_clock_mux), whose output is
the root of the whole tree. Both clock pins sit on the south edge. In final-r3 and final-r4 the
mux was left to the placer, and the tree builder drew it to (3.4, 246.5), half way up the west
strip. scan_clk then reached it over 570 ps of slew buffers. The derates charge that length to
every input in shift mode, so shift hold failed at the cascade input (sign-off timing run on
final-r4)::

    FAIL  slack        33 of 36 items passed, 68 s
            fail hold/shift/SS: -0.025299 ns (at least 0), casc_in[24] to u_tile_0/casc_in[24]; 48 of 8840 endpoints miss, by 0.2185 ns in all
            fail hold/shift/TT: -0.02015 ns (at least 0), casc_in[23] to u_tile_0/casc_in[23]; 39 of 8840 endpoints miss, by 0.1864 ns in all
            fail hold/shift/FF: -0.015456 ns (at least 0), casc_in[23] to u_tile_0/casc_in[23]; 86 of 8840 endpoints miss, by 0.2882 ns in all

flow/scripts/column_cts_pre.tcl now places the mux and its select inverter in the first row of
the south band, between the two clock pins, and fixes them before the tree is built. The scan
clock then needs no long wire, and both clocks share the whole tree below the mux. In the same
run (final-r5) we removed the extra buffer on tile 0's clock that final-r3 and final-r4 had
carried.

The sign-off timing run on final-r5 passed every hold check, in both modes. Its only fail was
setup on two AHB-Lite write paths, which column_eco.rst takes up::

    FAIL  slack        35 of 36 items passed, 82 s
            fail setup/func/SS: -0.006118 ns (at least 0), ahb_hwdata[2] to u_config.coef_data[21]$_DFFE_PP_/D; 2 of 8848 endpoints miss, by 0.007239 ns in all

=========  ==================  ===============  ===============  ===============
run        clock mux           shift hold SS    shift hold FF    func setup SS
=========  ==================  ===============  ===============  ===============
final-r4   placer, (3.4,       -25.3 ps,        -15.5 ps,        +3.9 ps
           246.5)              48 endpoints     86 endpoints
final-r5   fixed in the south  passed           passed           -6.1 ps,
           band                                                  2 endpoints
=========  ==================  ===============  ===============  ===============

Figures are from build/mac_column/signoff_timing4.log and signoff_timing5.log, with the column
files that landed in commit b61617b. The setup loss of final-r5 came from hold cells on the AHB-Lite write
data, not from the mux.
