# A metal-only change of the column (flow variant $change), judged against the release database.
# The release column with a changed tile has a configuration of its own (mac_column_tile_eco),
# whose tile variables these are; here they name the release tile.
include = ["signoff/mac_column.limits.toml", "signoff/mac_column_common.toml", "signoff/mac_column_release_1_2.toml"]
name = "mac_column"

[vars]
design = "design.json"
change = "eco"
tile_change = "base"
tile_views = "build/mac_tile/views"
tile_report = "build/signoff/mac_tile/report.json"
release = "build/mac_column/orfs/results/asap7/mac_column/eco"

[files]
synth = "build/mac_column/synth/mac_column.v"
def = "build/mac_column/orfs/results/asap7/mac_column/$change/6_final.def"
gds = "build/mac_column/orfs/results/asap7/mac_column/$change/6_final.gds"

[[macro]]
name = "mac_tile"
lef = "$tile_views/mac_tile.lef"
gds = "build/mac_tile/flow/results/asap7/mac_tile/$tile_change/6_final.gds"
lib = { slow = "$tile_views/mac_tile_SS.lib", typical = "$tile_views/mac_tile_TT.lib", fast = "$tile_views/mac_tile_FF.lib" }
report = "$tile_report"

[frozen]
start = "$release/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a change after the masks may touch the routing layers only"
