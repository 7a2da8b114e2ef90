# The release column with a changed tile: the tile's metal-only variant $tile_change, its views and
# its own sign-off run, in the column's release layout, judged against the release database. The
# column's top is the release's own (tools/eco.mk, column-with-tile-eco), byte for byte, and
# sign-off refuses a start that is the final layout's own file, so frozen starts from the database
# that the release column's sign-off run read from that DEF (its layout/final.odb). Frozen sees the
# tile as one cell; the tile's run, which levels reads, holds the tile's own frozen check.
include = ["signoff/mac_column.limits.toml", "signoff/mac_column_common.toml", "signoff/mac_column_release_1_2.toml"]
name = "mac_column"

[vars]
design = "design.json"
tile_change = "base"
tile_views = "build/mac_tile/views"
tile_report = "build/signoff/mac_tile/report.json"
release_run = "build/signoff/mac_column"

[files]
synth = "build/mac_column/synth/mac_column.v"
def = "build/mac_column/orfs/results/asap7/mac_column/$tile_change/6_final.def"
gds = "build/mac_column/orfs/results/asap7/mac_column/$tile_change/6_final.gds"

[[macro]]
name = "mac_tile"
lef = "$tile_views/mac_tile.lef"
gds = "build/mac_tile/flow/results/asap7/mac_tile/$tile_change/6_final.gds"
lib = { slow = "$tile_views/mac_tile_SS.lib", typical = "$tile_views/mac_tile_TT.lib", fast = "$tile_views/mac_tile_FF.lib" }
report = "$tile_report"

[frozen]
start = "$release_run/layout/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a change after the masks may touch the routing layers only"
