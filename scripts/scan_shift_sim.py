#!/usr/bin/env python3
"""Scan shift through every chain of the final netlists, with lengths and polarity traced from the netlist."""

import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)
import netlist_reader  # noqa: E402

FLAVOURS = ("R", "L", "SL", "SRAM")
EXTRA_BITS = 64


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


def compare(outputs, stream, chain, length, inversions):
    """Wrong bits of one chain: x until the first stream bit arrives, then the stream delayed by the chain."""
    wrong = []
    for cycle, line in enumerate(outputs):
        seen = line[chain]
        if cycle < length - 1:
            expected = "x"
        else:
            expected = str(stream[cycle - length + 1] ^ (inversions & 1))
        if seen != expected:
            wrong.append((cycle, expected, seen))
    return wrong


def simulated_length(outputs, stream, chain, inversions):
    """Length at which the simulated chain shifts the stream without error, or None."""
    known = [cycle for cycle, line in enumerate(outputs) if line[chain] in "01"]
    if not known or known[0] + 1 >= len(outputs):
        return None
    length = known[0] + 1
    if compare(outputs, stream, chain, length, inversions):
        return None
    return length


def run_simulation(arguments, bench, models, cycles):
    listing = os.path.join(arguments.work, "scan_shift.f")
    with open(listing, "w") as stream:
        stream.write("\n".join(os.path.abspath(path) for path in [models] + arguments.netlists + [bench]) + "\n")
    log = os.path.join(arguments.work, "scan_shift.log")
    if not os.path.isfile(arguments.runner):
        fail(f"missing simulation runner {arguments.runner}")
    try:
        completed = subprocess.run([arguments.runner, listing, log], cwd=ROOT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {arguments.timeout} s")
    except OSError as error:
        fail(f"cannot start {arguments.runner}: {error}")
    try:
        with open(log, errors="replace") as stream:
            text = stream.read()
    except OSError:
        fail(f"no simulation log at {log}")
    outputs = {}
    for line in text.splitlines():
        match = re.match(r"SHIFT (\d+) ([01xzXZ]+)$", line)
        if match:
            outputs[int(match.group(1))] = match.group(2).lower()[::-1]
    if completed.returncode != 0 or "SHIFT_DONE" not in text or sorted(outputs) != list(range(cycles)):
        fail(f"simulation ended early (exit {completed.returncode}), {len(outputs)} of {cycles} cycles (see {log})")
    return [outputs[cycle] for cycle in range(cycles)]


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
    parser.add_argument("--runner", default=os.path.join(ROOT, "tools", "run_scan_shift.sh"),
                        help="runs the bench: RUNNER FILELIST LOG")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    for path in arguments.netlists:
        if not os.path.isfile(path):
            fail(f"missing netlist {path}")
    os.makedirs(arguments.work, exist_ok=True)
    started = time.monotonic()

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
    empty = [chain for chain, (flops, _) in enumerate(chains) if not flops]
    if empty:
        fail(f"chains {', '.join(map(str, empty))} hold no flop")
    if traced != scan_flops:
        print(f"scan_shift_sim: note: {scan_flops - traced} of {scan_flops} scan flops are on no chain")
    traced_at = time.monotonic()

    # One random stream a chain, long enough that every pattern bit leaves every chain
    longest = max(len(flops) for flops, _ in chains)
    pattern_bits = longest + EXTRA_BITS
    cycles = pattern_bits + longest - 1
    generator = random.Random(arguments.seed)
    streams = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(arguments.chains)]
    bench = os.path.join(arguments.work, "scan_shift_tb.v")
    with open(bench, "w") as stream:
        stream.write(testbench(top, streams, cycles, arguments))
    models = cell_models(arguments.models, arguments.work)
    outputs = run_simulation(arguments, bench, models, cycles)
    simulated_at = time.monotonic()

    # Every cycle of every chain: x while the flops still hold their start state, then the
    # stream bit applied length - 1 cycles before
    print(f"pattern {pattern_bits} bits, {cycles} shift cycles, longest chain {longest} flops")
    print("chain  flops  inversions  leading_x  pattern_bits  compared  wrong")
    failed = []
    findings = []
    total_wrong = 0
    total_compared = 0
    for chain, (flops, inversions) in enumerate(chains):
        length = len(flops)
        wrong = compare(outputs, streams[chain], chain, length, inversions)
        data_bits = cycles - length + 1
        print(f"{chain:5d}  {length:5d}  {inversions:10d}  {length - 1:9d}  {data_bits:12d}  {cycles:8d}  {len(wrong):5d}")
        total_compared += cycles
        if not wrong:
            continue
        failed.append(chain)
        total_wrong += len(wrong)
        apparent = simulated_length(outputs, streams[chain], chain, inversions)
        if apparent is not None:
            findings.append(f"chain {chain} shifts through {apparent} flops in simulation, {length} traced")
        else:
            cycle, expected, seen = wrong[0]
            findings.append(f"chain {chain} has {len(wrong)} of {cycles} bits wrong, "
                            f"first at cycle {cycle} (expected {expected}, simulated {seen})")
    for finding in findings:
        print(f"scan_shift_sim: {finding}")
    print(f"scan_shift_sim: trace {traced_at - started:.1f} s, simulation {simulated_at - traced_at:.1f} s")
    if failed:
        print(f"scan_shift_sim: FAIL: {total_wrong} wrong bits on chains {' '.join(map(str, failed))}")
        sys.exit(1)
    print(f"scan_shift_sim: PASS, {arguments.chains} chains, {traced} flops, {total_compared} bits compared")


if __name__ == "__main__":
    main()
