Integration notes
=================

The column is a hard macro of the fabric, placed 48 times in the device. This page gives what
chip integration needs to place, supply, clock and connect it. The ports and their behaviour
are in the interface specification, and the sizes behind these numbers in the plan.

Placement on the bump grid
--------------------------

The bumps sit on a 50 um grid with VDD and VSS alternating as a checkerboard. The column's
power grid and its IR-drop sign-off assume bumps at (25 + 50i, 25 + 50j) um from the
column's origin, VDD where i + j is even. The column's origin (its lower left corner) must
therefore lie 25 um west and 25 um south of a VDD bump centre, not on it.

The column's height is a whole number of 100 um, so a column stacked directly above another
(the cascade ports abut) sees the same pattern of bumps. Columns are placed in R0 only.

Supply
------

VDD and VSS enter only through the bumps, on the M9 straps under each bump of the same rail.
M8 and M9 hold only power. The column uses no metal above M9 and needs no other supply.

Clock and reset
---------------

``fab_clk`` enters on the south edge. Its root is a buffer next to the pin, followed by the
scan clock mux and the tree up the west strip. The port budgets (operands 560 ps, results
470 ps, AHB-Lite 500 ps, cascade 300 and 900 ps) count from the mean arrival of the clock at
the column's port registers, not from the ``fab_clk`` pin. The fabric's flip-flops that launch
into or capture from the column must be clocked with the same insertion delay, within 30 ps.
The column's insertion delay at each corner is given in the table below.

=========  ==============================================
corner     insertion delay from fab_clk to port registers
=========  ==============================================
SS         493 ps
TT         372 ps
FF         303 ps
=========  ==============================================

These are the mean arrivals at the port registers in the column's whole sign-off run (run r14
of the run table).

``rst_n`` and ``ahb_hresetn`` are synchronous to ``fab_clk`` and must be held low for at least
three cycles. ``scan_mode`` and ``scan_en`` are 0 and ``scan_clk`` is held low in functional
use, and ``fab_clk`` is held low during scan shift.

Cascade between columns
-----------------------

``casc_out`` of a column drives ``casc_in`` of the column above it by abutment. Its pins line
up at the same x on the north and south edges. The two budgets add up to 1200 ps, more than a
period, so the hop closes with a register at each end and no logic between. Blocks of the
lower column that only pass the chain on to the column above must have ``casc_en`` set.

Pin order
---------

The pin order is written by the column's floorplan script and delivered with the LEF.
Operand pins run on the west edge from block 0 at the south to block 15 at the north, each
block's bits in ascending order, and result pins likewise on the east edge. The AHB-Lite,
clock, reset and scan pins are on the south edge.
