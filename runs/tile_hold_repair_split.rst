Tile repair after the clock tree: one call for setup and hold
=============================================================

The tree step skips the flow's own repair (``SKIP_CTS_REPAIR_TIMING = 1``), and
flow/scripts/tile_cts_repair.tcl repairs instead, once the constraints are read again with the
port budgets at the mean clock arrival. In run main-4 that repair was written as two calls to
repair_timing, setup first and hold after it. The tile then stood at +28.8 ps of setup slack but
-24.6 ps of hold slack, with 2,979 ps of hold TNS left after the tree. One call with both
margins (setup 0, hold 10 ps) brought hold back to +10.0 ps at the final stage, with 395 hold
buffers after the tree and 148 at global route, and setup unchanged at +35.8 ps. The one-call
form landed in commit 45b4f65.

The logs of main-4 were overwritten by later runs in the same folder. On the frozen netlist we
ran both orders of the two calls again (runs holdsplit and holdfirst, in build/mac_tile_holdsplit
and build/mac_tile_holdfirst, timed with placement parasitics after the tree). Neither left a
hold miss::

    holdsplit:  Found 238 endpoints with hold violations.  Inserted 394 hold buffers.
                worst slack min 10.0, tns min 0.0
    holdfirst:  Found 243 endpoints with hold violations.  Inserted 401 hold buffers.
                worst slack min 10.1, tns min 0.0

So the 2,979 ps of main-4 belong to the two calls as written then, which were not kept, and
the split alone does not explain them. We keep the single call, which has closed hold in every
run since.

==========  =================================  =========  ==========  ========  ============
run         repair after the tree              setup WNS  hold WNS    hold TNS  hold buffers
==========  =================================  =========  ==========  ========  ============
main-4      two calls, as written then         +28.8 ps   -24.6 ps    -2,979    not kept
holdsplit   two calls, setup then hold         +29.1 ps   +10.0 ps    0         396
holdfirst   two calls, hold then setup         +32.3 ps   +10.1 ps    0         402
freeze      one call                           +29.1 ps   +10.0 ps    0         395
==========  =================================  =========  ==========  ========  ============

Only the stage after the tree was rerun for holdsplit and holdfirst; neither was routed or
signed off.
