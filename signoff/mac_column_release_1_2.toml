# The parts of the column's configuration that follow release 1.2's RTL and locked bench: the
# outputs that read constant and the bench faults, shared by the release run and its trials

# Register bits that the interface specification gives as reading 0: BLOCK_CFG holds bits 9:0,
# and INFO is a constant with bits 4:0 and 12:8 in use
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[10]", "ahb_hrdata[11]", "ahb_hrdata[13]", "ahb_hrdata[14]", "ahb_hrdata[15]",
  "ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[20]",
  "ahb_hrdata[21]", "ahb_hrdata[22]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]",
  "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]",
  "ahb_hrdata[31]"]
reason = "BLOCK_CFG bits 31:10 and the unused bits of INFO read as 0"

# Bench checks of stimulus coverage, each shown failing once. These checks count events in the
# reference model, which sees only the bench's own stimulus, so no RTL fault can fire them.
# Each patch changes the bench copy that signoff plants the fault in, never the locked bench.

# The modes run must read the chain in all eight class pairings. This copy never disables a block.
[[fault]]
patch = "tests/faults/modes_never_disabled.patch"
fails = "bench:run/test=modes"

# The gates run must wake a tile on edges 11 to 13 after its last wake. This sweep starts at 13.
[[fault]]
patch = "tests/faults/gate_sweep_late.patch"
fails = "bench:run/test=gates"

# A reset in the resets run must meet a closed gate. Tile 3 passes the chain here and stays clocked.
# The patch also drops the power-on reset from the count, which meets every gate closed.
[[fault]]
patch = "tests/faults/resets_gate_open.patch"
fails = "bench:run/test=resets"
