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
- e: commit 2b97b5d, the tile's cascade input budget at 350 ps, rebuilt from synthesis in
  build/mac_tile and signed off in build/signoff/mac_tile (runs/tile_signoff.rst).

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
casc350     e     6_final    +16.7  0    +2.3   0         0           casc_in at 350 ps; 24,203 cells after synthesis.
casc350     e     signoff    +22.3  0    +5.2             0    3,820  First whole run failed on sdc (the new budget entry held
                                                                      shift mode too); with it limited to func, SIGNOFF PASS,
                                                                      ir VDD 0.314%, VSS 0.277%, 10.25 mW.
==========  ====  =========  =====  ===  =====  ========  ===  =====  ============================================================

Column
------

The column (mac_column) is built by ``make column-final`` and ``make column-eco`` and judged by
``signoff run signoff/mac_column.toml``. Slacks are in ps at the slow corner and TNS in ns, from
the flow's report unless the note names sign-off. Hold is the flow's worst hold. Overflow is the
global placement overflow at 3_5, or the global route overflow ("adj" where it is only above the
adjusted capacity, with free tracks left). DRC counts the router's violations, and area is the
top's own cell area in um2 (tiles not counted) or, where a percentage is given, the core
utilization with the tiles. Trial runs that repeat a figure are merged into one row.

The column "from" gives the files a run was built from:

- s: stand-in tile views (a 110.97 x 55.35 um LEF and a scalar Liberty) with the column's hooks
  before commit b61617b, in build/mac_column/orfs_standin.
- r: the tile views of 17:23 (119.232 x 59.670 um, 133 ps of clock insertion at SS) and the
  column files as committed in b61617b, in build/mac_column.
- p: r with the V6 cut pitch in flow/scripts/column_pdn.tcl (column_v6_cut_pitch).
- v: p on the tile views of commit f1e5839, written from the routed tile (178 ps of insertion at
  SS), with the ECO stage flow/scripts/column_eco.tcl; sign-off in build/signoff/mac_column.
- w: v with each chain stitched through its tile first and a delay buffer on tile 0's clock
  (column_cascade_skew), rebuilt from global placement; sign-off in build/signoff/mac_column,
  and the runs with some checks only in build/mac_column/signoff_r13_slack and _logic.
- x: w on the tile views of commit 2b97b5d, which close casc_in at 350 ps, rebuilt from the clock
  tree on w's placement with no delay on tile 0's clock and the ECO's 10 ps setup margin
  (column_cascade_skew). Sign-off in build/signoff/mac_column, the runs with slack and electrical
  only in build/mac_column/signoff_r14_slack and _r14c_slack.

===============  ====  ============  ========  ======  ========  ==========  ===  =====  ==================================================
run              from  stage         WNS       TNS     hold      overflow    DRC  area   note
===============  ====  ============  ========  ======  ========  ==========  ===  =====  ==================================================
synth-1, -2      s     synthesis     +2 est                                       1,210  7,971 cells, 3,122 flops, tile as a black box.
fp-1 to -3       s     2_4 pdn                                                           MPL-0005 (stand-in pins off the M5 tracks), then
                                                                                         PDN-0233 (tile grid empty). Passed on fp-3.
place-2 to -8    s     3_6           -1,193    -678.0            0.098                   Port buffers legalised out of the strip fences,
                                     to +124   to 0              to 0.093                then fences released before resizing.
cts-1 to -4      s     4_1           -86.5     -2.08   -117.2                            Trial trees. The hold repair hit its buffer limit
                                     to +27.3                                            (3,223 to 3,905 buffers).
place-13         s     3_5           +75.2     0       -4.3      0.087            80.1%  Port buffers kept, north band fenced for the
                                                                                         casc_out buffers. Early run partial, every judged
                                                                                         check passed.
real-1, -2       r     floorplan                                                         PDN-0175 (pair order of the tile's pins), then
                                                                                         GPL-0301 (south band closed by soft blockages).
real-3           r     3_6           +52       0                                  92.4%  129.6 x 500 um outline.
cts-r1 to -r5    r     4_1           -159.8    -0.18   -91.1                             Own split branches (gates, registers). The cascade
                                     to -35.5          to +11.1                          ports missed by 35 to 41 ps.
cts-r6, -r7      r     4_1           -15.6     0       +10.0                             Stock tree on the clock mux with LVT buffers
                                     to +11.2                                            (-buf_list), latency 466 ps.
grt-r1           r     5_1 failed                                25,633                  West strip 5.6 um, 155% of the tracks at (4.6,
                                                                                         306.7) (column_west_strip).
grt-r2           r     5_1           +3.5      0       +6.8      4,158 adj               West strip 10.46 um, die 134.46 x 500 um.
final-r1         r     6_final       -1.5      -0.002  +7.8                  0    2,735  Sign-off ir: VSS 4.57% in the north margin
                                                                                         (column_north_straps).
final-r3, -r4    r     6_final       +3.4      0       +12.5                 0           North margin M7 straps. Sign-off: ir VSS 0.90%,
                                                                                         shift hold -25.3 ps (column_clock_mux).
final-r5         r     6_final       -2.6      -0.004  +14.0                 0           Clock mux fixed in the south band. Shift hold
                                                                                         passed, func setup -6.1 ps at sign-off.
final-r6         r     6_final       -8.3      -0.008  +8.6                  0           Setup margin 15, worse, reverted.
final-r7 to -r9  r     5_1, 6_final  -54.2     -0.730  +10.1     1,571 adj   0           Hold margin 10 failed global route (GRT-0116); a
                                                                                         route reserve of 0.15 passed it but made the
                                                                                         coefficient broadcast slow. Reverted.
final-r10        r     6_final       -2.6      -0.004  +14.0     ~4,100 adj  0    2,767  Same as final-r5. Sign-off: setup -6.1 and -1.1
                                                                                         ps, ir passed, drc 21,976 V6.S.1-2-3
                                                                                         (column_v6_cut_pitch).
eco-1            r     scratch ECO   +2.7              +8.8                  0    2,745  Four delay cells removed by name. Sign-off timing
                                                                                         group passed (column_eco).
skew-10          r     flat timing                                                       Clock spread 105.0 ps at SS against 100
                                                                                         (column_tree_balance).
final-r11        p     6_final       -23.5     -0.890                        0           V6 markers 27,146 to 0 in the V6 rules of the
                                                                                         platform's deck (column_v6_cut_pitch). Old views,
                                                                                         so the tree was built again in final-r12.
final-r12        v     6_final       -27.2     -0.145  +7.6      1,771 adj   0    90%    Tree rebuilt on the new views. With the routed
                                                                                         tree's port budgets and extracted wires: -17.3 ps,
                                                                                         21 endpoints, all at the cascade ports.
eco-r12a         v     ECO           -17.3     -0.044  +7.6                  0           15 casc_out port buffers removed. casc_out met,
                                                                                         but sign-off's electrical group failed on
                                                                                         port_buffers (column_eco). Replaced.
eco-r12          v     ECO           -17.3     -0.024  +7.6                  0           20 cascade port buffers resized to BUFx6f LVT.
                                                                                         Three endpoints miss: casc_in[23] -17.3,
                                                                                         casc_out[27] -4.2, casc_in[26] -2.4 ps
                                                                                         (column_eco).
signoff-r12      v     signoff       -18.4     -0.023  +3.9                  0    2,681  Whole run, FAIL: 25 passed, failed structure,
                                                                                         equiv, rtl, slack (casc_in), record. drc passed,
                                                                                         ir VDD 0.75%, VSS 1.14% at 90.84 mW
                                                                                         (column_signoff).
place-r13        w     3_6           +32.4     0       +3.2      0.095            2,005  Chains stitched with each tile's own chain first,
                                                                                         so the tiles' scan_in pins stay on the column
                                                                                         ports.
cts-r13a         w     4_1           -41.5             +14.2                             Tree as before. Tiles 3 to 8 ps early by midway
                                                                                         arrivals. All misses at casc_in into tile 0.
cts-r13b         w     4_1           -21.2             +4.0                              Delay buffer after each early tile's gate, all
                                                                                         eight: casc_out[27] -18.4 ps. Reverted to the
                                                                                         cascade input tile alone.
cts-r13c         w     4_1           -21.2             +4.0                              Tile 0 alone, one BUFx6f RVT
                                                                                         (column_cascade_skew). casc_in hold 6.4 ps and
                                                                                         casc_out +5.0 ps on the written database.
grt-r13          w     5_1           -18.2     -0.051  -3.0      272 adj          2,907  5,061 hold buffers.
final-r13        w     6_final       -11.2     -0.153  -3.4                  0    2,907  30,362 cells, 89.9%. Misses at the cascade ports
                                                                                         only.
eco-r13          w     ECO           -4.2      -0.005  -3.4                  0    2,912  50 cells resized (21 casc_out and 2 casc_in port
                                                                                         buffers, 27 hold buffers beside ports), 103 nets
                                                                                         rerouted. One miss left in the flow, casc_in[23].
so-r13           w     signoff       -13.0     -0.018  +0.7                              slack and electrical only: casc_in[23] -13.0 ps, 3
                                                                                         endpoints; hold +0.7 ps at casc_in. equiv and rtl
                                                                                         alone: passed.
signoff-r13a     w     signoff                                                           Whole run stopped after 2 minutes: crossings found
                                                                                         the 16 scan_in ports into the tiles' scan_in pins
                                                                                         unlisted. Now listed as scheme other
                                                                                         (column_signoff).
signoff-r13      w     signoff       -13.0     -0.018  +0.7                  0    2,696  Whole run, FAIL: 28 passed, record failed on its
                                                                                         stale pending row (since removed), slack open
                                                                                         (casc_in). equiv, rtl and crossings passed; ir VDD
                                                                                         0.81%, VSS 0.90% at 91.09 mW (column_signoff).
flat-r13         w     flat timing   -10.4     -0.067  -12.5                             casc_in into tile 0 misses setup and FF hold flat.
                                                                                         Clock spread 46.9 ps at SS (column_cascade_skew).
cts-r14          x     4_1           -13.7             +14.2                             No tile delayed: tile 0 16.6 ps early, the limit
                                                                                         now 60 ps. casc_in[23] -7.4 ps, casc_in hold +24.4
                                                                                         ps. casc_out[20] -13.7 ps, tile 7 only 2.9 ps
                                                                                         early. 3,757 hold buffers.
grt-r14          x     5_1           -18.4     -0.393  +13.5     2,134 adj        2,944  5,083 hold buffers (the limit).
final-r14        x     6_final       -6.0      -0.034  +14.1                 0    2,944  30,492 cells, 90.0%. 13 misses, casc_out[20] worst.
eco-r14a         x     ECO                                                   15          27 casc_out port buffers resized to BUFx6f LVT but
                                                                                         held in place: 15 M1 shorts and spacing markers in
                                                                                         the north margin, and extraction refused the
                                                                                         layout. Resized cells are now legalised.
eco-r14b         x     ECO           -0.3      -0.000  +14.1                 0           Sign-off slack and electrical only: casc_in[23]
                                                                                         -0.8 ps, 1 endpoint, where the flow read +5.3 ps.
eco-r14          x     ECO           +4.5      0       +14.1                 0    2,946  Paths below 10 ps of setup taken as failing: 64
                                                                                         cells resized (57 casc_out and 2 input port
                                                                                         buffers, 5 hold buffers beside ports), 124 nets
                                                                                         rerouted (column_cascade_skew).
signoff-r14      x     signoff       +7.7      0       +10.2                 0    2,730  Whole run, PASS: 29 passed, casc_in[24] worst at
                                                                                         +7.7 ps. drc passed, ir VDD 0.49%, VSS 0.67% at
                                                                                         91.50 mW (column_signoff).
flat-r14         x     flat timing   +3.7      0       +3.5                              Passes in func and shift: casc_in[24] worst for
                                                                                         setup, ahb_hsel into u_config.data_valid for FF
                                                                                         hold, casc_in +9.1 ps. Clock spread 36.9 ps at SS,
                                                                                         tile 0 inside the top's spread
                                                                                         (column_cascade_skew).
===============  ====  ============  ========  ======  ========  ==========  ===  =====  ==================================================


Clean builds
------------

From here on every run is one ``make signoff NUM_CORES=8 COLUMN_THREADS=8 SIGNOFF_CORES=8``
(``SIGNOFF_CORES="8 --record"`` for the trials) in a fresh clone with build/ linked to an empty
folder, so every stage of both levels is rebuilt from the commit named. Slacks are sign-off's, in
ps, setup at SS and hold at FF; "flat" is the project's flat timing of the column.

==========  =======  ===========================  =================================================
run         commit   result                       note
==========  =======  ===========================  =================================================
clean-1     0e14e01  tile FAIL (rtl, record)      The RTL check failed on 202 registers; traced
                                                  later to the import inside mac_tile
                                                  (tools/notes/compressor_power_up.rst). The tile's
                                                  repair after global route resized 3,134 cells.
clean-2     a31e5d3  tile FAIL (rtl)              The same with the compressor's choice restored,
                                                  which showed that the form was not the cause.
clean-3     7093ada  tile PASS +23.3 / +9.1,      The flow's -min delays kept the unreferenced ones
                     column stopped               (column_port_reference): 479 hold buffers in the
                                                  tile, its views 180 ps off at cfg_block, the
                                                  column -101 ps at the configuration paths.
clean-4     f767315  tile PASS +26.9 / +8.9,      Column ECO chose its reference before the SPEF and
                     column FAIL slack            missed casc_in[26] (-3.4 ps). With the ECO fixed
                                                  (a1b96cf), casc_in[0] -6.8 ps after the reroute;
                                                  with a second ECO pass (6e2f2bd), PASS +3.8 /
                                                  +0.1, recorded into runs/signoff.csv (dbda4d3).
whole-1     dbda4d3  both PASS; flat FAIL         Reproduced clean-4 figure for figure. Flat setup
                                                  -11.2 ps at casc_in[1] into tile 0, 5 endpoints
                                                  (runs/signoff_whole.rst), so own-checks stopped.
eco-c4      5e2e357  column slack PASS +12.1 /    On clean-4's routed column at 6 threads: cascade
                     +11.1; flat +12.1 / +11.8    inputs held to 20 ps, hold below 3 ps repaired.
whole-2     5e2e357  both PASS, own checks PASS   The whole run of record (runs/signoff_whole.rst),
                                                  02:28 to 03:13 UTC.
record-c    5e2e357  column PARTIAL, 5 passed     ``--record --only placement,size,routing,power,
                                                  slack`` on whole-2's build: the column's figures
                                                  in runs/signoff.csv (385617d).
release-t   5e2e357  SIGNOFF PASS mac_tile, 27    ``signoff run --release`` on whole-2's build,
                     passed                       03:08 to 03:15 UTC, its own --out. DRC on 36 of
                                                  72 windows.
release-c   5e2e357  SIGNOFF PASS mac_column, 29  The same for the column, 03:25 to 03:46 UTC, record
                     passed                       against 385617d. DRC on 140 of 700 windows.
whole-3     d51e9b6  tile PASS +22.5 / +5.1,      Release 1.1's first whole run, with the lock beside
                     column FAIL (record) +2.8 /  the clone: every check passed but the column's
                     +3.1; flat +1.4 / +4.9       record (cell area and wire length moved with the
                                                  new tree). Own checks and views passed on it.
record-3    d51e9b6  both PARTIAL, 5 passed       ``--record --only placement,size,routing,power,
                                                  slack`` on whole-3's build, each level: commit
                                                  5ee683b.
whole-4     5ee683b  both PASS, own checks PASS;  The whole run of record of release 1.1
                     tile +22.5 / +5.1, column    (release_1_1.rst), 08:39 to 09:27 UTC. Every
                     +2.8 / +3.1; flat +1.4 /     figure equal to whole-3's.
                     +4.9
release-t4  5ee683b  SIGNOFF PASS mac_tile, 28    ``signoff run --release`` on whole-4's build,
                     passed                       09:20 to 09:26 UTC, its own --out. DRC on 36 of
                                                  72 windows.
release-c4  5ee683b  SIGNOFF PASS mac_column, 31  The same for the column, 09:28 to 09:54 UTC,
                     passed                       record against 5ee683b. DRC on 140 of 700 windows.
dev-1.2     6e6b04c  tile PASS +17.7 / +9.6,      Release 1.2's first full build, in the working
                     column FAIL (record) +6.6 /  checkout: every check passed but the column's
                     +6.7                         record (top wire 165.3 against 247.7 mm). Own
                                                  checks passed on it. The trials ran on its build.
record-5    6e6b04c  both PARTIAL, 5 passed       ``--record --only placement,size,routing,power,
                                                  slack`` on dev-1.2's build, each level: commit
                                                  5256f4a.
r11         5ee683b  tile and column flows only   Release 1.1 rebuilt on this machine at 4 threads:
                                                  top wire 247,689 um, 3,209 hold buffers, as in
                                                  whole-4 (release_1_2.rst).
whole-5     04ceec9  both PASS, own checks PASS;  The whole run of record of release 1.2
                     tile +17.7 / +9.6, column    (release_1_2.rst), 13:06 to 14:33 UTC. Every
                     +6.6 / +6.7; flat +5.9 /     figure and both routed DEFs equal to dev-1.2's.
                     +7.6                         views and views-check PASS; views-timing FAIL
                                                  on three tile inputs (5.0 to 5.7 ps).
release-t5  04ceec9  SIGNOFF PASS mac_tile, 28    ``signoff run --release`` on whole-5's build,
                     passed                       14:55 to 15:07 UTC, its own --out.
release-c5  04ceec9  SIGNOFF PASS mac_column, 31  The same for the column, 15:07 to 15:50 UTC,
                     passed                       record against 5256f4a.
trial-a     6e6b04c  SIGNOFF PASS mac_tile, 29    Tile trial on dev-1.2's tile (frozen PASS, 5
                     passed                       nets rerouted); its column variant (09aaf9f):
                                                  31 passed, frozen refused by sign-off (pending).
trial-b     09aaf9f  SIGNOFF PASS mac_column, 32  Top AHB-Lite decode trial, stage at 6e6b04c
                     passed                       (frozen PASS, 5 nets rerouted).
trial-c1    c65ada0  SIGNOFF FAIL mac_column, 30  Top configuration cone trial, stage at 44d5b6c
                     passed: slack -136.9 ps,     (frozen PASS, 12 nets rerouted); its second
                     record                       NOR2 went to a pool 72 um away. A listed miss.
trial-c2    1f2637a  SIGNOFF PASS mac_column, 32  Top drain counter cone trial (frozen PASS, 8
                     passed                       nets rerouted), beside trial-c1.
pb-all      9a1e110  tile FAIL (goals): 10.241    All 259 west port buffers at their pins, as
                     mW, clock 1.341 mW; +24.9 /  committed in working files; model within 1.5 ps
                     +8.6                         of flat timing (tile_port_buffers.rst).
pb-all-cts  9a1e110  tile FAIL (goals): 10.207    pb-all without BUFx24 in the tile's tree, and
to -few              to 10.228 mW, clock 1.291    four settings of the repair at global routing,
                     mW                           none under the goal (tile_port_buffers.rst).
pb-far-cts  9a1e110  SIGNOFF PASS mac_tile, 27    The 34 far buffers only, no BUFx24: 10.161 mW,
                     passed; +21.8 / +8.2         model within 2.5 ps. Became commit 7564a08.
dev-1.2b    7564a08  column flow only             The column on pb-far-cts's tile (byte for byte
                                                  whole-6's), 6 threads: top wire 255,129 um,
                                                  3,154 hold buffers. The trials ran on its build.
whole-6     7564a08  stopped                      Whole run stopped in the tile's drc once
                                                  dev-1.2b showed that the column's record would
                                                  fail (top wire 165.3 to 255.1 mm).
record-6    7564a08  column PARTIAL, 5 passed     ``--record --only placement,size,routing,power,
                                                  slack`` on dev-1.2b's build, with pb-far-cts's
                                                  tile run: commit 318fcbb.
whole-7     318fcbb  tile PASS +21.8 / +8.2;      The second build's whole run (release_1_2.rst),
                     column FAIL (goals: clock    20:14 to 21:34 UTC; DEFs byte for byte
                     1.4816 mW) +2.2 / +6.8;      dev-1.2b's. Own checks (make own-checks after
                     flat +0.8 / +6.8             it), views, views-check, views-timing and
                                                  views-cases PASS. Not a release.
release-t7  318fcbb  SIGNOFF PASS mac_tile, 28    ``signoff run --release`` for the tile on
                     passed                       whole-7's build, 22:00 to 22:13 UTC; the
                                                  column's was not run.
p11         5ee683b  column PARTIAL, power only   ``--only power`` on r11's build: release 1.1's
                                                  clock group 1.4632 mW, top 9.024 mW.
trial2-a    aaf917c  SIGNOFF PASS mac_tile, 29    Tile trial on dev-1.2b's tile (frozen PASS, 5
                     passed                       nets); column variant FAIL (goals), frozen
                                                  refused.
trial2-b    aaf917c  frozen PASS, slack PASS      Top decode trial, ``--only frozen,slack`` (5
                                                  nets).
trial2-c1   aaf917c  frozen PASS, slack PASS      Top configuration cone, regenerated (7 nets).
trial2-c2   aaf917c  frozen PASS, slack PASS      Top drain counter cone of bit [0][1] (13 nets).
cp0         81363c4  column flow and power only   whole-7's column again in a fresh clone on
                                                  whole-7's tile, 3 threads: DEF byte for byte
                                                  whole-7's, clock group 1.4816 mW
                                                  (column_clock_slew.rst).
cp1 to cp3  81363c4  column flow and power only   Leaf clusters up to 40 sinks in 60 um, a tree
                                                  built without timing, and both: clock group
                                                  1.5410, 1.5104 and 1.5306 mW. Not kept.
cp6         81363c4  column flow and power only   Leaves may drive half their capacitance limit:
                                                  cp0's DEF byte for byte. Not kept.
cp4         81363c4  column PASS slack,           Slew aim 45 ps at the registers: clock group
                     electrical, clocks; +3.8 /   1.4406 mW, top 90.03 mW, 2,992 hold buffers.
                     +7.3                         Became commit f0ac8f2.
cp5         81363c4  column PASS slack,           Slew aim 50 ps: clock group 1.4342 mW, worst
                     electrical, clocks; +4.2 /   clock slew at TT 35.6 ps. Not kept.
                     +6.7
record-8    81363c4  column PARTIAL, 5 passed     ``--record --only
                                                  placement,size,routing,power,slack`` on cp4's
                                                  build: top cell area 2,440.4 to 2,302.7 um2,
                                                  commit 916584c.
whole-8a    f0ac8f2  stopped                      Whole run stopped three minutes in, in the tile's
                                                  placement, once cp4's cell area showed that the
                                                  column's record would fail.
whole-8     916584c  both PASS, own checks PASS;  Release 1.2's whole run of record
                     tile +21.8 / +8.2, column    (release_1_2.rst), 23:59 to 01:13 UTC; tile byte
                     +3.8 / +7.3; flat +2.4 /     for byte whole-7's, column DEF byte for byte
                     +7.3                         cp4's. views, views-check, views-timing and
                                                  views-cases PASS.
release-t8  916584c  SIGNOFF PASS mac_tile, 28    ``signoff run --release`` for the tile on
                     passed                       whole-8's build, its own --out, 01:34 to 01:45
                                                  UTC.
release-c8  916584c  SIGNOFF PASS mac_column, 31  The same for the column, 01:45 to 02:27 UTC.
                     passed
trial3-a    916584c  SIGNOFF PASS mac_tile, 29    Tile trial on cp4's build (t8), frozen PASS, 5
                     passed                       nets; column variant ``--only
                                                  frozen,slack,levels``: slack and levels PASS,
                                                  frozen refused (pending).
trial3-b    916584c  SIGNOFF PASS mac_column, 32  Top decode trial (5 nets): ``--only
                     passed                       frozen,slack``, then the whole variant, 02:27 to
                                                  03:11 UTC, frozen PASS.
trial3-c1   916584c  frozen PASS, slack FAIL      Top configuration cone, regenerated from this
                     -198.7 ps                    netlist into four gates (12 nets). A listed miss.
trial3-c2   916584c  SIGNOFF PASS mac_column, 32  Top drain counter cone of bit [0][1] (13 nets),
                     passed                       the same, 03:11 to 03:52 UTC, frozen PASS.
v9          41d1afc  column flow only             The column rebuilt from synthesis at 8 threads on
                                                  the release tile after the router's options moved
                                                  to tools/: 4_cts.odb, base and ECO 6_final.def
                                                  and the ECO netlist byte for byte whole-8's.
trial4-a    7b79be4  SIGNOFF PASS mac_column, 32  Tile trial's column variant on t8 (release 1.2's
                     passed                       databases), frozen from the release column's
                                                  sign-off database: 0 changes, nets_rerouted 0;
                                                  levels PASS. 04:45 to 05:29 UTC.
trial4-c1q  6e8c569  frozen PASS, slack PASS      Configuration cone with the ECO stage's reference
                     +2.3 / +5.0                  for a replaced cone: four gates in spare_02, 11
                                                  nets, --only frozen,slack at 4 threads.
trial4-c1   6e8c569  SIGNOFF PASS mac_column, 32  The same, whole variant at 8 threads, 05:29 to
                     passed                       06:07 UTC, frozen among them (nets_rerouted 11),
                                                  90.039 mW.
trial4-fs   6e8c569  flat, every patched path     make eco-trial-slack for (a), (b) and (c2) on t9:
                     met                          setup +399.0 / +47.5 / +191.8 ps, hold +21.3 /
                                                  +34.7 / +45.1 ps.
trial4-fs1  6e8c569  flat, every patched path     The same for (c1): setup +52.8 ps (release
                     met                          +104.9), hold +72.9 ps (+57.7); the cone's own
                                                  paths +145.9 / +103.4 ps.
views-c8    e4e70a7  views-check PASS             make views-check with the corner order check on
                                                  whole-8's hand-off: 2,554 column and 428 tile
                                                  clock-to-output arcs faster at FF than TT than
                                                  SS.
==========  =======  ===========================  =================================================

Release 1.3
-----------

whole-10 and ci8 ran in fresh clones; the other runs were made on this machine's working build. Slacks are in ps,
sign-off's unless the result says flat, setup at SS and hold at FF. The build column names what
each run started from, and runs/release_1_3.rst and release_1_3_fit.rst give the account.

===========  ======================  ============================  ===============================================
run          build                   result                        note
===========  ======================  ============================  ===============================================
base-1       release 1.2's design    SIGNOFF PASS mac_tile, 28     Release 1.2's databases rebuilt from this
             (916584c) rebuilt from  passed, +21.8 / +8.2,         checkout as the base of release 1.3. Every
             this checkout           10.161 mW. SIGNOFF PASS       figure equal to whole-8's. Its digests are
                                     mac_column, 31 passed, +3.8   runs/release_1_2_layout.sha256 and
                                     / +7.3, 90.032 mW             runs/release_1_2_views.sha256, since whole-8's
                                                                   own files are not on this machine.
eco-fit      base-1, draft patches   top FAIL: 16 of 23 cells      The top's draft (21 gates, 2 flops) at 40 um
                                     placed                        reach. Only spare_00 lies within reach of the
                                                                   AHB-Lite slave, and 7 gates found no spare of
                                                                   their type. Needs new base layers.
eco-reach75  eco-fit's top draft,    flat FAIL: setup -271.2,      Reach relaxed to 75 um to measure the cost
             reach 75 um             hold -4.6, shift hold -4.1    only, never a release. All 23 cells in
                                                                   spare_00, spare_03 and spare_01, 50 nets
                                                                   rerouted (exactly the list), +1,722.9 um of
                                                                   wire.
t13-1        base-1 with the tile's  SIGNOFF PASS                  frozen against base-1, equiv and rtl against
             change, at 30ba874      mac_tile-release_1_3, 28      the patched RTL, gatesim and bench on the
                                     passed, +21.6 / +8.2, 10.161  patched bench, structure with its own allow
                                     mW                            list. The change: 4 pins on the ties of
                                                                   spare_06 and spare_18, 0 cells added, 4 nets
                                                                   rerouted (exactly the list), wire 14.46 to
                                                                   31.63 um, GDS different on M2 to M5 and V1 to
                                                                   V4 only.
hyb-1        base-1's column with    SIGNOFF PASS mac_column, 32   make release-1-3-column-tile, frozen and levels
             t13-1's tile            passed, +3.8 / +7.3, 90.033   among the 32. Own checks: shift hold +7.4,
                                     mW. Flat +2.4 / +7.3          clock spread 52.5 ps at SS and 39.8 ps at FF,
                                                                   16 chains of 35,829 flops, SLVT 0%, tile drop
                                                                   VDD 0.35% and VSS 0.28%. Accepts the tile's
                                                                   change at the column only, never released.
whole-10     8857bda, fresh clone    SIGNOFF PASS mac_tile, 28;    Release 1.3's whole run of record, make
                                     mac_column, 31;               signoff at 8 threads, 18:57 to 20:51 UTC,
                                     mac_tile-release_1_3, 29      exit 0. Every digest of both lists matched,
                                     passed. Own checks PASS       the changed digest failed as it should, and
                                                                   every figure equals base-1's and t13-1's.
t13-rel      815f4f3, whole-10's     SIGNOFF PASS                  signoff run --release with its own --out, on
             databases rebuilt in    mac_tile-release_1_3, 30      the final bench patch (27daec5 added two
             the working build       passed                        tests) and the tile's coverage fault.
ci8          815f4f3, fresh clone,   28 of 28 steps passed,        .ci/run, release 1.3's benches with coverage
             empty HOME              2,128 s                       and mutants among the steps.
===========  ======================  ============================  ===============================================

Release 1.1 trials
------------------

Trial builds of the column's clock trunk (column_clock_trunk.rst) and the tile's tree
(tile_clock_tree.rst), each from release 1.0's placement of its level and judged by sign-off
with ``--only slack,electrical,power`` (the column) or a whole run (the tile), slacks in ps.

==========  ===================================  ==============================  ==========================================
run         build                                result                          note
==========  ===================================  ==============================  ==========================================
so1         tapped line, 0.16 um M7,             slack FAIL: hold -28.7 ps at    Taps balanced on the flow's estimate; 100
            release 1.0 tile                     SS, 388 endpoints at FF         ps apart at SS in extraction.
so2         split trunk, release 1.0 tile,       slack PASS +8.8 / +6.1          3,633 hold buffers, 184 clock buffers.
            ICGx3
so3         split trunk, LVT-tree tile, ICGx3    slack PASS +1.9 / +2.1          casc_in into tile 0 tight; registers at
                                                                                 489.1 ps SS in extraction.
so4         as kept, 8 threads                   slack PASS +4.6 / +6.3          Registers at 482.1 ps SS in extraction.
spine-mid   tile, spine fed from its middle      SIGNOFF PASS, skew 12.5 ps      114.8 ps of insertion at SS, not kept.
tree-lvt    tile, stock tree of LVT buffers      SIGNOFF PASS, +22.5 / +5.1      122.4 ps at SS, kept.
==========  ===================================  ==============================  ==========================================

Records
-------

- tile_ir_m5_pitch.rst: M5 straps at 5.4 um for each net, for the tile's 0.6% share of drop.
- tile_hold_repair_split.rst: one repair call for setup and hold after the tree.
- tile_supply_pin_markers.rst: supply pin squares cut back to the M6 strap ends.
- tile_scan_out_net.rst: a net of its own for each scan output before the chains are hung on.
- tile_place_checks.rst: the checks after placement, and the scan port buffers they found off
  the supply.
- column_west_strip.rst: the west strip widened from 5.6 to 10.46 um for its vertical wiring.
- column_north_straps.rst: M7 straps carried through the north margin for its VSS rails.
- column_clock_mux.rst: the clock mux fixed in the south band between the clock pins.
- column_tree_balance.rst: the tree balanced against the tile's view, before and after the view
  was written from the routed tile.
- column_v6_cut_pitch.rst: the cut pitch of the strips' rail via stacks.
- column_eco.rst: the ECO stage on the routed column.
- column_cascade_skew.rst: tile 0's clock delayed against the cascade input budget.
- column_signoff.rst: the whole sign-off runs of the column.
- column_port_reference.rst: the flow's parasitics and reference registers made to agree with
  sign-off, the -add_delay trap, the outputs' reference in two timers, and the two ECO passes.
- bench_mutants.rst: the tests that answer each surviving mutant.
- views.rst: the hand-off views, their read-back, the column model against flat timing and the
  hop between two columns.
- signoff_whole.rst: the whole make signoff runs from a clean checkout.
- bench_faults.rst: the column bench's coverage checks, each failing once as a sign-off fault.
- port_hold.rst: the hold need of an operand input against the padding, and the repair that
  pads less.
- tile_model.rst: the tile's Liberty model timed again in OpenSTA, and its check against flat
  timing.
- tile_clock_tree.rst: the tile's tree of LVT buffers, and the spine that was not kept.
- column_clock_trunk.rst: the column's clock trunk, three ways.
- release_1_1.rst: the whole runs of release 1.1, and the figures against release 1.0.
- release_1_2.rst: the whole runs of release 1.2, its trials, and the figures against release 1.1.
- eco_clock_keepout.rst: the ECO stage's keep-out from the clock nets and its clock load check on
  the four trials (run eco-k1), on a rebuild of release 1.2 (run whole-9).
- ir_maps.rst: the drop maps of both levels.
- tile_port_buffers.rst: the tile's far port buffers held at their pins for its timing model, and
  what that did to the tile's power.
- release_1_3_fit.rst: release 1.3's change counted and timed against the spares within reach.
  The tile's ties fit, and the top's STATUS logic needs new base layers.
- bench_release_1_3.rst: release 1.3's testbench patch, its runs with coverage and mutants, and
  the survivors.
- release_1_3.rst: release 1.3's rebuilt base, the tile's change and its sign-off, and the column
  with that tile.
