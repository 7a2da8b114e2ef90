Tile scan outputs: a net of their own for each port
===================================================

The RTL ties both scan_out bits to 0, and the chains are stitched in the layout, after global
placement (flow/scripts/tile_scan_stitch.tcl). Synthesis drives each bit through a buffer from one
tie cell. The placer's buffer removal takes those two buffers away (``RSZ-0026 Removed 2
buffers``), and from then on both ports hang on one net. The stitch script then hangs the end of
each chain on its port through a port buffer. With both ports on one net, the second chain was
hung on the net of the first. In run main-5 signoff's structure check saw two drivers on
scan_out[0].

The fix gives each port other than the one named after the net a new net of its own name before
a chain is hung on it (in ``drive_port``), so a port's net always carries its own name and only
its own chain. It landed in commit 45b4f65, and since then structure has passed and both chains
have reached their own port.

The stitching script without that step, on the frozen tile (run scanshared,
build/mac_tile_scanshared), fails in another way than main-5 did: the second chain takes over
the port buffer of the first, so both ports show chain 1 and the end of chain 0 drives nothing.
Signoff's structure check passes on that layout, since no net has two drivers, but the
floorplan and scan check finds it::

    FAIL chain/0: 2031 flops to 0 successors after 2031 flops ()
    FAIL chain/1: 2031 flops to 2 successors after 2031 flops ({scan_out[1]} {scan_out[0]})

With the fix (run freeze) the check passes, and the scan shift simulation moved a random
pattern through both chains of the final netlist::

    PASS chain/0: 2031 flops to scan_out[0]
    PASS chain/1: 2031 flops to scan_out[1]
    scan_shift_sim: PASS, 2 chains, 4062 flops

==========  ====================  =============================  ==================
run         scan_out nets         structure (signoff)            chains (own check)
==========  ====================  =============================  ==================
main-5      shared, as then       two drivers on scan_out[0]     not kept
scanshared  shared                pass                           chain 0 open
freeze      one net for each      pass                           both pass
==========  ====================  =============================  ==================

scanshared was signed off for structure only.
