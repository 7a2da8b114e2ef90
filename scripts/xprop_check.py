#!/usr/bin/env python3
"""Four-state start of the column from X: control outputs known after both resets."""

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)


def fail(message):
    print(f"xprop_check: FAIL: {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sources", nargs="+", help="the RTL's file list (.f), or the final netlists with --netlist")
    parser.add_argument("--netlist", action="store_true", help="sources are netlists; the kit's cell models are added")
    parser.add_argument("--reset-cycles", type=int, default=3, help="edges with both resets low")
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    for path in arguments.sources:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    bench = os.path.join(ROOT, "tb", "mac_column_xprop_tb.sv")
    runner = os.path.join(ROOT, "tools", "run_xprop.sh")
    for path in (bench, runner):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    os.makedirs(arguments.work, exist_ok=True)
    work = os.path.abspath(arguments.work)

    if arguments.netlist:
        import scan_shift_sim
        models = scan_shift_sim.cell_models(arguments.models, work)
        listing = os.path.join(work, "netlist.f")
        with open(listing, "w") as stream:
            stream.write("\n".join([models] + [os.path.abspath(path) for path in arguments.sources]) + "\n")
        extra = ["netlist"]
    else:
        if len(arguments.sources) != 1 or not arguments.sources[0].endswith(".f"):
            fail("give the RTL as one file list (.f)")
        # The RTL instantiates kit cells (clock gate and clock mux), so their models come first
        import scan_shift_sim
        models = scan_shift_sim.cell_models(arguments.models, work)
        listing = os.path.join(work, "rtl.f")
        with open(arguments.sources[0]) as stream:
            rtl = [os.path.join(ROOT, line.strip()) for line in stream if line.strip()]
        with open(listing, "w") as stream:
            stream.write("\n".join([models] + rtl) + "\n")
        extra = []

    log = os.path.join(work, "xprop.log")
    command = [runner, listing, log] + extra + [f"+reset_cycles={arguments.reset_cycles}"]
    try:
        completed = subprocess.run(command, cwd=ROOT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {arguments.timeout} s")
    except OSError as error:
        fail(f"cannot start {runner}: {error}")
    try:
        with open(log, errors="replace") as stream:
            text = stream.read()
    except OSError:
        fail(f"no log at {log}")
    results = [line for line in text.splitlines() if line.startswith("XPROP ")]
    for line in text.splitlines():
        if "error" in line.lower() and "XPROP" not in line:
            print(f"  {line}")
    if not results:
        fail(f"the simulation gave no result (exit {completed.returncode}, see {log})")
    print(results[-1])
    if completed.returncode != 0 or not results[-1].startswith("XPROP PASS"):
        print(f"xprop_check: FAIL: unknown control outputs after reset (see {log})")
        sys.exit(1)
    print("xprop_check: PASS")


if __name__ == "__main__":
    main()
