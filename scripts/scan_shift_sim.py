#!/usr/bin/env python3
"""Scan shift through every chain of the final netlists, with lengths and polarity traced from the netlist."""

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_reader  # noqa: E402

FLAVOURS = ("R", "L", "SL", "SRAM")
EXTRA_CYCLES = 40


def fail(message):
    print(f"scan_shift_sim: FAIL: {message}")
    sys.exit(2)


def classify(cell):
    """How a chain passes a cell: (kind, input pin, output pin, inverts)."""
    base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
    if base.startswith("SDF"):
        return "flop", "SI", "QN", True
    if base.startswith(("INV", "CKINV")):
        return "wire", "A", "Y", True
    if base.startswith(("BUF", "HB")):
        return "wire", "A", "Y", False
    if base.startswith(("DLL", "DHL")):
        return "latch", "D", "Q", False
    return None


def trace(flat, loads, chain, scan_in, scan_out):
    """Flops of one chain in shift order, and the number of inversions on the way."""
    start = flat.find(f"{scan_in}[{chain}]")
    ends = {flat.find(f"{scan_out}[{index}]"): index for index in range(len(flat.top.bits(scan_out)))}
    flops, inversions, net, seen = [], 0, start, set()
    while True:
        # Search the buffers and inverters behind this net for the next scan input or the output port
        frontier = [(net, 0)]
        found = []
        visited = set()
        while frontier:
            current, inverted = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in ends and current != start:
                found.append(("port", ends[current], None, inverted))
            for cell, name, pin, connections in loads.get(current, []):
                passing = classify(cell)
                if passing is None or pin != passing[1]:
                    continue
                kind, _, output, inverts = passing
                if output not in connections:
                    continue
                if kind == "flop":
                    found.append(("flop", name, flat.find(connections[output]), inverted))
                elif kind == "latch":
                    found.append(("latch", name, flat.find(connections[output]), inverted))
                else:
                    frontier.append((flat.find(connections[output]), inverted ^ int(inverts)))
        targets = {(kind, name) for kind, name, _, _ in found}
        if not found:
            raise netlist_reader.NetlistError(
                f"chain {chain} stops after {len(flops)} flops: nothing takes the net {net} as scan input")
        if len(targets) > 1:
            listed = ", ".join(str(name) for _, name in sorted(targets, key=str)[:4])
            raise netlist_reader.NetlistError(f"chain {chain} forks after {len(flops)} flops, into {listed}")
        kind, name, output, inverted = found[0]
        inversions += inverted
        if kind == "port":
            if name != chain:
                raise netlist_reader.NetlistError(f"chain {chain} ends at {scan_out}[{name}]")
            return flops, inversions
        if name in seen:
            raise netlist_reader.NetlistError(f"chain {chain} loops at {name}")
        seen.add(name)
        if kind == "flop":
            flops.append(name)
            inversions += 1
        net = output


def cell_models(folder, work):
    """One model file with every flavour, primitives once."""
    sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v"))) + [os.path.join(folder, "empty.v")]
    if len(sources) < 6:
        fail(f"cell models not found in {folder}")
    text = ""
    for source in sources:
        with open(source) as stream:
            text += stream.read() + "\n"
    primitives = re.findall(r"^primitive .*?^endprimitive", text, re.S | re.M)
    modules = re.findall(r"^module .*?^endmodule", text, re.S | re.M)
    kept = {}
    for primitive in primitives:
        kept.setdefault(primitive.split()[1].split("(")[0], primitive)
    lines = ["`timescale 1ns/10ps", "`celldefine"] + list(kept.values())
    for flavour in FLAVOURS:
        for module in modules:
            lines.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", module))
    lines.append("`endcelldefine")
    path = os.path.join(work, "cells.v")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return path


def testbench(top, patterns, cycles, arguments):
    declarations, connections, settings = [], [], []
    for port in top.port_order:
        width = len(top.bits(port))
        vector = f"[{width - 1}:0] " if port in top.widths else ""
        if top.directions.get(port) == "input":
            declarations.append(f"  reg {vector}{port};")
            value = {arguments.mode_port: 1, arguments.enable_port: 1}.get(port, 0)
            if port != arguments.clock_port:
                settings.append(f"    {port} = {value};")
        else:
            declarations.append(f"  wire {vector}{port};")
        connections.append(f"    .{port}({port})")
    chains = len(patterns)
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"] + declarations
    lines.append(f"  reg [{cycles - 1}:0] pattern [0:{chains - 1}];")
    lines.append("  integer cycle;")
    lines.append("  integer chain;")
    lines.append(f"  {top.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("  initial begin")
    for chain, bits in enumerate(patterns):
        lines.append(f"    pattern[{chain}] = {cycles}'b{''.join(str(bit) for bit in reversed(bits))};")
    lines.append(f"    {arguments.clock_port} = 0;")
    lines += settings
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      for (chain = 0; chain < {chains}; chain = chain + 1) {arguments.scan_in}[chain] = pattern[chain][cycle];")
    lines.append(f"      #{arguments.period / 2} {arguments.clock_port} = 1;")
    lines.append(f"      #{arguments.period / 2 - 1} $display(\"SHIFT %0d %b\", cycle, {arguments.scan_out});")
    lines.append(f"      #1 {arguments.clock_port} = 0;")
    lines.append("    end")
    lines.append("    $display(\"SHIFT_DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="final netlists, the top and its tiles")
    parser.add_argument("--top", default="mac_column")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--clock-port", default="scan_clk")
    parser.add_argument("--mode-port", default="scan_mode")
    parser.add_argument("--enable-port", default="scan_en")
    parser.add_argument("--period", type=float, default=10.0, help="ns")
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--simulator", default="iverilog")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    for path in arguments.netlists:
        if not os.path.isfile(path):
            fail(f"missing netlist {path}")
    if shutil.which(arguments.simulator) is None or shutil.which("vvp") is None:
        fail(f"{arguments.simulator} or vvp not found")
    os.makedirs(arguments.work, exist_ok=True)

    # Chains from the netlist
    try:
        modules = netlist_reader.read(arguments.netlists)
        flat = netlist_reader.Flat(modules, arguments.top)
        top = flat.top
        for port in (arguments.scan_in, arguments.scan_out, arguments.clock_port, arguments.mode_port, arguments.enable_port):
            if port not in top.directions:
                fail(f"{arguments.top} has no port {port}")
        width = len(top.bits(arguments.scan_in))
        if width != arguments.chains or len(top.bits(arguments.scan_out)) != arguments.chains:
            fail(f"{arguments.scan_in} and {arguments.scan_out} are not {arguments.chains} bits wide")
        loads = flat.loads()
        chains = []
        problems = []
        for chain in range(arguments.chains):
            try:
                chains.append(trace(flat, loads, chain, arguments.scan_in, arguments.scan_out))
            except netlist_reader.NetlistError as error:
                problems.append(str(error))
                chains.append(None)
    except netlist_reader.NetlistError as error:
        fail(str(error))
    scan_flops = sum(1 for cell, _, _ in flat.cells if (classify(cell) or ("",))[0] == "flop")
    traced = sum(len(chain[0]) for chain in chains if chain)
    if problems:
        for problem in problems:
            print(f"scan_shift_sim: {problem}")
        fail(f"{len(problems)} of {arguments.chains} chains cannot be traced")
    if traced != scan_flops:
        print(f"scan_shift_sim: note: {scan_flops - traced} of {scan_flops} scan flops are on no chain")

    # Shift a random pattern through every chain at once
    generator = random.Random(arguments.seed)
    cycles = max(len(flops) for flops, _ in chains) + EXTRA_CYCLES
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(arguments.chains)]
    bench = os.path.join(arguments.work, "scan_shift_tb.v")
    with open(bench, "w") as stream:
        stream.write(testbench(top, patterns, cycles, arguments))
    models = cell_models(arguments.models, arguments.work)
    binary = os.path.join(arguments.work, "scan_shift.vvp")
    log = os.path.join(arguments.work, "scan_shift.log")
    try:
        with open(log, "w") as stream:
            compiled = subprocess.run([arguments.simulator, "-g2012", "-o", binary, "-s", "scan_shift_tb", bench, models]
                                      + arguments.netlists, stdout=stream, stderr=subprocess.STDOUT,
                                      timeout=arguments.timeout)
            if compiled.returncode != 0:
                fail(f"compile failed (see {log})")
            ran = subprocess.run(["vvp", "-n", binary], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                 text=True, timeout=arguments.timeout)
            stream.write(ran.stdout)
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {arguments.timeout} s")
    outputs = {}
    for line in ran.stdout.splitlines():
        match = re.match(r"SHIFT (\d+) ([01xz]+)$", line)
        if match:
            outputs[int(match.group(1))] = match.group(2)[::-1]
    if "SHIFT_DONE" not in ran.stdout or len(outputs) != cycles:
        fail(f"simulation ended early, {len(outputs)} of {cycles} cycles (see {log})")

    # After the edge of cycle t, the output shows the bit applied in cycle t - length + 1
    mismatches = 0
    print("chain  flops  inversions  checked  mismatches")
    for chain, (flops, inversions) in enumerate(chains):
        length = len(flops)
        wrong = []
        for cycle in range(length - 1, cycles):
            expected = patterns[chain][cycle - length + 1] ^ (inversions & 1)
            seen = outputs[cycle][chain]
            if seen != str(expected):
                wrong.append((cycle, expected, seen))
        if length == 0:
            wrong.append((0, "a flop", "none"))
        print(f"{chain:5d}  {length:5d}  {inversions:10d}  {cycles - length + 1:7d}  {len(wrong):10d}")
        for cycle, expected, seen in wrong[:3]:
            print(f"       cycle {cycle}: expected {expected}, simulated {seen}")
        mismatches += len(wrong)
    if mismatches:
        print(f"scan_shift_sim: FAIL: {mismatches} mismatches")
        sys.exit(1)
    print(f"scan_shift_sim: PASS, {arguments.chains} chains, {traced} flops")


if __name__ == "__main__":
    main()
