include = ["signoff/mac_tile.limits.toml", "signoff/mac_tile_common.toml"]

[vars]
design = "designs/mac_tile.json"

[files]
synth = "build/mac_tile/synth/mac_tile.v"
def = "build/mac_tile/def/6_final.def"
gds = "build/mac_tile/flow/results/asap7/mac_tile/base/6_final.gds"
