include = "signoff/mac_column.limits.toml"
design = "$design"

[vars]
design = "design.json"
tile_views = "build/mac_tile/views"
column_results = "build/mac_column/orfs/results/asap7/mac_column/base"

[files]
synth = "build/mac_column/synth/mac_column.v"
def = "$column_results/6_final.def"
gds = "$column_results/6_final.gds"

# The tile, hardened once and placed eight times
[[macro]]
name = "mac_tile"
lef = "$tile_views/mac_tile.lef"
gds = "$tile_views/mac_tile.gds"
lib = { slow = "$tile_views/mac_tile_SS.lib", typical = "$tile_views/mac_tile_TT.lib", fast = "$tile_views/mac_tile_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mac_column_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mac_column_shift.sdc"]

# Scan ports in functional use, where the specification gives no budget: timed like the
# configuration port beside them
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Scan chains are stitched in the layout through the top's flops and the tiles' chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first placement"

# Bumps on the 50 um grid, VDD where i + j is even. Each bump feeds the points on its own rail's
# M9 straps (centre lines, 2 um apart) inside its 20 um footprint.
[power]
mode = "func"
sources.VDD = [
  # bump (25, 25)
  ["M9", 22.5, 17], ["M9", 22.5, 19], ["M9", 22.5, 21], ["M9", 22.5, 23],
  ["M9", 22.5, 25], ["M9", 22.5, 27], ["M9", 22.5, 29], ["M9", 22.5, 31],
  ["M9", 22.5, 33], ["M9", 32.5, 19], ["M9", 32.5, 21], ["M9", 32.5, 23],
  ["M9", 32.5, 25], ["M9", 32.5, 27], ["M9", 32.5, 29], ["M9", 32.5, 31],
  # bump (25, 125)
  ["M9", 22.5, 117], ["M9", 22.5, 119], ["M9", 22.5, 121], ["M9", 22.5, 123],
  ["M9", 22.5, 125], ["M9", 22.5, 127], ["M9", 22.5, 129], ["M9", 22.5, 131],
  ["M9", 22.5, 133], ["M9", 32.5, 119], ["M9", 32.5, 121], ["M9", 32.5, 123],
  ["M9", 32.5, 125], ["M9", 32.5, 127], ["M9", 32.5, 129], ["M9", 32.5, 131],
  # bump (25, 225)
  ["M9", 22.5, 217], ["M9", 22.5, 219], ["M9", 22.5, 221], ["M9", 22.5, 223],
  ["M9", 22.5, 225], ["M9", 22.5, 227], ["M9", 22.5, 229], ["M9", 22.5, 231],
  ["M9", 22.5, 233], ["M9", 32.5, 219], ["M9", 32.5, 221], ["M9", 32.5, 223],
  ["M9", 32.5, 225], ["M9", 32.5, 227], ["M9", 32.5, 229], ["M9", 32.5, 231],
  # bump (25, 325)
  ["M9", 22.5, 317], ["M9", 22.5, 319], ["M9", 22.5, 321], ["M9", 22.5, 323],
  ["M9", 22.5, 325], ["M9", 22.5, 327], ["M9", 22.5, 329], ["M9", 22.5, 331],
  ["M9", 22.5, 333], ["M9", 32.5, 319], ["M9", 32.5, 321], ["M9", 32.5, 323],
  ["M9", 32.5, 325], ["M9", 32.5, 327], ["M9", 32.5, 329], ["M9", 32.5, 331],
  # bump (25, 425)
  ["M9", 22.5, 417], ["M9", 22.5, 419], ["M9", 22.5, 421], ["M9", 22.5, 423],
  ["M9", 22.5, 425], ["M9", 22.5, 427], ["M9", 22.5, 429], ["M9", 22.5, 431],
  ["M9", 22.5, 433], ["M9", 32.5, 419], ["M9", 32.5, 421], ["M9", 32.5, 423],
  ["M9", 32.5, 425], ["M9", 32.5, 427], ["M9", 32.5, 429], ["M9", 32.5, 431],
  # bump (75, 75)
  ["M9", 72.5, 67], ["M9", 72.5, 69], ["M9", 72.5, 71], ["M9", 72.5, 73],
  ["M9", 72.5, 75], ["M9", 72.5, 77], ["M9", 72.5, 79], ["M9", 72.5, 81],
  ["M9", 72.5, 83], ["M9", 82.5, 69], ["M9", 82.5, 71], ["M9", 82.5, 73],
  ["M9", 82.5, 75], ["M9", 82.5, 77], ["M9", 82.5, 79], ["M9", 82.5, 81],
  # bump (75, 175)
  ["M9", 72.5, 167], ["M9", 72.5, 169], ["M9", 72.5, 171], ["M9", 72.5, 173],
  ["M9", 72.5, 175], ["M9", 72.5, 177], ["M9", 72.5, 179], ["M9", 72.5, 181],
  ["M9", 72.5, 183], ["M9", 82.5, 169], ["M9", 82.5, 171], ["M9", 82.5, 173],
  ["M9", 82.5, 175], ["M9", 82.5, 177], ["M9", 82.5, 179], ["M9", 82.5, 181],
  # bump (75, 275)
  ["M9", 72.5, 267], ["M9", 72.5, 269], ["M9", 72.5, 271], ["M9", 72.5, 273],
  ["M9", 72.5, 275], ["M9", 72.5, 277], ["M9", 72.5, 279], ["M9", 72.5, 281],
  ["M9", 72.5, 283], ["M9", 82.5, 269], ["M9", 82.5, 271], ["M9", 82.5, 273],
  ["M9", 82.5, 275], ["M9", 82.5, 277], ["M9", 82.5, 279], ["M9", 82.5, 281],
  # bump (75, 375)
  ["M9", 72.5, 367], ["M9", 72.5, 369], ["M9", 72.5, 371], ["M9", 72.5, 373],
  ["M9", 72.5, 375], ["M9", 72.5, 377], ["M9", 72.5, 379], ["M9", 72.5, 381],
  ["M9", 72.5, 383], ["M9", 82.5, 369], ["M9", 82.5, 371], ["M9", 82.5, 373],
  ["M9", 82.5, 375], ["M9", 82.5, 377], ["M9", 82.5, 379], ["M9", 82.5, 381],
  # bump (75, 475)
  ["M9", 72.5, 467], ["M9", 72.5, 469], ["M9", 72.5, 471], ["M9", 72.5, 473],
  ["M9", 72.5, 475], ["M9", 72.5, 477], ["M9", 72.5, 479], ["M9", 72.5, 481],
  ["M9", 72.5, 483], ["M9", 82.5, 469], ["M9", 82.5, 471], ["M9", 82.5, 473],
  ["M9", 82.5, 475], ["M9", 82.5, 477], ["M9", 82.5, 479], ["M9", 82.5, 481],
  # bump (125, 25)
  ["M9", 122.5, 17], ["M9", 122.5, 19], ["M9", 122.5, 21], ["M9", 122.5, 23],
  ["M9", 122.5, 25], ["M9", 122.5, 27], ["M9", 122.5, 29], ["M9", 122.5, 31],
  ["M9", 122.5, 33],
  # bump (125, 125)
  ["M9", 122.5, 117], ["M9", 122.5, 119], ["M9", 122.5, 121], ["M9", 122.5, 123],
  ["M9", 122.5, 125], ["M9", 122.5, 127], ["M9", 122.5, 129], ["M9", 122.5, 131],
  ["M9", 122.5, 133],
  # bump (125, 225)
  ["M9", 122.5, 217], ["M9", 122.5, 219], ["M9", 122.5, 221], ["M9", 122.5, 223],
  ["M9", 122.5, 225], ["M9", 122.5, 227], ["M9", 122.5, 229], ["M9", 122.5, 231],
  ["M9", 122.5, 233],
  # bump (125, 325)
  ["M9", 122.5, 317], ["M9", 122.5, 319], ["M9", 122.5, 321], ["M9", 122.5, 323],
  ["M9", 122.5, 325], ["M9", 122.5, 327], ["M9", 122.5, 329], ["M9", 122.5, 331],
  ["M9", 122.5, 333],
  # bump (125, 425)
  ["M9", 122.5, 417], ["M9", 122.5, 419], ["M9", 122.5, 421], ["M9", 122.5, 423],
  ["M9", 122.5, 425], ["M9", 122.5, 427], ["M9", 122.5, 429], ["M9", 122.5, 431],
  ["M9", 122.5, 433],
]
sources.VSS = [
  # bump (25, 75)
  ["M9", 17.5, 69], ["M9", 17.5, 71], ["M9", 17.5, 73], ["M9", 17.5, 75],
  ["M9", 17.5, 77], ["M9", 17.5, 79], ["M9", 17.5, 81], ["M9", 27.5, 67],
  ["M9", 27.5, 69], ["M9", 27.5, 71], ["M9", 27.5, 73], ["M9", 27.5, 75],
  ["M9", 27.5, 77], ["M9", 27.5, 79], ["M9", 27.5, 81], ["M9", 27.5, 83],
  # bump (25, 175)
  ["M9", 17.5, 169], ["M9", 17.5, 171], ["M9", 17.5, 173], ["M9", 17.5, 175],
  ["M9", 17.5, 177], ["M9", 17.5, 179], ["M9", 17.5, 181], ["M9", 27.5, 167],
  ["M9", 27.5, 169], ["M9", 27.5, 171], ["M9", 27.5, 173], ["M9", 27.5, 175],
  ["M9", 27.5, 177], ["M9", 27.5, 179], ["M9", 27.5, 181], ["M9", 27.5, 183],
  # bump (25, 275)
  ["M9", 17.5, 269], ["M9", 17.5, 271], ["M9", 17.5, 273], ["M9", 17.5, 275],
  ["M9", 17.5, 277], ["M9", 17.5, 279], ["M9", 17.5, 281], ["M9", 27.5, 267],
  ["M9", 27.5, 269], ["M9", 27.5, 271], ["M9", 27.5, 273], ["M9", 27.5, 275],
  ["M9", 27.5, 277], ["M9", 27.5, 279], ["M9", 27.5, 281], ["M9", 27.5, 283],
  # bump (25, 375)
  ["M9", 17.5, 369], ["M9", 17.5, 371], ["M9", 17.5, 373], ["M9", 17.5, 375],
  ["M9", 17.5, 377], ["M9", 17.5, 379], ["M9", 17.5, 381], ["M9", 27.5, 367],
  ["M9", 27.5, 369], ["M9", 27.5, 371], ["M9", 27.5, 373], ["M9", 27.5, 375],
  ["M9", 27.5, 377], ["M9", 27.5, 379], ["M9", 27.5, 381], ["M9", 27.5, 383],
  # bump (25, 475)
  ["M9", 17.5, 469], ["M9", 17.5, 471], ["M9", 17.5, 473], ["M9", 17.5, 475],
  ["M9", 17.5, 477], ["M9", 17.5, 479], ["M9", 17.5, 481], ["M9", 27.5, 467],
  ["M9", 27.5, 469], ["M9", 27.5, 471], ["M9", 27.5, 473], ["M9", 27.5, 475],
  ["M9", 27.5, 477], ["M9", 27.5, 479], ["M9", 27.5, 481], ["M9", 27.5, 483],
  # bump (75, 25)
  ["M9", 67.5, 19], ["M9", 67.5, 21], ["M9", 67.5, 23], ["M9", 67.5, 25],
  ["M9", 67.5, 27], ["M9", 67.5, 29], ["M9", 67.5, 31], ["M9", 77.5, 17],
  ["M9", 77.5, 19], ["M9", 77.5, 21], ["M9", 77.5, 23], ["M9", 77.5, 25],
  ["M9", 77.5, 27], ["M9", 77.5, 29], ["M9", 77.5, 31], ["M9", 77.5, 33],
  # bump (75, 125)
  ["M9", 67.5, 119], ["M9", 67.5, 121], ["M9", 67.5, 123], ["M9", 67.5, 125],
  ["M9", 67.5, 127], ["M9", 67.5, 129], ["M9", 67.5, 131], ["M9", 77.5, 117],
  ["M9", 77.5, 119], ["M9", 77.5, 121], ["M9", 77.5, 123], ["M9", 77.5, 125],
  ["M9", 77.5, 127], ["M9", 77.5, 129], ["M9", 77.5, 131], ["M9", 77.5, 133],
  # bump (75, 225)
  ["M9", 67.5, 219], ["M9", 67.5, 221], ["M9", 67.5, 223], ["M9", 67.5, 225],
  ["M9", 67.5, 227], ["M9", 67.5, 229], ["M9", 67.5, 231], ["M9", 77.5, 217],
  ["M9", 77.5, 219], ["M9", 77.5, 221], ["M9", 77.5, 223], ["M9", 77.5, 225],
  ["M9", 77.5, 227], ["M9", 77.5, 229], ["M9", 77.5, 231], ["M9", 77.5, 233],
  # bump (75, 325)
  ["M9", 67.5, 319], ["M9", 67.5, 321], ["M9", 67.5, 323], ["M9", 67.5, 325],
  ["M9", 67.5, 327], ["M9", 67.5, 329], ["M9", 67.5, 331], ["M9", 77.5, 317],
  ["M9", 77.5, 319], ["M9", 77.5, 321], ["M9", 77.5, 323], ["M9", 77.5, 325],
  ["M9", 77.5, 327], ["M9", 77.5, 329], ["M9", 77.5, 331], ["M9", 77.5, 333],
  # bump (75, 425)
  ["M9", 67.5, 419], ["M9", 67.5, 421], ["M9", 67.5, 423], ["M9", 67.5, 425],
  ["M9", 67.5, 427], ["M9", 67.5, 429], ["M9", 67.5, 431], ["M9", 77.5, 417],
  ["M9", 77.5, 419], ["M9", 77.5, 421], ["M9", 77.5, 423], ["M9", 77.5, 425],
  ["M9", 77.5, 427], ["M9", 77.5, 429], ["M9", 77.5, 431], ["M9", 77.5, 433],
  # bump (125, 75)
  ["M9", 117.5, 69], ["M9", 117.5, 71], ["M9", 117.5, 73], ["M9", 117.5, 75],
  ["M9", 117.5, 77], ["M9", 117.5, 79], ["M9", 117.5, 81], ["M9", 127.5, 67],
  ["M9", 127.5, 69], ["M9", 127.5, 71], ["M9", 127.5, 73], ["M9", 127.5, 75],
  ["M9", 127.5, 77], ["M9", 127.5, 79], ["M9", 127.5, 81], ["M9", 127.5, 83],
  # bump (125, 175)
  ["M9", 117.5, 169], ["M9", 117.5, 171], ["M9", 117.5, 173], ["M9", 117.5, 175],
  ["M9", 117.5, 177], ["M9", 117.5, 179], ["M9", 117.5, 181], ["M9", 127.5, 167],
  ["M9", 127.5, 169], ["M9", 127.5, 171], ["M9", 127.5, 173], ["M9", 127.5, 175],
  ["M9", 127.5, 177], ["M9", 127.5, 179], ["M9", 127.5, 181], ["M9", 127.5, 183],
  # bump (125, 275)
  ["M9", 117.5, 269], ["M9", 117.5, 271], ["M9", 117.5, 273], ["M9", 117.5, 275],
  ["M9", 117.5, 277], ["M9", 117.5, 279], ["M9", 117.5, 281], ["M9", 127.5, 267],
  ["M9", 127.5, 269], ["M9", 127.5, 271], ["M9", 127.5, 273], ["M9", 127.5, 275],
  ["M9", 127.5, 277], ["M9", 127.5, 279], ["M9", 127.5, 281], ["M9", 127.5, 283],
  # bump (125, 375)
  ["M9", 117.5, 369], ["M9", 117.5, 371], ["M9", 117.5, 373], ["M9", 117.5, 375],
  ["M9", 117.5, 377], ["M9", 117.5, 379], ["M9", 117.5, 381], ["M9", 127.5, 367],
  ["M9", 127.5, 369], ["M9", 127.5, 371], ["M9", 127.5, 373], ["M9", 127.5, 375],
  ["M9", 127.5, 377], ["M9", 127.5, 379], ["M9", 127.5, 381], ["M9", 127.5, 383],
  # bump (125, 475)
  ["M9", 117.5, 469], ["M9", 117.5, 471], ["M9", 117.5, 473], ["M9", 117.5, 475],
  ["M9", 117.5, 477], ["M9", 117.5, 479], ["M9", 117.5, 481], ["M9", 127.5, 467],
  ["M9", 127.5, 469], ["M9", 127.5, 471], ["M9", 127.5, 473], ["M9", 127.5, 475],
  ["M9", 127.5, 477], ["M9", 127.5, 479], ["M9", 127.5, 481], ["M9", 127.5, 483],
]
