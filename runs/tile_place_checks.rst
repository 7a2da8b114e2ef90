Tile checks after placement
===========================

CI builds the tile up to detailed placement, and that step must fail on an unconstrained
endpoint, a constraint that matches nothing, an illegal placement or an open supply. The flow
itself only warns of the first two. flow/scripts/tile_place_checks.tcl now runs at the end of
``tile-place`` on 3_place.odb and stops the build on any of them: it reads the flow's
constraints again and counts the lookups that matched nothing, runs check_setup, check_placement
and check_power_grid on VDD and VSS, and looks at every supply pin of every cell.

Its first run, on the clean rebuild of RTL freeze (run freeze), failed::

    FAIL supply_pins: 8 of 52614 supply pins not on their net scan_in_0_buffer/VDD
         scan_in_0_buffer/VSS scan_out_0_buffer/VDD scan_out_0_buffer/VSS scan_in_1_buffer/VDD

The four port buffers that the stitch script makes for the scan ports were created after the
global connection rules had been applied, and so were on no supply net until the final report
connected them. Placement, the tree, repair and the router all ran with those cells unpowered.
The script now ends with ``global_connect``. With that, every check passes, and the final DEF
is equal byte for byte to the one before (the final step had connected them anyway), while the
DEF of 3_place now lists the supply pins of every cell.

Each check was seen to fail once on a bad input kept in tests/cases/flow_checks
(``make -f tools/tools.mk -f tests/cases/flow_checks.mk flow-check-cases``)::

    FAIL sdc_objects: missing_port.sdc: 1 names or lists matched nothing. [WARNING STA-0366]
         port 'op_valid' not found.
    FAIL constrained: 2 kinds of gap. Warning: There is 1 output port missing set_output_delay.
         Warning: There is 1 unconstrained endpoint.
    FAIL supply_pins: 1 of 52614 supply pins not on their net:
         u_block_lo.u_accumulator.acc\[0\]$_SDFFE_PP0P_/VDD
    FAIL placement: DPL-0033
    FAIL grid/VDD: check_power_grid stopped: PSM-0069, 4 faults. [WARNING PSM-0038] Unconnected
         shape on net VDD ...

========================  ===============================  ============================  ======
input                     planted fault                    failing check                 result
========================  ===============================  ============================  ======
freeze, first run         scan port buffers unpowered      supply_pins (8 pins)          fixed
missing_port.sdc          delay on a missing port          sdc_objects                   fails
unconstrained_output.sdc  res_data[0] without delay        constrained                   fails
open_supply.tcl           one flop's VDD off its net       supply_pins (1 pin)           fails
overlapping_cell.tcl      one flop moved onto another      placement, grid/VDD and VSS   fails
freeze, fixed             none                             none                          passes
========================  ===============================  ============================  ======

An unclocked register was not planted: check_setup counts it with the other gaps, in the same
way as the unconstrained output above.
