# Release 1.3's tile: release 1.2's base layers, rebuilt, with the coefficient index taken modulo the
# bank depth in the metal layers (eco/release_1_3/tile_coef_index.eco), judged against that rebuild
include = ["signoff/mac_tile.limits.toml", "signoff/mac_tile_common.toml"]
name = "mac_tile-release_1_3"

[vars]
design = "build/release_1_3/mac_tile.json"
change = "tile_coef_index"
release = "build/mac_tile/flow/results/asap7/mac_tile/base"

[files]
synth = "build/release_1_3/mac_tile/synth/mac_tile.v"
def = "build/mac_tile/flow/results/asap7/mac_tile/$change/6_final.def"
gds = "build/mac_tile/flow/results/asap7/mac_tile/$change/6_final.gds"

[frozen]
start = "$release/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a change after the masks may touch the routing layers only"

# The change ties off the term of each block's coef_index bit 3; the pins' buffers stay in place
[[allow]]
what = "unread_input"
names = ["op_ctrl[3]", "op_ctrl[11]"]
reason = "from release 1.3 an operand's coef_index is taken modulo the bank depth of 8, so bit 3 of each block's index is not read"

# The modes run must take every coef_index with and without coef_use in both classes. This sweep
# stops at index 7. patch does not follow the build link, so a make rule plants it in the copy.
[[fault]]
name = "coef_sweep_low_half"
build = "make -f eco/release_1_3/bench.mk release-1-3-bench-fault-coef_sweep_low_half"
fails = "bench:run/test=modes"
