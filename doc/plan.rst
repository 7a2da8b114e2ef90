Plan of the multiply-accumulate column
======================================

The column is one of the 48 hard multiply-accumulate columns of a deep-learning FPGA. It holds
16 fracturable blocks stacked from south to north, built as eight copies of one hardened
two-block tile and a top level around them, in ASAP7 at 850 MHz. Operands enter on the west
edge, results leave on the east edge, and a 64-bit cascade runs from each block to the one
above it and on to the column above. What the ports and registers do is specified in the
interface specification. This page gives the structure behind it: the levels, the pipeline,
the floorplan, the clocks and the power grid, with the derivation of their main sizes.

Levels
------

=========  ===============  ====================================  ==================
level      module           instances                             signed off
=========  ===============  ====================================  ==================
top        ``mac_column``   1                                     yes
tile       ``mac_tile``     ``u_tile_0`` (south) to ``u_tile_7``  yes, hardened once
block      ``mac_block``    ``u_block_lo``, ``u_block_hi``        inside the tile
=========  ===============  ====================================  ==================

The top holds the AHB-Lite slave and the configuration registers (``mac_config``), one
operand and one result staging register for each tile (``mac_operand_staging``,
``mac_result_staging``), the scan clock mux and the eight tile clock gates
(``mac_clock_control``, with the wrappers ``mac_clock_mux`` and ``mac_clock_gate``). Each
tile registers both resets once more and holds two blocks. Each block is made of
``mac_operand_stage``, ``mac_multiplier``, ``mac_float``, ``mac_accumulator`` and
``mac_result_stage``.

Block pipeline
--------------

Edges count from the edge t at which the top's staging register samples the operand.

=====  ====================  =================================================================
edge   unit                  work
=====  ====================  =================================================================
t      operand staging       top register beside the west edge
t+1    operand stage         operand, control and configuration registers, drain history
t+2    operand stage         coefficient select, pre-adder, sub-multiplier operands
t+3    multiplier            Booth rows of each sub-multiplier reduced to one pair
t+4    multiplier            pairs combined by mode into one pair for each result
t+5    multiplier            final adders, products registered
t+6    accumulator / float   integer: 64-bit three-input add; fp: alignment in the window
t+7    result stage / float  integer: result register; fp: signed sum of the terms
t+8    result staging / acc  integer: top result register; fp: normalize, round, accumulator
t+9    result stage          fp result register
t+10   result staging        fp top result register
=====  ====================  =================================================================

So the latency is 8 edges for integer and 10 for floating-point modes, within the 9 and 13
that the requirements allow. The chain is read at t+6 in both classes. An integer accumulator
is written at t+6, so a block adds one cycle to the chain, and a floating-point one at t+8,
after three stages, so a block adds three.

Multiplier
~~~~~~~~~~

A single 27x27 Booth array has 14 rows and 54 columns, while four independent 9x9 products
need 20 rows or 72 columns, so the array is built from nine signed 10x11 sub-multipliers. A
low 9-bit piece enters zero-extended and a top piece carries the sign, so one sub-multiplier
serves signed and unsigned operands of every mode. Each reduces its own radix-4 Booth rows to
a biased sum and carry pair (S3). In S4 two groups of four are summed into the two 18x19
lanes, or in M9 one member of each group moves to weight 0 to give the four 9x9 lanes, and in
M27 the two groups and the ninth sub-multiplier are shifted into one 28x27 array. One constant
for each mode removes every bias. The fp32 significand product uses the M27 arrangement and the
fp16 and bf16 pairs the two M18 lanes, all unsigned.

With the pre-adder, A and D are narrowed to 26 bits and their sum keeps its carry, so A' lies
between -2^26 and 2^27 - 2 and the top piece of the 28-bit lane holds it. This is the fix of
the review's finding R2.

Floating-point back end
~~~~~~~~~~~~~~~~~~~~~~~

Exponents, signs and special cases are decoded in S3 to S5, in parallel with the multiplier.
S6 aligns up to three terms in a 52-bit window below the largest term, with the bits shifted
out jammed into each term's lowest bit. S7 adds them. After S7 the sum is normalized, rounded
to nearest even and packed, and the accumulator takes it at t+8.

Clocks, resets and modes
------------------------

``fab_clk`` (1.176 ns) times the datapath and the AHB-Lite port. ``scan_clk`` (10 ns) times
shift. The clock mux at the root selects ``scan_clk`` when ``scan_mode`` is 1. Every tile
flop runs on its tile's gated clock, and the top's own flops on the muxed clock. Two modes are
timed and closed at both levels:

======  =========  =======  ======================================
mode    scan_mode  scan_en  clock
======  =========  =======  ======================================
func    0          0        ``fab_clk``, 1.176 ns
shift   1          1        ``scan_clk``, 10 ns
======  =========  =======  ======================================

Both resets are synchronous inputs, registered once in the top and again in each tile, so
every flop is a plain scan flop. The shortest reset is three cycles: the top's register, the
gate's latch and the tile's register. The gate rule and the drain counter are specified in
the interface specification. The counter's 12 cycles cover the nine tile stages of a
floating-point operand and the tile's reset register.

Port budgets
------------

The column's budgets are the specification's and count from the mean clock arrival at the
port registers. The tile's own budgets are set so that the top's paths into and out of the
tile and the tile-to-tile cascade close:

============  =======  ========  ================================================
tile port     input    output    reason
============  =======  ========  ================================================
op_*, cfg_*,  400 ps   \-        from the top's staging or configuration register
coef_*, rst                      beside the west edge: clock to output and wire
res_data      \-       400 ps    to the top's result staging beside the east edge
casc_in       350 ps   \-        the column's 300 ps, less its port buffer and
                                 the clock balance of tile 0
casc_out      \-       900 ps    as the column's
============  =======  ========  ================================================

A cascade hop between tiles is a register in one tile, the channel, and the three-input add
and register in the next: 1176 - 35 ps of uncertainty leaves 1141 ps, of which the lower tile
keeps 241 ps (1141 - 900) for its clock to output and output wire, and the upper tile 791 ps
(1141 - 350) for its input wire, the add and the setup, which leaves 109 ps for the channel.
At first the tile's casc_in budget was the column's 300 ps. The column then missed setup at
tile 0 by 13 to 18 ps, because its own 300 ps also pays for the port buffer at ``casc_in`` and
for the difference between tile 0's registers and the mean of the column's port registers
(runs/column_cascade_skew.rst). The tile was closed again at 350 ps.

Floorplan
---------

Tile
~~~~

The tile's outline is set from its synthesized cell area after scan at 54% starting
utilization, twice as wide as high, snapped to whole rows and tracks. The netlist synthesized at
RTL freeze has 24,337 cells with 4,062 flops and 3,324 um2, 3,620 um2 after the scan swap. At
54% that asks for 6,704 um2 of core, which snaps to 213 rows of 0.27 um and a core of 117.072 x
57.510 um (6,733 um2, 53.8% at the start) inside a die of 119.232 x 59.670 um. The flop count
is higher than the first estimate of 2,900, because the multiplier registers its sum and carry
pairs at both S3 and S4 and the floating-point back end carries its own exponent pipeline. The
cell count is within 2% of the 24,000 estimate, so ``COEF_DEPTH`` stays at 8.

The block 2k fills the south half of the tile and block 2k+1 the north half. Operand and
configuration pins are on the west edge in front of their block, results on the east edge,
``casc_in`` on the south edge and ``casc_out`` on the north edge at the same x, above the
accumulators, and the clock, reset and scan pins on the south edge near the west corner.
Pins on the west and east edges use M4 and M6, those on the south and north edges M5.

From release 1.2's second build, a west input's port buffer that global placement leaves more
than 30 um from its pin is moved to the core's edge beside the pin before the spare pools are
made (flow/scripts/port_buffers.tcl). The tile's timing model can give the wire between pin and
buffer only as a lumped load on the pin; with 75 um there, it read three operand inputs 5 to
6 ps off flat timing (runs/tile_port_buffers.rst). A moved buffer's wire then counts in the
tile's own power figure instead of the top's.

Column
~~~~~~

Eight tiles stack to 8 x 59.67 = 477.4 um. The column's height is a whole number of 100 um so
that a column stacked on it sees the same bump pattern, so it is 500 um. The remaining 22.6 um
holds a south band of 6.75 um (AHB-Lite slave, clock root, scan pins), a north margin of
4.84 um for the ``casc_out`` buffers, and seven equal channels of 1.578 um between tiles, which
carry only the cascade and the top's straps. The width is the tile's 119.232 um, a west strip
of 10.46 um for the operand staging, the configuration registers and the clock gates, and an
east strip of 4.77 um for the result staging, 134.46 um in all. The east strip is sized from
its cells at 45%. The west strip's cells would fit in 5.6 um, but at that width global routing
asked for 155% of its vertical tracks, because every operand and configuration wire of the
column runs north through it.

Power grid and IR drop
----------------------

The bump grid is the device's: 50 um pitch, VDD and VSS as a checkerboard, bumps at
(25 + 50i, 25 + 50j) um from the column's origin, VDD where i + j is even. The drop limit is
3% from the bumps at 1.25 times the power-virus power, which is 2.4% at the workload's own
power, and 1.5% within a tile (1.2% at the workload's power). It is split from the estimated
drops: 0.6% for the tile, from its supply pins, and 1.8% for the column grid, from the bumps
to the tile pins.

=====  ======  =================================================================
layer  owner   use
=====  ======  =================================================================
M1     both    rails on every row
M2     both    rails on every row, joined to M1
M5     tile    straps across the rows
M6     tile    straps, the tile's supply pins where the top's M7 lands
M7     top     straps over the tiles, on the tile's M6 pins
M8     top     wide straps under the bumps
M9     top     VDD and VSS straps interleaved under the bumps
=====  ======  =================================================================

Clock tree
----------

The root is in the south band, after the scan clock mux. From release 1.1 a trunk runs up the
west strip on M7 and splits in halves to a tap at each tile's clock pin, where the tile's clock
gate sits; each tap also drives the branch of the top's registers beside its tile, which is
delayed to the tile's insertion delay from its timing view (runs/column_clock_trunk.rst).
Release 1.0 used the stock tree on the mux instead. Inside the tile the stock tree builds on LVT buffers up to BUFx16f;
BUFx24 is left out of its list from release 1.2's second build, since leaves of it drew about
0.02 mW each against 0.012 mW for BUFx12 leaves with the same sinks. Skew across the column, tile registers and
the cascade port registers included, must stay within 100 ps.

Scan
----

Each tile has two chains, stitched by location after a first global placement, and the top
adds its own flops nearest tile k/2 after the tile's chain k mod 2, which gives 16 chains. The
top's flops come after the tile's chain, not before it as the first plan had them, so that a
tile's scan inputs stay on the column's scan input ports as in the RTL and the equivalence of
the tile's pins holds without an exception. ASAP7's scan flop has only an inverted output, so
a chain inverts its data at every flop, which the shift simulation accounts for.

Spare cells
-----------

From release 1.2 both levels carry spare cells in their base layers, so that a change of
function after the masks can be made in the metal layers alone.

What a metal-only change may touch: wires and vias on the routing layers (M1 to M6 in the tile,
M1 to M7 in the column) and the connections of cells that are already placed, a spare's tie
connections included. It may not add, remove, move, resize or swap a cell (fill, tap and decap
cells included), change a pin, or touch M8 and M9. A cell that a change leaves dead stays in
place with its output open. Sign-off's ``frozen`` check with ``keep = ["base_layers", "pins",
"pin_order", "outline"]`` against the release database is the acceptance test of every such
change; it does not compare wires, so the ECO stage holds every wire that a change does not
need itself (below).

Mix. A pool holds 19 cells in four rows of about 2 um, so that it fits the top's narrowest
strip. Each type is there for a kind of late change:

==========================================  ===================================================
cells                                       for
==========================================  ===================================================
NAND2, NOR2 (RVT and LVT)                   decode and enable terms
AOI21, OAI21, AOI22, OAI22                  a term added to or taken from an enable or decode
AO22                                        a selection between two sources
XOR2, XNOR2                                 a comparison or an inverted sense
INVx2 (RVT and LVT), INVx4, BUFx2, BUFx4    polarity, drive and a long new connection
SDFHx1                                      a new state bit (the design's scan flop)
TIEHI, TIELO                                the pool's own ties
==========================================  ===================================================

The LVT copies of the small gates are for a change on a path with little slack; there is no
SLVT. The spare flop is the design's scan flop: its scan enable is on ``scan_en``, its D is
tied low, and its scan input and output are stitched into the chains by location like every
other flop, so that full scan holds and a change that uses it rewires only D and Q. It is
clocked from the clock net of the nearest functional register, since a tied clock pin would be
an unclocked register in timing.

Ties. Each pool has its own TIEHI and TIELO cell. NOR2, OAI21 and OAI22 rest with every input
high and the other gates with every input low, so that each spare leaks through its series
stack. Outputs are open. A change reconnects a spare's inputs from its ties to the new nets.

Number and reach. Every standard cell must lie within 20 um (Manhattan) of a pool with every
type in the tile, and within 40 um in the top. In the tile the pools sit on a grid of 6 columns
by 4 lines over the core (117.07 by 57.51 um): the farthest point of a grid cell lies
19.51 / 2 + 14.38 / 2 = 16.94 um from its centre, a pool may sit up to 0.6 um off its grid point
(``SPARE_SLACK``) and the farthest cell of a pool lies about 1.6 um from the pool's centre, which
keeps every reach below 20 um. A 5 by 4 grid would reach 18.9 um before the pool's offset and
extent, above the bound. That gives 24 pools, 456 cells and about 52 um2, against the first
estimate of about 20 pools. In the top the pools go first beside the control cells
(``u_config`` and ``u_clock_control``, the AHB-Lite slave, configuration registers and clock gate
enables in the south band), then along the strips, each next pool at the southernmost bin of
2 um that is still out of reach, until every bin with cells is covered: 20 pools and 380 cells
in release 1.2's first build, 21 pools and 399 cells in its released build and 22 pools and 418
cells in release 1.2.1, each top placed differently, against the first estimate of about 18
pools, since the strips beside the tiles are narrower than a diamond of 40 um.

Placement by the data flow. A change of function lands in control rather than in the
multiplier arrays. In the top the control cells sit together in the south band, so the pools
start there (above). In the tile the control cells (the operand stage's configuration,
coefficient selection and shape, the accumulator's enables, the result stage's selection) are
spread over the whole outline beside the arrays they steer, so the grid that reach needs
already puts a pool within 17 um of each of them; the script only checks that the control
patterns match cells. At both levels a pool keeps out of the densest tenth of the 2 um bins of
the global placement (the multiplier arrays) where free sites within its slack allow. Pools are
made after global placement and before scan stitching (``POST_GLOBAL_PLACE_TCL``), on free
sites found by query, in four adjacent rows, fixed; fill comes after them.

dont_touch. The combinational spares and the pools' tie nets are dont_touch, so that repair
neither uses nor removes them. The spare flops are not, since the tree builder refuses a
dont_touch sink; they are fixed and on the chains. The ECO stage clears a spare's dont_touch
before it reconnects it.

The ECO stage, one per level (``make tile-metal-eco ECO=eco/NAME.eco``,
``make column-metal-eco ECO=...``), starts from the routed release database and a patch, which
is either a hand-written list of connections (``gate``, ``net``, ``pin``, ``open`` and
``redrive`` lines) or a register's cone resynthesized against a library reduced to the pool's
combinational types (``make eco-cone``), proved equal to the cone it replaces before the patch is
written. It maps each new gate onto the nearest free spare of its type within reach, fails with
the list of gates that have none, clears the spare's dont_touch, reconnects the pins and leaves
replaced cells in place with their outputs open. Nearest counts from the cells that the patch
replaces (its ``open`` lines), where the placer put the old cone by its loads and the cone's
input nets already reach; a patch that replaces none counts from the existing cells on each
gate's nets, and a gate inside a new cone from the gates placed before it. It then routes the changed nets only, in a
session from the patched DEF in which every other net is held as special wiring, splices their
wiring into the patched DEF and compares the result with the release: the nets whose wiring
differs must be exactly the patch's changed nets. Held as special wiring, a clock net loses the spacing of
its non-default rule, so the session puts keep-out boxes one pitch wider around every clock
net's shapes on the change's layers, and for the trunk and root nets also on the layers two
levels above and below, leaving M2 and M3 open within 0.5 um of a changed net's pin; the stage
then fails if a clock net's extracted capacitance grows by more than 0.25 fF against the
release's (scripts/eco_clock_load.py). The variant is judged by the full sign-off plus
``frozen`` against the release, in a sign-off configuration of its own. A change of the tile is
taken through the column too, in a column variant that reads the changed tile's GDS and views,
with ``frozen`` against the release column and ``levels`` on the tile's variant run.

RTL freeze
----------

The RTL was frozen in commit 934c8dc. The one change since then is release 1.2.1's, in the
AHB-Lite slave's responses (commit ff49883), which a failing case of the column testbench asked
for. The tile's outline above is fixed in its flow settings, and the column's outline is built
on it. Later RTL changes need a reason from a report, a review or a failing test.

Verification
------------

The reference model is a SystemVerilog package used by both testbenches as the scoreboard.
The column testbench ``mac_column_tb`` and the tile testbench ``mac_tile_tb`` compare every
output on every cycle. The directed floating-point cases in tests/cases are checked against
exact arithmetic by tests/check_fp_cases.py. The project's own scripts cover what the sign-off
command does not: scan shift through all 16 chains, a four-state simulation in which no
control output is unknown after reset, flat timing of the column with each tile's parasitics,
column skew, the tile's utilization, channel width, pin sides, SLVT share at each level and
the IR maps per rail.

Mutants that the benches do not catch, in the draw of the sign-off runs: in the tile, the lost
or inverted reset of a control delay line in the upper block, whose stale bits arrive when
the products and the chain input are zero anyway; in the column, three mutants that only keep
a clock gate open more often (the wake term stuck at 1, the control reset register stuck at 0,
the reset term of the gate inverted), which by the specification changes no port. Their
equivalence proofs did not finish in the sign-off command's time, so they count as survivors.

Release 1.2.1
-------------

Release 1.2.1 is release 1.2 with one change in the top's AHB-Lite slave. A transfer refused on
the edge that first samples ``ahb_hresetn`` low gets no ERROR response, since the configuration
reset is registered low from that edge on (interface specification, Resets). The slave masks
the first ERROR cycle with its registered reset, which is two gates on ``ahb_hreadyout`` and
``ahb_hresp``. A response that began an edge earlier keeps its second cycle.

The change is made in rtl/ and laid out by a new run of the top from the same scripts, so that
the checkout describes the design as built and the specification's testbench runs on it as it
stands. An ECO on release 1.2's spares would have kept rtl/ at release 1.2 with the mend as a
patch to a copy, as the requirements ask of an ECO, and left the specification's column
testbench failing on rtl/. The tile's RTL and scripts are release 1.2's, and ``make signoff``
fails unless its routed DEFs, Liberty views and LEF equal release 1.2's byte for byte (the tile
lines of runs/release_1_2_layout.sha256), so the tile keeps release 1.2's base and metal layers.
The top's layers are new. Ports, pins and their order, outlines, latency, throughput, clocks,
modes and scan are release 1.2's.

Release 1.3
-----------

Release 1.3 changes the column's function after the masks. It keeps release 1.2's base layers
(design of commit 916584c, run whole-8) and changes only metal and via layers, on the spare cells
of the section above. It is the first release whose RTL differs from the RTL that its base layers
were built from. Ports, pins and their order, outlines, latency, throughput, clocks, modes, the
resets of the datapath, the clock gate conditions and the number and length of the scan chains
stay as they are. The interface specification gives each new item fully.

The change
~~~~~~~~~~

=================  ====================================================  ==================================================
item               change                                                reason from the fabric's use
=================  ====================================================  ==================================================
revision           INFO bits 19:16 read 1, where releases 1.0 to 1.2.1   Software tells the releases apart from a read of
                   read 0                                                INFO. A later metal change raises it.
STATUS at 0x044    read and write-one-to-clear, bit 0 ``err`` set by     The fabric's configuration controller posts its
                   every ERROR response, bit 1 ``cfg_drop`` set by       writes and passes no ERROR response back to the
                   every BLOCK_CFG write dropped for a mode field of 6   software, and a dropped mode write is silent, so
                   or 7                                                  software could see neither.
coefficient index  ``coef_index`` at or above ``COEF_DEPTH`` selects     The fabric's compiler steps ``coef_index`` with a
                   entry ``coef_index`` mod ``COEF_DEPTH``, where it     counter over 16 steps, and with an 8-entry bank
                   read 0                                                half of such a loop read zeros.
=================  ====================================================  ==================================================

What it takes from the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coefficient index lands in the tile and the other two items in the top's AHB-Lite slave in
the south band.

=====  ====================================================================================
level  connections and spares
=====  ====================================================================================
tile   one tie connection per block, on the term of ``coef_index[3]`` in the decode of the
       registered bank select, which at ``COEF_DEPTH`` = 8 is tied off
top    a buffer from the net that drives ``ahb_hrdata[12]`` (INFO's count bit, which is
       exactly a read of INFO in its data phase) onto ``ahb_hrdata[16]``, whose tie is
       disconnected
top    an address-phase compare of ``ahb_haddr[11:2]`` for 0x044, which takes STATUS out of
       ``refused`` on the AHB-Lite input path, within its 500 ps budget
top    two state bits on spare flops in two pools, read from QN
top    gates for set, clear, the synchronous clear from ``ahb_hresetn`` and the read
=====  ====================================================================================

The compare has to be in the address phase, because the ERROR response comes straight from the
registered ``error_first`` and nothing decoded in the data phase can undo it. In the data phase
STATUS is selected as a taken transfer that is none of BLOCK_CFG, INFO and COEF, from registers
that the slave already holds. The spare flop has no reset pin, so ``ahb_hresetn`` clears the bits
through their D logic. Its only output is QN, which is also its scan output, so the new logic
reads QN and the rerouted scan nets are timed again for hold in shift.

Each level's patch is drafted from release 1.2's netlist, counted by type against the free spares
within reach (20 um in the tile, 40 um in the top) and timed before anything else. The fit record
(runs/release_1_3_fit.rst) gives the exact counts. If a patch does not fit, the change needs new
base layers, which is recorded and reported. The function is not cut to make it fit.

How it is built
~~~~~~~~~~~~~~~

Release 1.3 is built on release 1.2's checkout, and its make includes and patches in
eco/release_1_3/ run at commit b122057, where rtl/ and tb/ are release 1.2's. There ``make
signoff`` first rebuilds release 1.2's routed databases and fails unless each level's routed DEF
and Liberty views equal run whole-8's byte for byte, by SHA-256 digests kept in the run record
(runs/release_1_2_layout.sha256 and runs/release_1_2_views.sha256). ``frozen`` and the mask list
compare against this rebuild, and only the digests tie it to the released masks. From release
1.2.1 on, the checkout holds the mended slave and the top has new base layers, so make no longer
builds release 1.3, and release 1.3 waits.

The RTL and bench changes are patches in eco/release_1_3/, which make applies to a copy. The copy
is synthesized, and that netlist is the reference for ``equiv``. Each level's layout patch is
written from the change of RTL, by hand or by resynthesis of the changed cones against the pool
library, and committed with its generator. The ECO stage maps it onto spares and routes only the
changed nets with every other wire held. For this release it also has a timing step, which times
the patched paths at SS and FF, in func and in shift, on its own extraction and fails on a miss.
A miss is fixed with spares only (a pool nearer the cone, buffers, the LVT copies), never with a
new cell.

How it is accepted
~~~~~~~~~~~~~~~~~~

Each level has an ECO sign-off configuration of its own (signoff/mac_tile_1_3.toml and
signoff/mac_column_1_3.toml) with the same locked limits, a ``[frozen]`` table with
``keep = ["base_layers", "pins", "pin_order", "outline"]`` against the rebuilt release 1.2
database, its own targets and its own allow lists. The tile's ``op_ctrl[3]`` and ``op_ctrl[11]``
become unread inputs and ``ahb_hrdata[16]`` is no longer a constant output. Each runs the full
sign-off on the patched database: ``frozen``, ``equiv`` against the synthesis of the patched RTL,
``rtl`` against the patched RTL, and ``gatesim`` and the bench checks with the patched
bench. The column reads the patched tile's GDS and views, and its ``levels`` check reads the
tile's ECO run.

The mask list comes from a layer-by-layer comparison of each level's GDS with the rebuilt release
1.2 GDS. Only metal and via layers may differ. The tile's LEF and the pin order of both levels
must be the same files as release 1.2's, and the base's own sign-off configurations must still
pass on the base.

Outcome of the fit
~~~~~~~~~~~~~~~~~~

The tile's part fits. Each block's two coefficient-select terms take their ``op_ctrl[3]`` input
from the nearest pool's TIELO (spare_06 and spare_18, 9.6 to 12.8 um away), which is four pins
and no gate. It has been built and signed off on the rebuilt base.

The top's part does not fit. STATUS needs 21 gates and two flops (the least decomposition we
found is 20 gates), and only one pool, spare_00, lies within 40 um of the AHB-Lite slave's
registers. Seven of the 23 cells found no spare of their type within reach. Mapped once with the
reach relaxed to 75 um, only to measure it, the draft missed setup by 271.2 ps and hold by
4.6 ps. The top's part therefore needs new base layers: at least one more pool within 40 um of
the slave (the south band between x = 95 and 130 um), or a respin of the top. The function is
not cut to fit.

Release 1.3 stays open until the top's part is built, and nothing of it is handed off. The tile's
change must not go out under release 1.2's top, since INFO would still read revision 0 while
``coef_index`` is taken modulo 8, and software could not tell that column from release 1.2.
runs/release_1_3_fit.rst gives the counts and the paths.
