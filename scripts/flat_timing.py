#!/usr/bin/env python3
"""Flat timing or clock skew of the column with each tile's netlist and parasitics, one timer session per mode and corner."""

import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
RESULT = re.compile(r"^FLAT_RESULT (\S+) (\S+) (\S+) worst (\S+) total (\S+) violators (\d+) unit (\S+)$")
THROUGH = re.compile(r"^THROUGH_RESULT (\S+) (\S+) (\S+) (\S+) (\S+)(?: (\S+) (\S+))?$")
SKEW = re.compile(r"^SKEW_RESULT (\S+) (\S+) registers (\d+) min (\S+) (\S+) max (\S+) (\S+) spread (\S+) "
                  r"early_spread (\S+) cascade (\d+) (\S+) (\S+)$")


def fail(message):
    print(f"flat_timing: FAIL: {message}")
    sys.exit(2)


def liberty_files(folder, corner, flavours):
    files = []
    for flavour in flavours:
        found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_*_{flavour}_{corner}_nldm_*.lib*")))
        found = [name for name in found if "FAKE" not in name]
        if not found:
            fail(f"no {flavour} Liberty for corner {corner} in {folder}")
        files += found
    return files


def run_session(arguments, mode, corner, checks, sdc):
    label = f"{mode}_{corner}"
    environment = dict(os.environ)
    environment.update({
        "FLAT_LIBERTY": " ".join(liberty_files(arguments.liberty_dir, corner, arguments.flavours.split(","))),
        "FLAT_TOP": arguments.top,
        "FLAT_TOP_NETLIST": arguments.top_netlist,
        "FLAT_TOP_SPEF": arguments.top_spef.format(corner=corner),
        "FLAT_TILE": arguments.tile,
        "FLAT_TILE_NETLIST": arguments.tile_netlist,
        "FLAT_TILE_SPEF": arguments.tile_spef.format(corner=corner),
        "FLAT_TILES": str(arguments.tiles),
        "FLAT_SDC": sdc,
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_CHECKS": " ".join(checks),
        "FLAT_NETS": " ".join(arguments.net_names),
        "FLAT_REPORT": os.path.join(arguments.out, f"{label}.{arguments.task}.rpt"),
        "SIGNOFF_MODE": mode,
        "SIGNOFF_CORNER": corner,
        "SIGNOFF_ROLE": {"SS": "slow", "FF": "fast", "TT": "typical"}.get(corner, corner),
    })
    log_name = os.path.join(arguments.out, f"{label}.{arguments.task}.log")
    script = {"timing": "flat_timing.tcl", "skew": "clock_skew.tcl", "through": "flat_through.tcl"}[arguments.task]
    command = [arguments.timer, "-no_init", "-no_splash", "-exit", os.path.join(HERE, script)]
    try:
        with open(log_name, "w") as log:
            completed = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                       timeout=arguments.timeout)
        code = completed.returncode
    except subprocess.TimeoutExpired:
        return label, None, f"timed out after {arguments.timeout} s (see {log_name})"
    except OSError as error:
        return label, None, f"cannot start {arguments.timer}: {error}"

    with open(log_name, errors="replace") as log:
        lines = log.read().splitlines()
    errors = [line[len("FLAT_ERROR "):] for line in lines if line.startswith("FLAT_ERROR ")]
    if errors:
        return label, None, errors[0]
    if code != 0 or "FLAT_DONE" not in lines:
        return label, None, f"the timer stopped with code {code} before the end (see {log_name})"
    results = []
    for line in lines:
        match = {"skew": SKEW, "timing": RESULT, "through": THROUGH}[arguments.task].match(line)
        if match:
            results.append(match.groups())
    if arguments.task == "skew":
        if len(results) != 1:
            return label, None, f"expected one skew result, read {len(results)} (see {log_name})"
        return label, results, None
    if arguments.task == "through":
        if len(results) != len(checks) * len(arguments.net_names):
            return label, None, f"expected {len(checks) * len(arguments.net_names)} results, read {len(results)} (see {log_name})"
        return label, results, None
    if sorted(result[2] for result in results) != sorted(checks):
        return label, None, f"expected results for {checks}, read {len(results)} (see {log_name})"
    return label, results, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="mac_column")
    parser.add_argument("--tile", default="mac_tile")
    parser.add_argument("--tiles", type=int, default=8, help="expected placements of the tile")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="path, with {corner} for the corner name")
    parser.add_argument("--tile-spef", required=True, help="path, with {corner} for the corner name")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--task", choices=["timing", "skew", "through"], default="timing")
    parser.add_argument("--nets", help="through: a file of net names, one a line")
    parser.add_argument("--instances", default="", help="through: hierarchical prefixes for the nets, such as u_tile_0")
    parser.add_argument("--runs", help="MODE:CORNER:CHECKS ..., default by task")
    parser.add_argument("--skew-limit", type=float, default=100.0, help="largest spread of clock arrival, ps")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--flavours", default="RVT,LVT,SLVT")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sdc = {}
    for entry in arguments.sdc:
        if "=" not in entry:
            fail(f"--sdc {entry}: expected MODE=FILE")
        mode, path = entry.split("=", 1)
        sdc[mode] = path
    if arguments.runs is None:
        arguments.runs = {"timing": "func:SS:setup,hold func:FF:hold shift:SS:setup,hold shift:FF:hold",
                          "skew": "func:SS:arrival func:FF:arrival",
                          "through": "func:SS:setup func:FF:hold"}[arguments.task]
    arguments.net_names = []
    if arguments.task == "through":
        if not arguments.nets or not os.path.isfile(arguments.nets):
            fail(f"--nets: missing file {arguments.nets}")
        names = [line.strip() for line in open(arguments.nets) if line.strip()]
        if not names:
            fail(f"{arguments.nets} names no net")
        prefixes = arguments.instances.split()
        arguments.net_names = [f"{prefix}/{name}" for prefix in prefixes for name in names] if prefixes else names
    runs = []
    for entry in arguments.runs.split():
        try:
            mode, corner, checks = entry.split(":")
        except ValueError:
            fail(f"run {entry}: expected MODE:CORNER:CHECKS")
        if mode not in sdc:
            fail(f"run {entry}: no SDC given for mode {mode}")
        runs.append((mode, corner, checks.split(",")))

    needed = [arguments.top_netlist, arguments.tile_netlist] + list(sdc.values())
    for _, corner, _ in runs:
        needed += [arguments.top_spef.format(corner=corner), arguments.tile_spef.format(corner=corner)]
    for path in needed:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(arguments.out, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        jobs = [pool.submit(run_session, arguments, mode, corner, checks, sdc[mode]) for mode, corner, checks in runs]
        outcomes = [job.result() for job in jobs]

    if arguments.task == "skew":
        lines = ["mode   corner  registers  earliest    latest      spread  early spread  cascade registers"]
    elif arguments.task == "through":
        lines = ["mode   corner  check  slack      net, startpoint -> endpoint"]
    else:
        lines = ["mode   corner  check  worst slack  total negative  violating endpoints"]
    problems = []
    for label, results, error in outcomes:
        if error:
            problems.append(f"{label}: cannot run: {error}")
            continue
        if arguments.task == "skew":
            mode, corner, count, first, first_name, last, last_name, spread, early, cascade, low, high = results[0]
            lines.append(f"{mode:6} {corner:7} {int(count):9d} {float(first):8.1f} ps {float(last):8.1f} ps "
                         f"{float(spread):7.1f} ps {float(early):7.1f} ps   {int(cascade)} at {float(low):.1f} to {float(high):.1f} ps")
            lines.append(f"    earliest {first_name}, latest {last_name}")
            for name, value in (("spread", spread), ("early spread", early)):
                if float(value) > arguments.skew_limit:
                    problems.append(f"{mode} {corner}: clock {name} {float(value):.1f} ps is above {arguments.skew_limit:g} ps")
            continue
        if arguments.task == "through":
            for mode, corner, check, net, slack, start, end in results:
                if slack == "none":
                    lines.append(f"{mode:6} {corner:7} {check:6} {'no path':>9}  {net}")
                    continue
                lines.append(f"{mode:6} {corner:7} {check:6} {float(slack):7.1f}    {net}, {start} -> {end}")
                if float(slack) < 0:
                    problems.append(f"{mode} {corner} {check} through {net}: slack {float(slack):.1f}")
            continue
        for mode, corner, check, worst, total, violators, unit in results:
            lines.append(f"{mode:6} {corner:7} {check:6} {float(worst):8.1f} {unit:3} {float(total):10.1f} {unit:3}  {int(violators):8d}")
            if float(worst) < 0:
                problems.append(f"{mode} {corner} {check}: worst slack {float(worst):.1f} {unit}, {violators} violating endpoints")
    summary = "\n".join(lines + problems) + "\n"
    with open(os.path.join(arguments.out, "summary.txt"), "w") as stream:
        stream.write(summary)
    print(summary, end="")
    if problems:
        print(f"flat_timing: FAIL: {len(problems)} problem(s); paths in {arguments.out}")
        sys.exit(2 if any(": cannot run: " in problem for problem in problems) else 1)
    print("flat_timing: PASS")


if __name__ == "__main__":
    main()
