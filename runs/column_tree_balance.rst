Column clock tree against the tile's view
=========================================

The column's tree is the stock tree on the clock mux output, built of LVT buffers. The tree
builder balances each tile's clock pin with the top's registers by the insertion delay that the
tile's Liberty view gives for its clock pin, and flow/scripts/column_cts_post.tcl prints the
balance it reached. The views of 17:23 gave 133 ps of insertion at SS, and the tree of final-r10
looked balanced by them::

    column_cts_post: port registers at 484.3 ps, tile registers at 494.6 ps (clock pin + 132.9)

Flat timing of the whole column, each tile with its own netlist and parasitics, told otherwise
(``scripts/flat_timing.py --task skew`` on final-r10, build/mac_column/skew_r10)::

    func   SS          35616    464.1 ps    569.1 ps   105.0 ps    89.0 ps   310 at 556.2 to 563.4 ps
    func SS: clock spread 105.0 ps is above 100 ps

The tiles' registers lay at 555 to 569 ps, about 60 ps behind the top's, because the tile's
routed insertion is about 195 ps and its view had been written without the routed wires. We did
not bend the top's tree to the flat figure, since the hierarchical sign-off reads the views and
would then have seen the tiles 60 ps early. The views were written again from the routed tile
(commit f1e5839), and we built the column's tree again on them (final-r12)::

    column_cts_post: port registers at 546.5 ps, tile registers at 556.5 ps (clock pin + 177.7)

The flat skew of the ECO database (eco-r12, build/own_checks/column_r12/skew) then passed::

    top          3120 registers     510.1 to    545.1
    u_tile_0     4062 registers     549.3 to    555.8
    u_tile_6     4062 registers     538.7 to    545.2
    SKEW_RESULT func SS registers 35616 min 510.1 ... max 556.5 ... spread 46.3

==========  ================  ==============  ==============  ===========  ===========
run         tile view         top registers   tile registers  spread SS    spread FF
                              at SS           at SS
==========  ================  ==============  ==============  ===========  ===========
final-r10   133 ps, unrouted  464 to 500 ps   555 to 569 ps   105.0 ps     50.1 ps
eco-r12     178 ps, routed    510 to 545 ps   539 to 557 ps   46.3 ps      23.4 ps
==========  ================  ==============  ==============  ===========  ===========

The price is at the cascade ports. With the tiles no longer late, casc_in into tile 0 misses
setup by 18.4 ps at sign-off, and by 28.5 ps in flat timing, where the tile's own clock wires are
derated too (column_eco.rst). The eco-r12 figures use the flow's extraction for the top and the
tile's sign-off parasitics.
