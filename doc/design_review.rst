Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only the
requirements and the plan. A second round of cases was read from the plan later. Each row
gives the failing case, its severity, what was changed, and the test or run that covers it.
The covering item is named as it stands in the testbenches (``+test=`` runs) or in the
sign-off configuration.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A single 27x27 Booth array has 14 rows and 54 columns, but four independent 9x9
       products need 20 rows or 72 columns, so the fourth lane has no rows and the virus run
       would give 48 products a cycle.
     - high
     - The multiplier is built from sub-multipliers with their own Booth rows and output
       columns, kept apart in M9 and M18 and summed in M27 and for the fp32 significand.
     - column bench ``virus`` (FIGURE products_9x9_per_cycle = 64), ``m27``, ``m18_m9`` and
       ``fp16_bf16``
   * - R2
     - With signed A = D = -2^26 the 27-bit pre-adder sum wraps to 0, and so does unsigned
       2^26 + 2^26.
     - high
     - With the pre-adder on, A and D are narrowed to 26 bits and the sum is kept in a
       28-bit signed lane, which holds every sum and difference of signed or unsigned inputs.
     - column bench ``m27`` (pre-adder at both ends, signed and unsigned, add and subtract)
   * - R3
     - FP32 a x b + c uses all 96 operand bits, so per-cycle controls had no bits left.
     - high
     - The ``op_ctrl`` port gives each block 8 control bits a cycle, staged with the
       operands in every mode. The specification says how the coefficient replaces an
       operand in each mode.
     - column bench ``m27``, ``m18_m9`` and ``fp16_bf16`` (replacement on every cycle)
   * - R4
     - After a change from a floating-point to an integer mode, two results and two chain
       values would fall into one cycle. A configuration reset during fp traffic does the
       same.
     - high
     - Drain rule: the first two integer-class operands after a floating-point one are
       discarded. The specification gives what ``res_data`` and the chain show.
     - column bench ``modes`` (changes both ways with the cascade on) and ``resets``
   * - R5
     - The latency table counted register stages in its rows and edges in its totals.
     - medium
     - One counting rule (edges from sampling to launch): 8 for integer and 10 for
       floating-point modes, plus 1 or 3 for each further block.
     - column bench ``latency`` and tile bench ``latency`` (every mode, +1 and +3 a block)
   * - R6
     - A closed tile gate stops the tile's reset, its coefficient writes and a chain
       passing through it.
     - high
     - The gate opens for enabled blocks, for a chain that passes through, during either
       reset and one cycle after, and for a coefficient write due on the next edge.
     - column bench ``resets`` and ``gates``
   * - R7
     - A size bar of 48,000 cells let a tile three times the estimate pass.
     - medium
     - The locked bars are 32,000 and 13,400 cells, twice the estimates.
     - sign-off ``size`` at each level
   * - R8
     - 24,000 cells and 2,900 scan flops start at 60% in the first outline.
     - medium
     - The outline is derived again from the first synthesis at 54% (see the plan).
     - the tile's floorplan check
   * - R9
     - The first IR split left the column grid less than a strong grid reaches.
     - high
     - Split 0.6% for the tile and 1.8% for the column grid at the workload's power, 2.4%
       in all (3% at 1.25 times).
     - sign-off ``ir`` at both levels, IR maps per rail
   * - R10
     - A 475 um column does not repeat the bump checkerboard for a column stacked on it,
       and straight M9 straps cannot sit under a checkerboard.
     - high
     - Column height a whole number of 100 um, M9 carries interleaved VDD and VSS straps,
       each bump is the points of its own rail's straps inside its footprint.
     - the column's floorplan check; sign-off ``ir`` with those sources

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Tile 3's gate closes as soon as a configuration write disables both blocks, so
       accepted operands freeze inside and their results appear when the tile is enabled
       again, perhaps in another mode. A configuration reset gives the tile about four edges,
       fewer than the floating-point pipeline needs.
     - high
     - The gate stays open for 12 cycles after its enable condition last held. Operands that
       enter meanwhile are disabled, so they write zero results and change no sum, and the
       first operand after the block is enabled again starts a new sum.
     - column bench ``gates``
   * - S2
     - Blocks 12 to 15 only pass the chain to a column stacked above, and the gate rule sees
       no user above block 11, so tiles 6 and 7 close and ``casc_out`` freezes.
     - high
     - A tile stays clocked while any of its blocks is enabled or has ``casc_en``, whether or
       not a block above reads the chain. A rule that looked for a chain user above (such as
       a ``casc_out_en`` bit) still left stale chain values for some cycles when a user was
       enabled later above gated pass-through tiles, which the testbench showed.
     - column bench ``gates`` and ``chain_wake``
   * - S3
     - An integrator who puts the column's origin on a VDD bump centre shifts every bump
       25 um in x and y from the positions that the grid and the IR run used.
     - high
     - The integration notes and the plan state that the origin lies 25 um west and 25 um
       south of a VDD bump centre.
     - the column's floorplan check (bump positions against the outline)
   * - S4
     - The port budgets did not say whether they count from the clock port or from the
       register clock. Counted from the port, 200 ps of insertion delay takes most of the
       ``casc_out`` budget; counted from the register clock, the fabric must match that
       latency.
     - medium
     - Budgets count from the mean clock arrival at the column's port registers, as sign-off
       measures them. The integration notes give the column's insertion delay at each corner,
       which the fabric's clock to its own port flip-flops must match.
     - sign-off ``clocks`` and ``sdc`` at the column; the flat-timing script

Release 1.1 review
------------------

The plan's section on release 1.1 was reviewed before the work on it. Each row gives the case
that would fail, what release 1.1 does about it, and the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A tile clock gate whose enable is registered once more beside the gate opens one edge
       late. With tile 3 idle, a coefficient written on edge D reaches the gate's register at
       D+1 and the gate first passes D+2, so the entry is never written; a configuration write
       that enables a block loses the operand sampled on D, and a reset one edge long never
       reaches the tile.
     - high
     - The enable logic is the RTL's, unchanged. Only the gate moves to its tap beside the
       tile's clock pin, and the layout sizes it up (ICGx3 LVT). The enable path from the
       configuration registers to the gate at its tap is timed by sign-off like any other.
     - column bench ``gates`` (coefficient writes and a mode change to a gated tile),
       ``resets`` and ``capture`` (a reset one edge long into capture mode); sign-off
       ``slack`` (run whole-4: the gate enables at +81.6 ps of setup at SS and +268.4 ps of
       hold at FF)
   * - C2
     - One clock gate per coefficient bank, with the feedback multiplexers of the bank
       removed, writes every entry of the bank: after COEF[0][0] = 5 and COEF[0][1] = 10,
       entry 0 also holds 10.
     - high
     - Bank gating is left out of release 1.1 (C3). A later bank gate has to be one per
       entry, enabled by a write to that entry or by the configuration reset.
     - nothing in release 1.1
   * - C3
     - A bank gate opens only for an AHB-Lite write, so under the power-virus workload, which
       runs with every clock gate open, it would be closed, and its 2.8 mW would leave the
       drop sign-off or could not be counted.
     - high
     - Bank gating is left out; the virus workload and its power stay as the requirements
       define them.
     - nothing in release 1.1 (the power and drop sign-off run the virus as before)
   * - C4
     - A mean arrival of 450 ps at SS cannot halve the port hold padding. The derate term is
       0.1 times the insertion, which falls only from 53 to 45 ps at SS and from 33 to 28 ps at
       FF, and port registers on short branches would arrive some 170 ps before the tiles.
     - medium
     - The hold target is lower area and power than release 1.0, with the need of each input
       derived. The top's register branches are delayed to their tile's registers at SS and
       FF, and most of the padding went with the repair after global routing, which had
       padded ends that already met hold.
     - runs/port_hold.rst (need against padding); runs/release_1_1.rst (hold buffers, flat
       clock spread)
   * - C5
     - The fabric's port flip-flops are balanced to the column's insertion within 30 ps, and
       the new tree moves it by more than that, so a fabric built to release 1.0 loses hold at
       the column's outputs.
     - medium
     - The integration notes and the README give the new insertion and reference register per
       corner as a change from release 1.0.
     - doc/integration.rst; ``make views-timing`` against the new reference

Release 1.2 review
------------------

The plan's section on release 1.2 (spare cells and a metal-only change) was reviewed before the
work on it, from the requirements, the plan, the sign-off command's help on ``frozen``,
equivalence and ECOs, the flow settings, the scan, clock and ECO scripts, the floorplan check,
the ASAP7 Liberty of the spare types and the release 1.1 records; the review ran no flow. Each
row gives the case that would fail, what release 1.2 does about it, and the run or test that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Plain spare flops (DFFHQNx1) made after global placement are flops outside scan, which
       the tile's floorplan check counts and fails; a scan flop left off the chains fails the
       chain check instead, and a change that needs state would leave a flop outside full
       scan.
     - high
     - The spare flop is the design's scan flop (SDFHx1), its scan enable on ``scan_en`` and
       its D tied low, made before scan stitching and stitched by location with the other
       flops; a change that uses it rewires only D and Q.
     - the floorplan check on the placed tile (``make tile-floorplan-check``, in ``make test``);
       the 16-chain scan shift simulation of the own checks, which counts every chain bit;
       ``scripts/spare_cells.py``, which fails on a spare flop off the chains
       (``make case-spare-cells``)
   * - S2
     - A spare flop with a tied clock pin is an unclocked register, which the placement checks
       and sign-off's ``constrained`` fail; clocked, each flop draws power under the virus.
     - medium
     - Each spare flop is clocked from the clock net of its nearest functional register. The
       column's power target is release 1.1's 90.38 mW plus the spares' own power from the
       power report.
     - sign-off ``constrained`` and ``power`` at both levels; the spare power that
       ``scripts/spare_cells.py`` sums from the power report, and the power goal in each
       level's sign-off configuration
   * - S3
     - A cone resynthesized against the whole library uses types that no pool holds (an AND3
       or an OA21, say), and a new cell breaks ``frozen`` base_layers.
     - medium
     - The cone is resynthesized against a library reduced to the pool's combinational
       types, proved equal to the cone it replaces, and the ECO stage fails with a list when a
       type has no free spare within reach.
     - the trials of two resynthesized cones in the top (runs/release_1_2.rst: the first missed
       setup by 136.9 ps and, on release 1.2's databases, by 198.7 ps, when its gates went by
       the far drivers of its inputs into two pools; counted from the cell that it replaces it
       passed there with ``frozen``, run trial4-c1; the second passed);
       ``make eco-cone-cases`` (a foreign type, too many gates of a type, a swapped gate) and ``make
       case-eco-patch-reach`` (no spare within reach), both in ``make test``
   * - S4
     - A tile change judged at the tile alone: the column's sign-off reads the release tile's
       GDS and timing views, so a change that moves a port's timing (``casc_in`` closes by
       2.8 ps in the column) is never seen at the top.
     - medium
     - A tile change is accepted only when a column variant that reads the changed tile's GDS
       and views passes too, with ``frozen`` against the release column and ``levels`` on the
       tile's variant run.
     - the column variant run of the tile trial (runs/release_1_2.rst): SIGNOFF PASS with
       ``frozen`` against the release column's sign-off database and ``levels`` on the tile's
       variant run (run trial4-a)
   * - S5
     - The router moves neighbours and clock trunks whatever their wire type, and ``frozen``
       does not compare wires; the top trial's net lies beside the clock mux and the trunk's
       start, where setup and hold close by about 3 ps.
     - medium
     - The ECO stage holds every other net as special wiring in a session of its own, routes
       only the changed nets and splices their wiring into the patched DEF; a comparison with
       the release DEF fails unless the nets whose wiring differs are exactly the patch's
       changed nets.
     - ``scripts/def_splice.py compare`` in every ECO stage run (``nets rerouted`` in
       runs/release_1_2.rst) and its cases (``make eco-check-cases``, in ``make test``)

Also raised with it: a pool with every type and the LVT copies holds 19 cells, not 16; the ECO
stage must clear a spare's dont_touch before it reconnects it (it does); and runs/signoff.csv is
to be renewed before the whole run, since the top's cell area moves by more than the record's
2%.

Release 1.3 review
------------------

The plan's section on release 1.3 (a change of function made in the metal layers alone) was
reviewed before the work on it, from the requirements, the plan, the interface specification,
the RTL of the AHB-Lite slave and of the operand stage, the sign-off command's help on
``frozen``, equivalence and the RTL checks, the sign-off configurations and the release 1.2 run
record. All six findings were accepted and the plan was changed. Only the tile's part of
release 1.3 is built, since the top's part needs new base layers (the plan, section Release 1.3,
Outcome of the fit). The last column gives what covered each finding and its result, and names
what could not run without the top's part.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by, and result
   * - E1
     - A decode in the data phase alone cannot make 0x044 answer OKAY. A word read of 0x044 is
       none of BLOCK_CFG, INFO and COEF, so ``refused`` is set in the address phase,
       ``error_first`` is registered and the slave answers ERROR with ``hrdata`` forced to 0. A
       word read of 0x844 and a halfword read of 0x044 leave the same data-phase registers as the
       word read of 0x044, and both must still answer ERROR.
     - high
     - 0x044 leaves ``refused`` in the address phase through a compare of ``ahb_haddr[11:2]``,
       counted in the draft patch and timed on the AHB-Lite input path into ``data_valid`` and
       ``error_first``. STATUS is selected in the data phase as a taken transfer that is none of
       BLOCK_CFG, INFO and COEF.
     - The column bench's ahb run (reads and writes of 0x044, 0x844 and 0xC44 at every size)
       passes on the patched column bench (runs bench_column_r1 and bench_column_r2 of
       runs/bench_release_1_3.rst). The ECO stage's timing
       and sign-off ``slack`` of the AHB-Lite input paths were not run, because the top's part
       is not built.
   * - E2
     - With release 1.3's RTL in rtl/ and the base taken from the history, the frozen design's
       RTL no longer rebuilds its own database, a ``git clone --depth 1`` stops at the base
       target, and CI builds and proves a design that will never be made.
     - high
     - rtl/, tb/ and the flow scripts stay release 1.2's. The RTL and bench changes are patches
       in eco/ that make applies to a copy. Each level has its own ECO sign-off configuration
       with the same locked limits, a ``[frozen]`` table and its own targets.
     - At commit b122057, where release 1.3 is built, rtl/ and tb/ are release 1.2's and the
       changes are patches in eco/release_1_3/. signoff/mac_tile_1_3.toml and
       signoff/mac_column_1_3.toml exist. The tile's passes (run
       t13-1, SIGNOFF PASS, 28 passed). The column's was not run, because the top's part is not
       built.
   * - E3
     - Nothing ties the rebuilt base to the released one. Release 1.2's DEF and GDS are not
       committed, so a rebuild that moves one fill cell by one site keeps every figure within
       the record's 2%. ``frozen`` and the mask list then compare against that rebuild and
       pass, and the metal masks are made for other base layers.
     - high
     - The base build fails unless each level's routed DEF and Liberty views equal run
       whole-8's byte for byte, by SHA-256 digests kept in the run record.
     - At commit b122057 ``make signoff`` checks the rebuilt base against
       runs/release_1_2_layout.sha256 and runs/release_1_2_views.sha256
       (``release-1-2-layout-digests``, ``release-1-2-view-digests``), and
       ``case-release-digests`` was seen to fail on a changed digest. From release 1.2.1 it
       holds the tile to that list's tile lines (``tile-digests``, with ``case-tile-digests``
       seen to fail). The digests are those of the rebuild on this machine (run base-1), because run
       whole-8's own files are not here to read.
   * - E4
     - The rule that a set wins over a clear on one edge cannot apply to ``cfg_drop``, because
       AHB-Lite ends one data phase an edge and a dropped BLOCK_CFG write never ends with a
       STATUS write. For ``err`` it depends on the edge: set from ``error_first`` it meets no
       clear, but set from the refused address phase it meets one when that phase is taken
       behind a STATUS write.
     - low
     - The interface specification names the edge on which ``err`` is set and states that
       ``cfg_drop`` meets no clear. The test of a set meeting a clear aims at ``err``.
     - The column bench's meet case (five refused address phases taken behind a STATUS write
       that clears ``err``, where the set wins) passes on the patched column bench (runs
       bench_column_r1 and bench_column_r2 of runs/bench_release_1_3.rst).
   * - E5
     - The spare flop (SDFHx1) has only a QN output, which is also its scan output. The new
       loads join the net that carries the chain to the next scan input, that net is rerouted,
       and shift hold at FF (+7.4 ps in release 1.2) can move.
     - low
     - The new logic reads QN, and the ECO stage times the rerouted scan nets for hold in shift.
     - Not reached. No spare flop is used, since the tile's change needs none and the top's
       part is not built.
   * - E6
     - With the coefficient index change the tile's ``op_ctrl[3]`` and ``op_ctrl[11]`` reach no
       register, and with the revision field ``ahb_hrdata[16]`` is no longer constant, so
       sign-off's ``structure`` fails on the shared allow lists.
     - low
     - The release 1.3 configurations carry their own allow lists, with a reason for each entry.
     - The tile's own allow list passes ``structure`` (run t13-1). The column's own list is
       written in signoff/mac_column_1_3.toml but has not run on a layout.

Also raised with it: each pool holds one flop, so the two STATUS bits sit in two pools, and in
the release 1.2 trials a cone spread over two pools with an ``ahb_hwdata`` path between them
missed setup by 136.9 and 198.7 ps. The draft patch is therefore timed before the change goes further.
