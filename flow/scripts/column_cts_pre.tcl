# Clock wires are estimated on M5, where the trunk runs, not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5
