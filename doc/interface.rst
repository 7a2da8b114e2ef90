Interface of the multiply-accumulate column
===========================================

The column ``mac_column`` holds 16 multiply-accumulate blocks, numbered 0 (south) to 15
(north). Each block takes 96 operand bits and 8 control bits every cycle, multiplies in the
mode that its configuration register selects, adds the product to the chain value from the
block below and, if enabled, to its own accumulator, and returns 74 result bits every cycle.
Blocks 2k and 2k+1 form tile k (``u_tile_k``). All ports are synchronous to ``fab_clk``
except the scan ports in shift mode.

This page is the specification from which the RTL, the reference model and the testbenches
are written. Every number that verification needs is given here once.

Releases
--------

Release 1.2.1 answers OKAY to a transfer refused on the edge that first samples ``ahb_hresetn``
low (Resets), where release 1.2 gave the first cycle of an ERROR response. Release 1.3 keeps the
base layers of release 1.2 and changes the function in the metal layers alone. It differs from
releases 1.0 to 1.2.1 in the three items below, each of which is marked "Added in release 1.3"
where it is specified. Software tells release 1.3 from the others by the ``revision`` field of
INFO. Ports, latency, throughput, clocks, resets of the datapath, clock gates and scan are the
same in every release.

===================================  ===================================  ====================================
item                                 releases 1.0 to 1.2.1                release 1.3
===================================  ===================================  ====================================
INFO bits 19:16 (``revision``)       0                                    1
word transfer at 0x044               outside the map, answered ERROR      STATUS, answered OKAY
``coef_index`` at or above           coefficient value 0                  entry ``coef_index`` mod
``COEF_DEPTH``                                                            ``COEF_DEPTH``
===================================  ===================================  ====================================

Ports
-----

Column ports
~~~~~~~~~~~~

=================  =========  ======  =====================================================
port               direction  width   function
=================  =========  ======  =====================================================
fab_clk            in         1       fabric clock, 1.176 ns
rst_n              in         1       datapath reset, active low, synchronous
op_data            in         1536    operands; block k owns bits 96k+95 to 96k
op_ctrl            in         128     per-cycle controls; block k owns bits 8k+7 to 8k
res_data           out        1184    results; block k owns bits 74k+73 to 74k
casc_in            in         64      chain input of block 0, from the column below
casc_out           out        64      chain output of block 15, to the column above
ahb_hresetn        in         1       configuration reset, active low, synchronous
ahb_hsel           in         1       AHB-Lite slave select
ahb_haddr          in         12      byte address
ahb_htrans         in         2       transfer type
ahb_hwrite         in         1       write when 1
ahb_hsize          in         3       transfer size; only 3'b010 (word) is accepted
ahb_hburst         in         3       burst type; not used, every beat is a single transfer
ahb_hprot          in         4       protection; not used
ahb_hwdata         in         32      write data
ahb_hready         in         1       the bus's HREADY
ahb_hreadyout      out        1       slave ready
ahb_hresp          out        1       0 OKAY, 1 ERROR
ahb_hrdata         out        32      read data
scan_clk           in         1       scan shift clock, 10 ns
scan_mode          in         1       test mode: scan clock, tile clocks on, resets off
scan_en            in         1       scan shift enable
scan_in            in         16      scan chain inputs
scan_out           out        16      scan chain outputs
=================  =========  ======  =====================================================

In functional use ``scan_mode`` and ``scan_en`` are 0 and ``scan_clk`` is held low. In shift
``fab_clk`` is held low. With ``scan_en`` at 0 (capture) the column works as in functional use,
on ``scan_clk``, with both resets held inactive. ``scan_mode`` changes only while ``fab_clk``
and ``scan_clk`` are both low. ``scan_out`` is 0 in the RTL. The scan chains are stitched in
the layout.

Tile ports
~~~~~~~~~~

``mac_tile`` is hardened once and placed eight times. Its ports are driven and loaded only by
the top. Bits of the lower block (block 2k) come first.

=============  =========  =====  ==========================================================
port           direction  width  function
=============  =========  =====  ==========================================================
clk            in         1      gated clock from the top, ``fab_clk`` or ``scan_clk``
rst_n          in         1      datapath reset from the top's reset register
cfg_rst_n      in         1      configuration reset from the top's reset register
cfg_block      in         20     block configuration, bits 9:0 for block 2k, 19:10 for 2k+1
coef_we        in         2      coefficient write enable, one bit a block
coef_addr      in         4      coefficient entry
coef_data      in         27     coefficient value
op_data        in         192    operands of both blocks
op_ctrl        in         16     controls of both blocks
res_data       out        148    results of both blocks
casc_in        in         64     chain input of block 2k
casc_out       out        64     chain output of block 2k+1
scan_en        in         1      scan shift enable
scan_in        in         2      scan chain inputs
scan_out       out        2      scan chain outputs
=============  =========  =====  ==========================================================

``cfg_block`` carries bits 9:0 of each block's configuration register (``BLOCK_CFG``) as
the table below gives them.

Modes
-----

==========  ======  ===========================================================
mode value  name    products
==========  ======  ===========================================================
0           M27     one 27x27 product, with an optional pre-adder
1           M18     two 18x19 products
2           M9      four 9x9 products
3           FP32    one fp32 multiply-add
4           FP16    two fp16 products summed in fp32
5           BF16    two bf16 products summed in fp32
6, 7        \-      reserved; a write of these values leaves the register unchanged
==========  ======  ===========================================================

M27, M18 and M9 are the integer modes, FP32, FP16 and BF16 the floating-point modes. A mode's
class (integer or floating-point) sets its latency.

Operand formats
~~~~~~~~~~~~~~~

Bit ranges are within the block's 96 operand bits. Unlisted bits are ignored.

======  ==============================================================================
mode    fields
======  ==============================================================================
M27     A = 26:0, B = 53:27, D = 80:54
M18     a0 = 17:0, b0 = 36:18, a1 = 54:37, b1 = 73:55
M9      a0 = 8:0, b0 = 17:9, a1 = 26:18, b1 = 35:27, a2 = 44:36, b2 = 53:45,
        a3 = 62:54, b3 = 71:63
FP32    a = 31:0, b = 63:32, c = 95:64
FP16    a0 = 15:0, b0 = 31:16, a1 = 47:32, b1 = 63:48, c = 95:64
BF16    a0 = 15:0, b0 = 31:16, a1 = 47:32, b1 = 63:48, c = 95:64
======  ==============================================================================

Per-cycle controls
~~~~~~~~~~~~~~~~~~

=====  ===========  =========================================================================
bit    name         function
=====  ===========  =========================================================================
3:0    coef_index   coefficient entry (see Coefficient bank)
4      coef_use     the coefficient replaces the a operand of every lane
5      acc_load     the accumulator is not added for this operand (starts a new sum)
6      preadd_sub   the M27 pre-adder subtracts D instead of adding it
7      \-           ignored
=====  ===========  =========================================================================

When ``coef_use`` is 1, the coefficient C (27 bits) replaces the a fields: A = C in M27,
a0 = a1 = C[17:0] in M18, a0 to a3 = C[8:0] in M9, a = {C, 5'b0} in FP32, and
a0 = a1 = C[15:0] in FP16 and BF16.

Integer products
----------------

Each a field is signed when ``sign_a`` is 1 and unsigned otherwise, and each b field follows
``sign_b``. In M27 the D field follows ``sign_a``. All arithmetic is exact on integers; the
accumulator and the chain are 64-bit two's complement, modulo 2^64.

M27 without the pre-adder: A' = A. With ``preadd_en``, A and D are narrowed to their low 26
bits (bit 25 is the sign when ``sign_a`` is 1) and A' = A[25:0] + D[25:0], or A[25:0] - D[25:0]
when ``preadd_sub`` is 1. A' lies between -2^26 and 2^27 - 2 and is never truncated, so a
pre-added lane is 28 bits wide inside the multiplier. The local result is P = A' x B.

M18: p0 = a0 x b0, p1 = a1 x b1, P = p0 + p1.

M9: pi = ai x bi for i = 0 to 3, P = p0 + p1 + p2 + p3.

Accumulator and cascade
-----------------------

Each block has one 64-bit register, the accumulator, which is also its chain output. In an
integer mode every valid operand sets

    acc = P + (casc_en ? chain_in : 0) + (acc_en and not acc_load and not fresh ? acc : 0)

where ``chain_in`` is the accumulator of the block below, or ``casc_in`` for block 0. An
operand is *fresh* when the operand before it at the same block was disabled, discarded, or
in another mode. So the first operand after a block is enabled, and after every mode change,
starts a new sum. ``casc_out`` is the accumulator of block 15.

In a floating-point mode the accumulator takes {32'b0, R}, where R is the fp32 result below.
Floating-point results are not accumulated; ``acc_en`` and ``acc_load`` are ignored.

A disabled block (``en`` = 0) processes every operand as zero in the class of its mode field:
its accumulator takes ``casc_en ? chain_in : 0`` with that class's timing, unchanged, and its
result is 0. A disabled block with ``casc_en`` therefore passes the chain on.

Blocks along a chain may run in different classes. A block with ``casc_en`` reads
``chain_in`` on the same edge in both classes (the chain_in row of the latency table) and
takes the 64 bits that the block below holds on that edge, whichever class wrote them:

===========================  ================================================================
reading block                use of the 64 chain bits
===========================  ================================================================
integer, enabled             added as a 64-bit two's complement integer
floating point, enabled      bits 31:0 are t, an fp32 value; bits 63:32 are ignored
disabled, either class       written to the accumulator unchanged
===========================  ================================================================

Because a floating-point accumulator holds {32'b0, R}, an integer block above a
floating-point block adds R as an unsigned 32-bit integer. A floating-point block above an
integer block reads the low 32 bits of the integer sum as an fp32 bit pattern, with the
usual rules for zero, infinite and NaN inputs. Where the two classes' operand delays are
mixed, the slot that is read follows from these edges alone. ``res_data`` and ``casc_out``
show the results like any others.

For example, if block 4 (M27) holds 0x00000001_3F800000 on the edge on which block 5
(FP32, enabled, ``casc_en``) reads its chain, then block 5 takes t = 1.0.

Floating-point operations
-------------------------

FP32 computes a x b + t, and FP16 and BF16 compute a0 x b0 + a1 x b1 + t, where
t = ``casc_en ? chain_in[31:0] : c`` is an fp32 value. The result R is fp32.

Inputs. An input whose exponent field is 0 is zero (subnormals are flushed). An exponent field
of all ones is infinity when the fraction is 0 and NaN otherwise.

Special results, in this order:

1. A NaN input, or a product of infinity and zero, gives R = 0x7FC00000.
2. Infinities of both signs among the terms (products and t) give 0x7FC00000.
3. Otherwise an infinite term gives infinity of its sign (0x7F800000 or 0xFF800000).

Finite terms. Each nonzero term is an integer significand m with an exponent x, value
(-1)^s x m x 2^x, held in a field of F bits:

=====================  ====  ==================================================
term                   F     m and x
=====================  ====  ==================================================
fp32 product           48    m = ma x mb, x = (ea - 150) + (eb - 150)
fp16 product           22    m = ma x mb, x = (ea - 25) + (eb - 25)
bf16 product           16    m = ma x mb, x = (ea - 134) + (eb - 134)
t                      24    m = mt, x = et - 150
=====================  ====  ==================================================

Here ma is the significand with its hidden 1 (24, 11 or 8 bits) and ea the biased exponent
field. Zero terms take no part. If every term is zero, R = +0.

The terms are added in a window of 52 bits below T, the largest of x + F over the nonzero
terms. For each term, with d = T - (x + F):

    w = (m << (52 - F)) >> d        (all bits shifted out are lost; w = 0 when d >= 52)
    sticky = 1 when any bit was shifted out
    j = w | sticky                  (the sticky bit is ORed into bit 0)

S is the signed sum of the terms' j. If S = 0, R = +0. Otherwise M = |S| is rounded to 24
significant bits, round to nearest with ties to even, at n = bit length of M:

    if n > 24: q = M >> (n - 24), rounded by the bits shifted out; a q of 2^24 after
               rounding becomes 2^23 and n becomes n + 1
    else:      q = M << (24 - n)

The value is then q x 2^(T - 52 + n - 24), so the biased exponent is E = T + n + 74.
E >= 255 gives infinity with the sign of S. E <= 0 gives +0 (results below the smallest normal
are flushed). Otherwise R = {sign of S, E[7:0], q[22:0]}. Every zero result is +0.

Example: t = 1.0 alone has m = 2^23, x = -23 and T = 1, so w = 2^51, n = 52 and E = 127.

With two nonzero terms the window keeps at least four bits below the larger term, and R is
meant to be the exact sum correctly rounded. With three terms R can differ from the correctly
rounded sum, for example when the two products cancel and t lies wholly below the window. The
directed cases in tests/cases/ are checked against exact arithmetic, and each states whether
it must agree.

Results
-------

=====================  ===================================================================
mode                   res_data of the block
=====================  ===================================================================
M27                    {10'b0, acc}
M18, res_sel = 0       {10'b0, acc}
M18, res_sel = 1       {p1[36:0], p0[36:0]}
M9, res_sel = 0        {10'b0, acc}
M9, res_sel = 1        {2'b0, p3[17:0], p2[17:0], p1[17:0], p0[17:0]}
FP32, FP16, BF16       {42'b0, R}
disabled               74'b0
=====================  ===================================================================

A discarded operand has no result of its own (see the drain rule). Each product field holds the
low 37 (M18) or 18 (M9) bits of the exact product, which is exact in two's complement unless a
and b are both unsigned, and then exact as an unsigned number.

Latency
-------

Latency counts clock edges from the edge that samples ``op_data`` and ``op_ctrl`` to the edge
that launches the result on ``res_data``. In every cycle without a result, ``res_data`` is 0.

=============================================  ========  ===============
                                               integer   floating point
=============================================  ========  ===============
result of block k                              8         10
accumulator written                            6         8
chain_in read                                  6         6
fabric's operand delay of each further block   1         3
=============================================  ========  ===============

Rows two and three count edges from the same sampling edge. The fabric delays the operands of
block k by k cycles in integer modes and 3k cycles in floating-point modes, so each block reads
the chain value that the block below wrote from its operands of the previous slot. Block 0 reads
``casc_in`` on the same edges, so ``casc_in`` must carry the column below's ``casc_out`` with
this timing.

Mode changes and the drain rule
-------------------------------

Configuration travels with the operands. An operand uses the configuration register as it
stands after the edge that samples it. Because floating-point operands leave two cycles later
than integer ones, a change from a floating-point to an integer mode would put two results into
one cycle. The rule is:

* The first two operands of the integer class after an operand of the floating-point class are
  *discarded*: they write no accumulator and no result. Their result cycles show the last two
  floating-point results. This holds whether they are enabled or not, and so also after a
  configuration reset during floating-point traffic.
* After a change from an integer to a floating-point mode, two cycles have no result
  (``res_data`` is 0) and the accumulator holds its value.
* Each mode change starts a new sum (the first operand in the new mode is fresh).

A chain whose blocks run in different classes carries the values given under Accumulator and
cascade.

Coefficient bank
----------------

Each block has ``COEF_DEPTH`` entries of 27 bits, held in flip-flops, reset to 0 by the
configuration reset. ``COEF_DEPTH`` is 8. An entry is written over AHB-Lite. An operand uses
the entry as it stands after the edge that samples it, like the configuration. The bank reads
as 0 over AHB-Lite.

An operand with ``coef_use`` selects entry ``coef_index`` mod ``COEF_DEPTH``, so with 8 entries
a ``coef_index`` of 8 to 15 selects entries 0 to 7 (13 selects entry 5). Added in release 1.3.
In releases 1.0 to 1.2.1 a ``coef_index`` at or above ``COEF_DEPTH`` selects no entry and the
coefficient is 0. In every release an AHB-Lite read or write of an entry at or above
``COEF_DEPTH`` is answered with ERROR.

Configuration registers
-----------------------

The slave decodes ``ahb_haddr[11:0]``. Only word transfers at word addresses are accepted.

==============  ============  ======  ===============================================================
address         name          access  contents
==============  ============  ======  ===============================================================
0x000 + 4k      BLOCK_CFG[k]  RW      block k, k = 0 to 15
0x040           INFO          RO      bits 4:0 ``COEF_DEPTH``, bits 12:8 number of blocks (16),
                                      bits 19:16 ``revision``
0x044           STATUS        RW1C    bit 0 ``err``, bit 1 ``cfg_drop`` (see Status register)
0x400 + 64k     COEF[k][e]    WO      entry e of block k, bits 26:0
+ 4e
==============  ============  ======  ===============================================================

Unlisted bits of INFO read as 0. INFO bits 19:16, ``revision``, read 1, so INFO reads
0x0001_1008. Added in release 1.3. In releases 1.0 to 1.2.1 bits 19:16 read 0 and INFO reads
0x0000_1008. STATUS is also added in release 1.3.

BLOCK_CFG fields (unlisted bits read as 0 and ignore writes; reset value 0):

=====  ===========  ==============================================================
bit    name         function
=====  ===========  ==============================================================
0      en           block enabled
3:1    mode         mode value
4      sign_a       a fields and D are signed
5      sign_b       b fields are signed
6      preadd_en    pre-adder on in M27
7      casc_en      add ``chain_in`` (integer) or use it as t (floating point)
8      acc_en       add the accumulator (integer)
9      res_sel      products on ``res_data`` in M18 and M9
=====  ===========  ==============================================================

Responses. A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1
at a clock edge (its address phase). ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is OKAY except
for an ERROR response, which takes two cycles: ``ahb_hresp`` = 1 with ``ahb_hreadyout`` = 0,
then ``ahb_hresp`` = 1 with ``ahb_hreadyout`` = 1. ERROR is given, and nothing is written, for
a size other than a word, an address with bits 1:0 not 0, an address outside the map, a write
to INFO, and a read or write of a coefficient entry at or above ``COEF_DEPTH``. In releases 1.0
to 1.2, 0x044 is outside the map and is answered with ERROR at every size. BUSY and IDLE
transfers get OKAY with no wait. A write to BLOCK_CFG whose mode field is 6 or 7 is answered
OKAY and leaves the whole register unchanged. It is not refused with ERROR, because that
would need a decision from ``ahb_hwdata`` within the data phase's own cycle.

A write's data is taken in the data phase and written on the edge that ends it. ``ahb_hrdata``
is driven in the data phase of a read from the registers as they stand then, so a read right
after a write to the same address returns the new value. An operand sampled on the edge that
ends a write's data phase, or later, uses the new configuration or coefficient.

Status register
~~~~~~~~~~~~~~~

Added in release 1.3. STATUS records two events that software does not otherwise see: an
ERROR response, which the fabric's configuration controller does not pass back for a posted
write, and a BLOCK_CFG write that is dropped because of its mode.

=====  ==========  ==================================================================
bit    name        set by
=====  ==========  ==================================================================
0      err         every ERROR response that the slave gives
1      cfg_drop    every BLOCK_CFG write dropped because its mode field is 6 or 7
=====  ==========  ==================================================================

Writing 1 to a bit clears it and writing 0 leaves it. Bits 31:2 read as 0 and ignore writes.
The reset value is 0. STATUS is answered OKAY for a word read or write at 0x044. Like every
other register it is answered with ERROR at any other size, and 0x045 to 0x047 are refused
for their address bits 1:0. The slave decodes all of ``ahb_haddr[11:2]`` for STATUS, so 0x844
and 0xC44 stay outside the map and are answered with ERROR. Every other response is the same
as in release 1.2.1. For example, a halfword write to 0x044 is answered with ERROR,
writes nothing and sets ``err``.

``err`` is set on the edge that samples the refused address phase, which is the edge after
which the ERROR response's first cycle (``ahb_hresp`` = 1, ``ahb_hreadyout`` = 0) is driven.
``cfg_drop`` is set on the edge that ends the dropped write's data phase. A write to STATUS
clears its bits on the edge that ends its data phase, like any other write.

A read of STATUS returns the bits as they stand in its data phase. If the address phase taken
on the edge that ends that data phase is refused, the read returns ``err`` as it was before
that set, and ``err`` is 1 from that edge on. A read of STATUS whose address phase is taken on
the edge that ends an ERROR response, or on the edge that ends a dropped write's data phase,
returns the bit as 1.

Only one meet of a set and a clear can occur: a refused address phase taken on the edge that
ends the data phase of a STATUS write with bit 0 of the write data at 1, that is, the
transfer right behind the write. The set wins and ``err`` is 1 after that edge. ``cfg_drop``
meets no clear, because it is set and cleared only at the end of a data phase and AHB-Lite
ends one data phase an edge.

===============================================================  ==========================================
on one edge                                                      outcome
===============================================================  ==========================================
a STATUS write that clears ``err`` ends its data phase, and the  ``err`` is 1 (the set wins)
address phase taken on that edge is refused
a STATUS read ends its data phase, and the address phase taken   the read returns ``err`` before the set,
on that edge is refused                                          and ``err`` is 1 after the edge
a STATUS write that clears ``cfg_drop`` and a dropped            cannot occur
BLOCK_CFG write end their data phases
a set or clear on an edge from E+1 to D of a configuration       both bits are 0 after the edge
reset (below)
===============================================================  ==========================================

``ahb_hresetn`` clears STATUS and ``rst_n`` leaves it alone. If the top's reset register first
samples ``ahb_hresetn`` low on edge E and first samples it high on edge D, both bits are cleared
on every edge from E+1 to D, and nothing sets them on those edges. A bit set on edge E itself,
by an address phase refused on it, is therefore 0 from edge E+1. After the reset ``err`` can
first be set on edge D+1, by a refused address phase taken on it.

Resets
------

Both resets are synchronous and active low. The top samples each reset port once, ``rst_n``
in one register for the clock gates and in one register for each tile, and each tile samples
its ``rst_n`` and ``cfg_rst_n`` once more. At the column's ports both resets must be held low
for at least 3 edges.

=================================================================  ===========================
registers                                                          cleared by
=================================================================  ===========================
result staging (``res_data`` of the column)                        ``rst_n``, top
S1 valid, configuration, acc_load, preadd_sub, fresh and discard   ``rst_n``, tile
S2 controls (all but the multiplier inputs and the operand)        ``rst_n``, tile
integer controls of S3 to S5                                       ``rst_n``, tile
multiplier shape of S3 and S4                                      ``rst_n``, tile
floating-point valid and enable of S3 to S7                        ``rst_n``, tile
accumulators (``casc_out`` of the tile)                            ``rst_n``, tile
result controls of S6 and S8                                       ``rst_n``, tile
result registers (``res_data`` of the tile)                        ``rst_n``, tile
configuration registers, STATUS, AHB-Lite state, pending writes    ``ahb_hresetn``, top
coefficient banks                                                  ``ahb_hresetn``, tile
=================================================================  ===========================

A register marked "top" is cleared from the edge after the top's reset register samples the
port low, and one marked "tile" one edge later, from the edge after the tile's own reset
register samples it low. While either reset is registered low in the top, every tile's clock
gate is open.

The data registers have no reset. These are the operand staging, the S1 operand and
coefficient select, the S2 multiplier inputs and operand, the S3 and S4 partial sums, the S5
product and lanes, the floating-point data of S3 to S7 and the S6 lanes. No port shows their
contents after a reset, because every register that marks them valid is cleared.

``rst_n`` leaves the configuration, STATUS and the coefficients alone. ``res_data`` is 0 from
the first edge after ``rst_n`` is sampled low, and ``casc_out`` from the second. If ``rst_n``
is first sampled high on edge D, the operands sampled on edge D are dropped and those sampled
on edge D+1 are the first ones taken.

A tile treats a reset of any length in the same way, including the 1- and 2-edge resets that
the top passes on around a switch into capture (below). On every edge on which the tile's
own reset register is low, its blocks clear the registers above, so a 1-edge reset clears
them exactly as the first edge of a longer one does. Operands in flight are lost, and nothing
sampled before the reset reaches ``res_data`` or ``casc_out`` of the tile. If the tile first
samples ``rst_n`` low on edge E and first samples it high on edge D (D = E+1 for a 1-edge
reset), then:

* the tile's ``res_data`` and ``casc_out`` are 0 from edge E+1 until the first operand taken
  after the reset writes the result register or the accumulator;
* the operands sampled on edge D are dropped and those sampled on edge D+1 are the first
  ones taken;
* the first operand taken starts a new sum and is never discarded, whatever class the
  operands before the reset had.

``ahb_hresetn`` returns every configuration register and coefficient to 0 and leaves the
datapath running, so every block becomes a disabled M27 block and the drain rule applies to
operands in flight. While it is registered low the slave answers OKAY and takes no transfer.
If ``ahb_hresetn`` is first sampled high on edge D, the first address phase taken is on
edge D+1.

In scan mode both resets are held inactive. ``scan_mode`` forces the outputs of the top's
reset registers high, and the registers themselves go on sampling the ports on every edge of
the selected clock. A reset held low across a switch from func into capture therefore acts on
the tiles only for the func edges that remain. If the top first samples ``rst_n`` low on edge
E and ``scan_mode`` rises after edge E+n, each tile samples its ``rst_n`` low on edges E+1 to
E+n only, however small n is. For n = 1, ``res_data`` shows the tile's last result from before
the reset on the first edge after ``scan_mode`` rises. A reset that the top's registers have
already sampled low when ``scan_mode`` falls acts at once. The top's result staging is
cleared, and each tile samples its ``rst_n`` low, on the first edge after ``scan_mode`` falls.

Clock gates
-----------

Each tile has one clock gate in the top. It is open when any of these holds:

* a block of the tile is enabled or has ``casc_en``, so that a chain through disabled blocks
  is valid from the first operand of a block above that is enabled later;
* either reset is registered low;
* a coefficient write to the tile is due on the next edge;
* a BLOCK_CFG write to one of the tile's blocks has just ended its data phase, so that the
  tile's pipeline takes the new mode even while the block is idle;
* fewer than 12 cycles have passed since one of the above last held, so that operands in
  flight drain, the tile's results return to 0, and the tile's reset register sees the end
  of a reset;
* ``scan_mode`` is 1.

A closed gate is never visible at the ports: every result, accumulator and chain value that
the ports show is the one that a free-running clock would give.

Throughput
----------

Every block returns one result per cycle in every mode. With all 16 blocks in M9 the column
produces 64 products of 9x9 a cycle, and in FP32 16 multiply-adds a cycle.

Scan
----

There are 16 chains. Chain k runs from ``scan_in[k]`` through chain k mod 2 of tile k/2 and
then through the top's own flip-flops nearest that tile to ``scan_out[k]``. Shift runs on
``scan_clk`` with ``scan_mode`` and ``scan_en`` at 1.
