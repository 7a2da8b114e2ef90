#!/usr/bin/env python3
"""Writes the clock load check's case SPEFs beside each other in the folder given.

release.spef is the reference; eco_within.spef adds 0.05 fF to clk_root (within a 0.25 fF
limit) and 0.4 fF to the signal net n_data; eco_over.spef adds 1.0 fF to clk_leaf; and
eco_missing.spef leaves clk_leaf out. The nets match release.def in this folder.
"""

import pathlib
import sys

HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "case_top"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

*NAME_MAP
*1 clk_root
*2 clk_leaf
*3 n_data
"""

CONNECTIONS = {
    "*1": ["*I u_buf:A I"],
    "*2": ["*I u_buf:Y O", "*I u_ff:CLK I"],
    "*3": ["*I u_nand:Y O", "*I u_ff:D I"],
}


def spef(loads):
    text = HEADER
    for key, load in loads.items():
        text += f"\n*D_NET {key} {load:.3f}\n*CONN\n" + "\n".join(CONNECTIONS[key]) + "\n*END\n"
    return text


def main():
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    cases = {
        "release": {"*1": 1.2, "*2": 0.8, "*3": 0.5},
        "eco_within": {"*1": 1.25, "*2": 0.8, "*3": 0.9},
        "eco_over": {"*1": 1.2, "*2": 1.8, "*3": 0.5},
        "eco_missing": {"*1": 1.2, "*3": 0.5},
    }
    for name, loads in cases.items():
        (out / f"{name}.spef").write_text(spef(loads))


if __name__ == "__main__":
    main()
