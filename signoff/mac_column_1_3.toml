# Release 1.3's column: release 1.2's base layers, rebuilt, with INFO's revision and the STATUS
# register in the top's metal layers (eco/release_1_3/column_status.eco) and release 1.3's tile,
# judged against that rebuild. The tile's own run is the release 1.3 tile configuration's.
include = ["signoff/mac_column.limits.toml", "signoff/mac_column_common.toml"]
name = "mac_column-release_1_3"

[vars]
design = "build/release_1_3/design.json"
change = "column_status"
tile_change = "tile_coef_index"
tile_views = "build/mac_tile/views_tile_coef_index"
tile_report = "build/signoff/mac_tile_1_3/report.json"
release = "build/mac_column/orfs/results/asap7/mac_column/eco"

[files]
synth = "build/release_1_3/mac_column/synth/mac_column.v"
def = "build/mac_column/orfs/results/asap7/mac_column/$change/6_final.def"
gds = "build/mac_column/orfs/results/asap7/mac_column/$change/6_final.gds"

# The changed tile, with release 1.2's abstract (the changed tile's own is the same pin by pin)
[[macro]]
name = "mac_tile"
lef = "build/mac_tile/views/mac_tile.lef"
gds = "build/mac_tile/flow/results/asap7/mac_tile/$tile_change/6_final.gds"
lib = { slow = "$tile_views/mac_tile_SS.lib", typical = "$tile_views/mac_tile_TT.lib", fast = "$tile_views/mac_tile_FF.lib" }
report = "$tile_report"

[frozen]
start = "$release/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a change after the masks may touch the routing layers only"

# Register bits that read 0: BLOCK_CFG holds bits 9:0, INFO bits 4:0, 12:8 and 19:16, and STATUS
# bits 1:0. INFO's revision bits 19:17 are 0 in release 1.3.
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[10]", "ahb_hrdata[11]", "ahb_hrdata[13]", "ahb_hrdata[14]", "ahb_hrdata[15]",
  "ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[20]",
  "ahb_hrdata[21]", "ahb_hrdata[22]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]",
  "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]",
  "ahb_hrdata[31]"]
reason = "BLOCK_CFG bits 31:10, STATUS bits 31:2 and the unused bits of INFO read as 0; INFO's revision is 1, so of its bits 19:16 only bit 16 is set"

# Bench checks of stimulus coverage, each shown failing once, planted in release 1.3's bench copy.
# patch does not follow the build link from the project root, so a make rule applies each patch
# inside the copy.

# The modes run must read the chain in all eight class pairings. This copy never disables a block.
[[fault]]
name = "modes_never_disabled"
build = "make -f eco/release_1_3/bench.mk release-1-3-bench-fault-modes_never_disabled"
fails = "bench:run/test=modes"

# The gates run must wake a tile on edges 11 to 13 after its last wake. This sweep starts at 13.
[[fault]]
name = "gate_sweep_late"
build = "make -f eco/release_1_3/bench.mk release-1-3-bench-fault-gate_sweep_late"
fails = "bench:run/test=gates"

# A reset after the power-on one must meet a closed gate. Tile 3 passes the chain here and stays
# clocked.
[[fault]]
name = "resets_gate_open"
build = "make -f eco/release_1_3/bench.mk release-1-3-bench-fault-resets_gate_open"
fails = "bench:run/test=resets"

# The ahb run must see five refused address phases meet a STATUS write that clears err. An idle
# cycle here breaks the first meet.
[[fault]]
name = "status_meet_idle"
build = "make -f eco/release_1_3/bench.mk release-1-3-bench-fault-status_meet_idle"
fails = "bench:run/test=ahb"
