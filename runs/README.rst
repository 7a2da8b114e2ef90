Runs
====

The tile (mac_tile) is built by ``make -f tools/tools.mk tile-place tile-cts tile-route
tile-final`` and judged by ``signoff run signoff/mac_tile.toml``. Each row below is one stage of
one run. Slacks are in ps at the slow corner (hold at the worse of the two corners), TNS is the
setup TNS, overflow is the global placement overflow at 3_place and the global route overflow
after it, DRC counts the router's violations, and area is the cell area in um2 (signoff's count
leaves out the 25 um2 of tap cells that the flow's count includes).

The column "from" gives the files a run was built from:

- a: the tile's constraints and hooks before they landed in commit 45b4f65, in the build folder
  that is now build/mac_tile_prefreeze. Its flow logs are those of its last run (main-5), so
  the figures of the earlier rows come from the table of runs kept in that folder.
- b: the files as committed in 45b4f65.
- c: commit 9f99614 with the RTL-freeze changes (fixed outline, checks after placement, supply
  connection of the scan port buffers, equivalence make include), in build/mac_tile and
  build/signoff/mac_tile.
- d: c with one setting or hook put back as it was before its fix, each in build/mac_tile_NAME,
  to show the failure that the fix removed.

==========  ====  =========  =====  ===  =====  ========  ===  =====  ============================================================
run         from  stage      WNS    TNS  hold   overflow  DRC  area   note
==========  ====  =========  =====  ===  =====  ========  ===  =====  ============================================================
r1          a     3_place    +56.8  0    -10.2  0.099          3,942  First full-size netlist (RTL of 16:29), 25,049 cells, 4,432
                                                                      flops. Ideal clocks, hold before the tree.
r1          a     4_cts      +32.6  0    +10.1                        339 hold buffers.
main-1      a     3_place    +68.4  0    +5.2   0.100          3,764  RTL of 16:41, 24,412 cells, 4,062 flops. Die 119.232 x
                                                                      59.670 um at 54.0%. Floorplan check 27 of 27.
main-1      a     4_cts      +27.6  0    +10.1                 3,788  Tree of 101 buffers, latency 212 to 216 ps, skew 4.7 ps. 479
                                                                      hold buffers.
main-2      a     3_place    +51.6  0    +4.3   0.10           3,737  RTL of 16:44, 24,138 cells, 53.7% at the start.
main-2      a     5_1_grt    +30.4  0    +10.3  0              3,819  120 hold buffers at global route.
main-2      a     5_2_route                               22          Supply pin squares past the outermost M5 straps: 22 'port
                                                                      not drawn' markers (tile_supply_pin_markers).
main-2      a     6_final    +32.6  0    +4.1             0    3,819  25,955 cells, LVT 11.4%, no SLVT. Views and LEF written.
main-2      a     signoff    +38.9  0    +8.3             0    3,794  Timing group passed. Layout group failed on ir, VDD 0.635%
                                                                      against 0.6% (tile_ir_m5_pitch).
main-3      a     6_final    +35.8  0    +10.0  0         0           RTL of 16:58, 24,337 cells. M5 straps at 5.4 um for each
                                                                      net.
main-3      a     signoff                                 0    3,797  Layout group passed, ir VDD 0.298%, VSS 0.241%, 10.18 mW.
                                                                      Decks passed.
main-4      a     4_cts      +28.8  0    -24.6                        Repair after the tree as two calls: 2,979 ps of hold TNS
                                                                      left (tile_hold_repair_split).
main-4      a     6_final    +35.8  0    +10.0  0         0    3,797  One repair call for setup and hold, 395 and 148 hold
                                                                      buffers.
main-5      a     6_final    +35.8  0    +10.0  0         0    3,797  Each scan_out port on a net of its own (tile_scan_out_net).
main-5      a     signoff    +41.5  0    +9.5             0    3,797  Logic, size, timing, layout and decks groups passed. --early
                                                                      partial with every judged check passed.
repro       b     6_final    +35.8  0    +10.0  0         0    3,797  Clean rebuild after the hooks were renamed: final DEF equal
                                                                      byte for byte.
freeze      c     3_place    +73.9  0    +5.1   0.100          3,748  Clean rebuild at RTL freeze, outline fixed. The new checks
                                                                      after placement failed on 8 open supply pins
                                                                      (tile_place_checks).
freeze      c     6_final    +35.7  0    +9.2   0         0    3,822  After the fix: 26,869 cells with taps, 56.8% of the core.
                                                                      Final DEF equal to main-5's.
freeze      c     signoff    +41.5  0    +9.5             0    3,797  Whole run, 26 of 27 checks passed, ir VDD 0.300%, 10.19 mW.
                                                                      record failed: runs/signoff.csv has no row yet.
holdsplit   d     4_cts      +29.1  0    +10.0                        Two calls (setup, then hold) on the frozen netlist: the
                                                                      2,979 ps did not recur.
holdfirst   d     4_cts      +32.3  0    +10.1                        Two calls (hold, then setup): no hold miss either.
m5pitch     d     signoff                                             M5 straps back at 10.8 um: ir VDD 0.762% (4.8 mV at a west-
                                                                      edge port buffer), VSS 0.54%.
pinsuncut   d     5_2_route                               16          Supply pin squares not cut back to the M6 strap ends: 16
                                                                      'Port Not Drawn' markers.
scanshared  d     6_final    +35.7  0    +9.2   0         0           scan_out ports left on one net: floorplan check failed
                                                                      chain/0 and chain/1.
==========  ====  =========  =====  ===  =====  ========  ===  =====  ============================================================

Records
-------

- tile_ir_m5_pitch.rst: M5 straps at 5.4 um for each net, for the tile's 0.6% share of drop.
- tile_hold_repair_split.rst: one repair call for setup and hold after the tree.
- tile_supply_pin_markers.rst: supply pin squares cut back to the M6 strap ends.
- tile_scan_out_net.rst: a net of its own for each scan output before the chains are hung on.
- tile_place_checks.rst: the checks after placement, and the scan port buffers they found off
  the supply.
