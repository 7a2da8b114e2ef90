# A metal-only change of the tile (flow variant $eco), judged against the release database
include = ["signoff/mac_tile.limits.toml", "signoff/mac_tile_common.toml"]
name = "mac_tile"

[vars]
design = "designs/mac_tile.json"
eco = "tile_accumulator_enable"
release = "build/mac_tile/flow/results/asap7/mac_tile/base"

[files]
synth = "build/mac_tile/synth/mac_tile.v"
def = "build/mac_tile/flow/results/asap7/mac_tile/$eco/6_final.def"
gds = "build/mac_tile/flow/results/asap7/mac_tile/$eco/6_final.gds"

[frozen]
start = "$release/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a change after the masks may touch the routing layers only"
