Release 1.3: fit of the change to the spares
=============================================

Before the patches were final, each level's layout patch was drafted from release 1.2's routed
netlist (rebuilt from this checkout, run base-1 in release_1_3.rst), mapped by the ECO stage's patch
step onto the free spares within reach (20 um in the tile, 40 um in the top) and timed through the
changed nets and the cells that they reach, flat, on the flow's own extraction, at SS and FF in
func and shift. The tile's change fits. The top's change does not: it needs new base layers.

Tile: coefficient index modulo 8
--------------------------------

Each block decodes ``op_ctrl[3:0]`` with two NOR2 terms that feed its eight AND4 select gates.
Tying the ``op_ctrl[3]`` input of both terms low (eco/release_1_3/tile_coef_index.eco) makes them
``~op_ctrl[2]`` and ``op_ctrl[2]``. No gate is needed, only four pins on two pools' ties::

    eco_patch: tie_lo of _40997_ from spare_06, 9.64 um
    eco_patch: tie_lo of _41004_ from spare_06, 9.69 um
    eco_patch: tie_lo of _39076_ from spare_18, 12.82 um
    eco_patch: tie_lo of _39083_ from spare_18, 12.23 um
    compare: PASS, 4 nets rerouted, exactly the list; cells, pins, special nets and outline unchanged
    tile_coef_index clock load: PASS. 106 clock nets, 4 changed, largest gain +0.051 fF (limit 0.25 fF)

Wire of the four nets went from 14.46 to 31.63 um. Flat timing through the two decode terms of
each block in all eight tiles (make release-1-3-tile-timing):

======  ======  =====================================================================
mode    corner  worst slack through the changed nets
======  ======  =====================================================================
func    SS      setup +628.1 ps, hold +185.4 ps
func    FF      setup +895.8 ps, hold +74.5 ps
shift   SS, FF  no path (the select registers' data inputs are not timed in shift)
======  ======  =====================================================================

Top: INFO revision and STATUS
-----------------------------

The revision costs no cell: the output buffer of ``ahb_hrdata[16]`` leaves its tie and takes the
net of INFO's count bit 12. STATUS is the rest. The draft (eco/release_1_3/column_status.eco)
accepts 0x044 in the address phase by tying ``haddr[2]`` out of the INFO compare and masking the
write refusal with it (3 gates), selects STATUS in the data phase (6 gates), holds ``err`` and
``cfg_drop`` on two spare flops with their set, clear and reset terms (2 and 5 gates) and ORs them
into read data bits 1:0 (4 gates). With one inverter more for the select, that is 21 gates and
two flops:

===========================  =====  ================================================
type                         draft  free within 40 um of the slave's registers
===========================  =====  ================================================
NAND2 (R, L), NOR2 (R, L)    8      4 in spare_00; 4 more in spare_03 only for cells
                                    east of about x = 116 um
AOI21, OAI21, AO22, OAI22    8      4 in spare_00, the same in spare_03
AOI22                        1      1 in spare_00
INVx2 (R, L)                 4      2 in spare_00 (plus INVx4, XOR2 and XNOR2)
SDFHx1                       2      1 in spare_00; spare_03's at 39.7 um
===========================  =====  ================================================

The slave's registers sit at x = 113 to 117 um on the south edge, between two pools:
spare_00 at (83.4, 1.6) um, 30.2 to 32.7 um away, and spare_03 at (131.8, 25.7) um, 39.7 to 42.4
um away. The next pools are more than 67 um away. Every type that the draft needs twice must
come from both pools, and spare_03 is out of reach for most of the cone, so the patch step placed
16 of the 23 cells and failed on seven::

    eco_patch: FAIL status_select: the nearest free NOR2x1_ASAP7_75t_L, spare_03_NOR2x1_L, lies 72.47 um from (84.21, 1.62) um, beyond the reach of 40 um
    eco_patch: FAIL status_read: the nearest free NAND2x1_ASAP7_75t_R, spare_03_NAND2x1_R, lies 40.69 um from (116.02, 1.49) um, beyond the reach of 40 um
    eco_patch: FAIL status_write: the nearest free NOR2x1_ASAP7_75t_R, spare_03_NOR2x1_R, lies 41.01 um from (116.02, 1.49) um, beyond the reach of 40 um
    eco_patch: FAIL drop_hold: the nearest free AOI21x1_ASAP7_75t_R, spare_03_AOI21x1_R, lies 48.73 um from (107.97, 0.68) um, beyond the reach of 40 um
    eco_patch: FAIL drop_next: the nearest free AO22x1_ASAP7_75t_R, spare_03_AO22x1_R, lies 68.07 um from (87.64, 1.22) um, beyond the reach of 40 um
    eco_patch: FAIL read_0_inv: the nearest free INVx2_ASAP7_75t_R, spare_01_INVx2_R, lies 67.35 um from (75.37, 0.81) um, beyond the reach of 40 um
    eco_patch: FAIL read_1: the nearest free OAI21x1_ASAP7_75t_R, spare_01_OAI21x1_R, lies 68.61 um from (79.41, 2.29) um, beyond the reach of 40 um
    eco_patch: 7 gates have no free spare of their type within reach

A smaller decomposition does not change this. Two state bits need two flops, and the least logic
that we found is 20 gates (address 3, select 6, ``err`` 2, ``cfg_drop`` 5, read 4), against 14 logic
cells and one flop in the only pool within reach of the whole cone.

To see what the draft would cost if it were built, it was mapped once more with the reach set to
75 um, which the spare reach target does not allow (build/ only, not a release). It took spare_00,
spare_03 and spare_01 for all 23 cells, rerouted 50 nets (exactly the patch's list) and added 1,722.9 um of wire.
Its flat timing on its own extraction (make release-1-3-column-timing) misses both ways::

    func   SS      setup  -271.2    _03118_, u_config.data_info$_DFF_P_ -> ahb_hrdata[1]
    func   FF      hold     -4.6    eco_drop_hold, ahb_hwdata[1] -> spare_03_SDFHx1_R
    shift  FF      hold     -4.1    eco_err_hold, ahb_hwdata[0] -> spare_00_SDFHx1_R

The read path runs 68 um out to spare_01 and back to the output buffer of ``ahb_hrdata[1]``. The
timing step stopped the make target there, which shows it failing on a miss::

    flat_timing: FAIL: 37 problem(s); paths in build/release_1_3/timing/column_status_reach75

So the top's part of release 1.3 needs new base layers: at least one more pool within 40 um of
the slave's registers (the south band between x = 95 and 130 um), or a respin of the top. The
function is not cut to fit. The tile's part goes on as a metal-only change (release_1_3.rst).
