# Release 1.3, tile: an operand's coef_index selects entry coef_index mod 8.
#
# Each block decodes op_ctrl[3:0] into its eight coefficient selects with two NOR2 terms that feed
# the AND4 decode gates: ~(op_ctrl[2] | op_ctrl[3]) for entries 0 to 3, and
# ~(op_ctrl[3] | that term), which is op_ctrl[2] & ~op_ctrl[3], for entries 4 to 7. With the
# op_ctrl[3] input of both tied low they become ~op_ctrl[2] and op_ctrl[2], so bit 3 is no longer
# read. The buffers from the op_ctrl[3] and op_ctrl[11] pins stay in place with their outputs
# unloaded. The instance names are those of release 1.2's tile netlist.

# Low block (op_ctrl[3])
pin _40997_ B tie_lo
pin _41004_ A tie_lo

# High block (op_ctrl[11])
pin _39076_ B tie_lo
pin _39083_ A tie_lo
