#!/usr/bin/env python3
"""The column's Liberty model against flat timing by port group, and the cascade hop between two abutted columns."""

import argparse
import concurrent.futures
import gzip
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_timing import liberty_files  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
RESULT = re.compile(r"^MODEL_RESULT (\S+) (\S+) (\S+) (\S+) (\S+)$")
CONDITION = re.compile(r"^\s*nom_(voltage|temperature)\s*:\s*([-+\d.eE]+)\s*;")
INPUTS = ("op_data", "op_ctrl", "casc_in", "ahb_in")
GROUPS = ("op_data", "op_ctrl", "casc_in", "ahb_in", "res_data", "casc_out", "ahb_out")
CORNERS = ("SS", "TT", "FF")
ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}
CHECKS = {"SS": ("setup",), "TT": ("setup", "hold"), "FF": ("hold",)}
TASKS = ("flat", "model", "hop")


def fail(message):
    print(f"model_timing: FAIL: {message}")
    sys.exit(2)


def library_conditions(path):
    """Nominal voltage and temperature from the header of a Liberty file."""
    found = {}
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", errors="replace") as stream:
            for number, line in enumerate(stream):
                match = CONDITION.match(line)
                if match:
                    found[match.group(1)] = float(match.group(2))
                if len(found) == 2 or number > 5000 or re.match(r"^\s*cell\s*\(", line):
                    break
    except OSError as error:
        return None, f"cannot read {path}: {error}"
    if len(found) != 2:
        return None, f"{path} gives no nom_voltage and nom_temperature ahead of its first cell"
    return (found["voltage"], found["temperature"]), None


def check_conditions(libraries):
    """The voltage and temperature of each corner's libraries, and the problems found.

    Every library that a corner reads must be at one voltage and temperature, and no two corners at the same.
    """
    conditions = {}
    problems = []
    for corner, paths in libraries.items():
        found = {}
        for path in paths:
            value, error = library_conditions(path)
            if error:
                problems.append(error)
            else:
                found.setdefault(value, []).append(os.path.basename(path))
        if len(found) != 1:
            listing = "; ".join(f"{voltage:g} V {temperature:g} C in {names[0]} and {len(names) - 1} more"
                                for (voltage, temperature), names in found.items())
            problems.append(f"{corner} reads libraries at {len(found)} conditions ({listing})")
            continue
        value = next(iter(found))
        for other, other_value in conditions.items():
            if other_value == value:
                problems.append(f"{corner} and {other} read libraries at the same conditions, "
                                f"{value[0]:g} V and {value[1]:g} C")
        conditions[corner] = value
    return conditions, problems


def run_session(arguments, task, corner):
    label = f"{task}_{corner}"
    environment = dict(os.environ)
    environment.update({
        "MODEL_TASK": task,
        "MODEL_CORNER": corner,
        "MODEL_CHECKS": " ".join(CHECKS[corner]),
        "MODEL_LIB": arguments.model.format(corner=corner),
        "MODEL_SDC": arguments.sdc,
        "MODEL_WORK": arguments.out,
        "HOP_PERIOD": str(arguments.period),
        "HOP_SETUP_UNCERTAINTY": str(arguments.setup_uncertainty),
        "HOP_HOLD_UNCERTAINTY": str(arguments.hold_uncertainty),
        "HOP_TOLERANCE": str(arguments.tolerance),
        "HOP_DERATE": str(arguments.derate),
        "FLAT_LIBERTY": " ".join(liberty_files(arguments.liberty_dir, corner, arguments.flavours.split(","))),
        "FLAT_TOP": "mac_column",
        "FLAT_TOP_NETLIST": arguments.top_netlist,
        "FLAT_TOP_SPEF": arguments.top_spef.format(corner=corner),
        "FLAT_TILE": "mac_tile",
        "FLAT_TILE_NETLIST": arguments.tile_netlist,
        "FLAT_TILE_SPEF": arguments.tile_spef.format(corner=corner),
        "FLAT_TILES": "8",
        "FLAT_SDC": arguments.sdc,
        "FLAT_MODE": "func",
        "FLAT_CORNER": corner,
        "FLAT_REPORT": os.path.join(arguments.out, f"{label}.rpt"),
        "SIGNOFF_MODE": "func",
        "SIGNOFF_CORNER": corner,
        "SIGNOFF_ROLE": ROLES[corner],
    })
    log_name = os.path.join(arguments.out, f"{label}.log")
    command = [arguments.timer, "-no_init", "-no_splash", "-exit", os.path.join(HERE, "model_timing.tcl")]
    try:
        with open(log_name, "w") as log:
            completed = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                       timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return label, None, f"timed out after {arguments.timeout} s (see {log_name})"
    except OSError as error:
        return label, None, f"cannot start {arguments.timer}: {error}"
    with open(log_name, errors="replace") as log:
        lines = log.read().splitlines()
    errors = [line[len("FLAT_ERROR "):] for line in lines if line.startswith("FLAT_ERROR ")]
    if errors:
        return label, None, errors[0]
    if completed.returncode != 0 or "FLAT_DONE" not in lines:
        return label, None, f"the timer stopped with code {completed.returncode} before the end (see {log_name})"
    results = {}
    for line in lines:
        match = RESULT.match(line)
        if match:
            results[match.group(3), match.group(4)] = float(match.group(5))
    return label, results, None


def read_insertion(path):
    """Clock arrival at the budgets' reference register by corner, early and late, as the view sessions measured it."""
    insertion = {}
    try:
        with open(path) as stream:
            for line in stream:
                match = re.match(r"^fab_clk (\S+) mean \S+ early (\S+) late (\S+) ", line)
                if match:
                    insertion[match.group(1)] = {"hold": float(match.group(2)), "setup": float(match.group(3))}
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return insertion


def compare_groups(arguments, outcomes, arrival, corner, check, problems):
    """Table lines of one corner and check; a group where the model reads too well adds a problem."""
    flat = outcomes[("flat", corner)][1]
    model = outcomes[("model", corner)][1]
    lines = []
    for group in GROUPS:
        if (check, group) not in flat or (check, group) not in model:
            side = "model" if (check, group) in flat else "flat"
            problems.append(f"{check} {corner} {group}: no result from the {side} session")
            continue

        # The model's clock starts at its pin, while the budgets count from the clock arrival at the
        # reference register, late for setup and early for hold. Moving the fabric's registers by that
        # arrival makes setup into the column and hold out of it that much tighter, and the other two
        # that much looser.
        inward = group in INPUTS
        shift = -arrival if inward == (check == "setup") else arrival
        value = model[check, group] + shift
        difference = value - flat[check, group]
        lines.append(f"{check:6} {corner:7} {group:9} {flat[check, group]:8.1f} {value:9.1f} {difference:+10.1f}")
        if difference > arguments.margin:
            problems.append(f"{check} {corner} {group}: the model reads {difference:.1f} ps better than flat timing")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="the column's Liberty, with {corner} for the corner name")
    parser.add_argument("--insertion", required=True, help="clock arrival at the reference register, written with the views")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="path, with {corner} for the corner name")
    parser.add_argument("--tile-spef", required=True, help="path, with {corner} for the corner name")
    parser.add_argument("--sdc", required=True, help="the functional constraints")
    parser.add_argument("--margin", type=float, default=5.0, help="ps by which the model may read better than flat")
    parser.add_argument("--period", type=float, default=1176.0)
    parser.add_argument("--setup-uncertainty", type=float, default=35.0)
    parser.add_argument("--hold-uncertainty", type=float, default=8.0)
    parser.add_argument("--tolerance", type=float, default=30.0, help="clock arrival tolerance between columns, ps")
    parser.add_argument("--derate", type=float, default=0.05, help="on-chip variation of the hop's delays, as a fraction")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--flavours", default="RVT,LVT,SLVT")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    insertion = read_insertion(arguments.insertion)
    needed = [arguments.top_netlist, arguments.tile_netlist, arguments.sdc]
    for corner in CORNERS:
        if corner not in insertion:
            fail(f"{arguments.insertion} gives no insertion delay for {corner}")
        needed += [arguments.model.format(corner=corner), arguments.top_spef.format(corner=corner),
                   arguments.tile_spef.format(corner=corner)]
    for path in needed:
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    # A corner's sessions read its own cell libraries and model, and nothing of another corner
    flavours = arguments.flavours.split(",")
    libraries = {corner: liberty_files(arguments.liberty_dir, corner, flavours) + [arguments.model.format(corner=corner)]
                 for corner in CORNERS}
    conditions, problems = check_conditions(libraries)
    if problems:
        fail("; ".join(problems))
    os.makedirs(arguments.out, exist_ok=True)

    sessions = [(task, corner) for task in TASKS for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        jobs = {session: pool.submit(run_session, arguments, *session) for session in sessions}
        outcomes = {session: job.result() for session, job in jobs.items()}
    problems = [f"{label}: cannot run: {error}" for label, _, error in outcomes.values() if error]
    if problems:
        print("\n".join(problems))
        fail(f"{len(problems)} session(s) did not finish; logs in {arguments.out}")

    lines = [f"libraries at {corner}: {conditions[corner][0]:g} V, {conditions[corner][1]:g} C "
             f"({len(libraries[corner])} files)" for corner in CORNERS]
    lines += ["", "check  corner  group     flat ps  model ps  model - flat"]
    for corner in CORNERS:
        for check in CHECKS[corner]:
            lines += compare_groups(arguments, outcomes, insertion[corner][check], corner, check, problems)

    lines.append("")
    lines.append(f"cascade hop between two abutted columns, {arguments.tolerance:g} ps of clock arrival tolerance")
    for corner in CORNERS:
        for check in CHECKS[corner]:
            slack = outcomes[("hop", corner)][1].get((check, "casc_hop"))
            if slack is None:
                problems.append(f"cascade hop {check} at {corner}: no result")
                continue
            lines.append(f"{check:6} {corner:7} slack {slack:8.1f} ps")
            if slack < 0:
                problems.append(f"cascade hop {check} at {corner}: slack {slack:.1f} ps")

    summary = "\n".join(lines + problems) + "\n"
    with open(os.path.join(arguments.out, "summary.txt"), "w") as stream:
        stream.write(summary)
    print(summary, end="")
    if problems:
        print(f"model_timing: FAIL: {len(problems)} problem(s); reports in {arguments.out}")
        sys.exit(1)
    print("model_timing: PASS")


if __name__ == "__main__":
    main()
