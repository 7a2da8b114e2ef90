include = ["signoff/mac_column.limits.toml", "signoff/mac_column_common.toml", "signoff/mac_column_release_1_2.toml"]

[vars]
design = "design.json"
tile_views = "build/mac_tile/views"
tile_results = "build/mac_tile/flow/results/asap7/mac_tile/base"
column_results = "build/mac_column/orfs/results/asap7/mac_column/base"
column_eco = "build/mac_column/orfs/results/asap7/mac_column/eco"

[files]
synth = "build/mac_column/synth/mac_column.v"
def = "$column_eco/6_final.def"
gds = "$column_eco/6_final.gds"

# The tile, hardened once and placed eight times
[[macro]]
name = "mac_tile"
lef = "$tile_views/mac_tile.lef"
gds = "$tile_results/6_final.gds"
lib = { slow = "$tile_views/mac_tile_SS.lib", typical = "$tile_views/mac_tile_TT.lib", fast = "$tile_views/mac_tile_FF.lib" }
