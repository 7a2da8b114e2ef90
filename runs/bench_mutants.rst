Testbenches against the surviving mutants
=========================================

The whole sign-off runs casc350 (tile) and r14 (column) left these survivors::

    tile    94   rtl/mac_stage_delay.sv:18: 'stage[s] <= '0' stuck at 0, in u_block_hi.u_control.stage
    column  12   rtl/mac_clock_control.sv:52: 'wake[k] = needed[2*k]' stuck at 1
    column  15   rtl/mac_column.sv:61: rst_q stuck at 0
    column  92   rtl/mac_stage_delay.sv:18: 'stage[s] <= '0' inverted, in u_tile_3.u_block_hi.u_control.stage
    column  101  rtl/mac_clock_control.sv:38: '~rst_n' inverted in '~rst_n | ~cfg_rst_n'

Each was answered with a test written from the interface specification, or argued there to
change nothing that a port shows. The design was not changed for any of them.

Lost reset of a control delay line (tile 94, column 92)
--------------------------------------------------------

In the mutated netlists only ``stage[0]`` of the delay line loses its reset. After a reset of
three edges or more the stale control bit meets a zero product, a zero accumulator and a zero
chain, so it writes 0 where 0 already stands, and a run of resets of that length cannot show it.
A shorter reset reaches the tiles in normal use, though: the top's reset registers go on sampling
while ``scan_mode`` forces their outputs inactive, so ``rst_n`` held low across a switch into
capture reaches the tiles for only the func edges that remain. The specification now states what
a tile does with a reset of any length (Resets), and the benches drive such resets:

- The tile bench's run reset_traffic drives 36 ``rst_n`` pulses of 1 to 6 edges in mid-traffic,
  both blocks enabled with ``casc_en`` and accumulation, the classes alternating over all six
  modes. From the reset's end it checks the upper block's results, ``casc_out`` and the first
  accumulation on every cycle, the first included, and it counts the pulses of each length.
  On a copy of the RTL with mutant 94 it fails (``casc_out 3 edges after the reset: expected
  0000000000000000 got 0002b4dd80a55b3c``); with pulses of 3 edges or more only, it passed.
- The column bench's capture run holds ``rst_n`` low for 2 func edges into capture and back
  (tile 5 gated before it), and holds ``ahb_hresetn`` across both switches with a read in the
  first capture cycle and an access on the first edge after release. It catches 92
  (``res_data block 7 expected 0 got 000fffffffffc040000``).

Clock gates left open (column 12, 15, 101)
------------------------------------------

The column bench's model now carries each tile's clock gate cycle by cycle, with the rule of the
specification (Clock gates) and its 12-cycle hold-open, and the run fails on any edge where a
closed tile is not idle. The gates run wakes tile 4 by writes that land 10 to 14 edges after its
last wake, and tile 5 by coefficient writes at the same ages; the resets run starts a reset while
a tile's gate is closed. The model cannot see the RTL's gate, though, and these three mutants
only open gates:

- 12 keeps one tile's gate open, and 15 every gate in func mode, since the control reset then
  counts as held.
- 101 keeps every gate open outside ``rst_n``. During ``rst_n`` the gate stays open through its
  12-cycle count, so every tile takes the reset. An idle tile may then close while already in
  its reset state, and it opens on the edge after the reset ends, when its reset register
  samples high anyway.

The specification says that a closed gate is never visible at the ports. A tile closes only
once both blocks have been disabled without ``casc_en`` for 12 cycles, when every accumulator
and result is 0, so clocking it further writes 0 again. The registers without reset that go on
following the operands (operand, floating-point data, S6 lanes) reach an output only through an
enabled slot or ``casc_en``, and a disabled slot forces the product inputs and the valid bits of
S5 to S7 to 0. An open gate therefore changes only power. A copy of the RTL with all three
mutants, selected in turn, passed every run of the column bench. They stay listed as survivors.

Chain values across classes
---------------------------

The bench had checked chains through blocks of different classes, which the specification left
open. The specification now defines it (Accumulator and cascade): every block reads
``chain_in`` on the same edge in both classes; an enabled integer block adds all 64 bits, an
enabled floating-point block takes bits 31:0 as its addend and ignores 63:32, and a disabled
block with ``casc_en`` passes all 64 bits on. The modes run has eight phases of random mixed
classes along a chain and fails unless all eight combinations of reading class, source class and
enabled or disabled occurred.

Checks seen to fail
-------------------

Seen to fail on a broken copy: the tile's per-cycle and zero-window checks, the first
accumulation check, the pulse count, the column's idle-when-closed check, its write-timing and
capture-gate checks. Never seen to fail: the column's check that all eight class combinations
occurred, its checks for wakes on the 11th to 13th edge and by configuration or coefficient
writes, and its check that a reset met a closed gate.

The mutant counts of the whole sign-off run are in runs/signoff_whole.rst.
