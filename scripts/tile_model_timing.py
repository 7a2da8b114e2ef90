#!/usr/bin/env python3
"""The tile's Liberty model against flat timing of its routed netlist, port by port, by port group."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_timing import liberty_files  # noqa: E402
from model_timing import CORNERS, ROLES, check_conditions  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
PORT = re.compile(r"^MODEL_PORT (\S+) (input|output) (\S+) (\S+)$")
REFERENCE = re.compile(r"^MODEL_REFERENCE (\S+) (\S+) (\S+)$")

# Port groups by name, each timed in one mode. scan_en is held by case analysis in both modes,
# so it has no path to compare.
GROUPS = [
    ("op_data", "func", ("op_data",)),
    ("op_ctrl", "func", ("op_ctrl",)),
    ("cfg", "func", ("cfg_block",)),
    ("coef", "func", ("coef_we", "coef_addr", "coef_data")),
    ("reset", "func", ("rst_n", "cfg_rst_n")),
    ("casc_in", "func", ("casc_in",)),
    ("casc_out", "func", ("casc_out",)),
    ("res_data", "func", ("res_data",)),
    ("scan_in", "shift", ("scan_in",)),
    ("scan_out", "shift", ("scan_out",)),
]
CHECKS = tuple((corner, check) for corner in CORNERS for check in ("setup", "hold"))


def fail(message):
    print(f"tile_model_timing: FAIL: {message}")
    sys.exit(2)


def run_timer(arguments, label, environment, script):
    """The session's output lines, or an error when it did not run to its end."""
    log_name = os.path.join(arguments.out, f"{label}.log")
    command = [arguments.timer, "-no_init", "-no_splash", "-threads", "1", "-exit", script]
    try:
        with open(log_name, "w") as log:
            completed = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                       timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {arguments.timeout} s (see {log_name})"
    except OSError as error:
        return None, f"cannot start {arguments.timer}: {error}"
    with open(log_name, errors="replace") as log:
        lines = log.read().splitlines()
    errors = [line[len("MODEL_ERROR "):] for line in lines if line.startswith("MODEL_ERROR ")]
    if errors:
        return None, errors[0]
    if completed.returncode != 0 or "MODEL_DONE" not in lines:
        return None, f"the timer stopped with code {completed.returncode} before the end (see {log_name})"
    return lines, None


def run_session(arguments, task, corner, mode):
    label = f"{task}_{corner}_{mode}"
    environment = dict(os.environ)
    environment.update({
        "MODEL_TASK": task,
        "MODEL_CORNER": corner,
        "MODEL_MODE": mode,
        "MODEL_SDC": arguments.sdc[mode],
        "MODEL_WORK": arguments.out,
        "MODEL_LIBERTY": " ".join(liberty_files(arguments.liberty_dir, corner, arguments.flavours.split(","))),
        "MODEL_LIB": arguments.model.format(corner=corner),
        "TILE_NETLIST": arguments.netlist,
        "TILE_SPEF": arguments.spef.format(corner=corner),
        "SIGNOFF_MODE": mode,
        "SIGNOFF_CORNER": corner,
        "SIGNOFF_ROLE": ROLES[corner],
    })
    script = os.path.join(HERE, "tile_model_timing.tcl")
    lines, error = run_timer(arguments, label, environment, script)
    if error:
        return label, None, error
    ports = {}
    reference = None
    for line in lines:
        match = PORT.match(line)
        if match:
            slacks = [None if value == "-" else float(value) for value in match.group(3, 4)]
            ports[match.group(1)] = {"direction": match.group(2), "setup": slacks[0], "hold": slacks[1]}
        match = REFERENCE.match(line)
        if match:
            reference = {"pin": match.group(1), "hold": float(match.group(2)), "setup": float(match.group(3))}
    if reference is None:
        return label, None, "no reference pin was reported"
    return label, {"ports": ports, "reference": reference}, None


def group_of(port):
    base = port.split("[")[0]
    for name, mode, prefixes in GROUPS:
        if base in prefixes:
            return name, mode
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="the tile's Liberty, with {corner} for the corner name")
    parser.add_argument("--netlist", required=True, help="the tile's routed netlist")
    parser.add_argument("--spef", required=True, help="the tile's parasitics, with {corner} for the corner name")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE",
                        help="constraints of a mode; func and shift are both needed")
    parser.add_argument("--margin", type=float, default=5.0, help="ps by which the model may differ from flat timing")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--flavours", default="RVT,LVT,SLVT")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    arguments.sdc = dict(item.split("=", 1) for item in arguments.sdc)
    modes = sorted({mode for _, mode, _ in GROUPS})
    for mode in modes:
        if mode not in arguments.sdc:
            fail(f"no constraints given for mode {mode}")
    needed = [arguments.netlist] + [arguments.sdc[mode] for mode in modes]
    for corner in CORNERS:
        needed += [arguments.model.format(corner=corner), arguments.spef.format(corner=corner)]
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

    sessions = [(task, corner, mode) for corner in CORNERS for mode in modes for task in ("flat", "model")]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        jobs = {session: pool.submit(run_session, arguments, *session) for session in sessions}
        outcomes = {session: job.result() for session, job in jobs.items()}
    problems = [f"{label}: cannot run: {error}" for label, _, error in outcomes.values() if error]
    if problems:
        print("\n".join(problems))
        fail(f"{len(problems)} session(s) did not finish; logs in {arguments.out}")

    lines = [f"libraries at {corner}: {conditions[corner][0]:g} V, {conditions[corner][1]:g} C "
             f"({len(libraries[corner])} files)" for corner in CORNERS]

    # Flat timing's budgets count from the clock arrival at a register inside the tile, and the
    # wrapper's from the arrival at the model's clock pin, late for setup and early for hold.
    # Moving the outside registers later by the difference makes setup into the tile and hold out
    # of it that much tighter, and the other two that much looser.
    lines += ["", "worst slack of each group, and the port whose slack differs most (positive: the model reads better)",
             f"{'group':9} {'mode':5} {'corner':6} {'check':5} {'ports':>5} {'flat ps':>8} {'model ps':>8} "
             f"{'model - flat':>18}  verdict"]
    verdicts = []
    ungrouped = []
    for mode in modes:
        for corner in CORNERS:
            for port, values in sorted(outcomes[("flat", corner, mode)][1]["ports"].items()):
                timed = values["setup"] is not None or values["hold"] is not None
                if timed and group_of(port)[0] is None:
                    ungrouped.append(f"{port} is timed in {mode} at {corner} but belongs to no group")
    for name, mode, _ in GROUPS:
        for corner, check in CHECKS:
            flat = outcomes[("flat", corner, mode)][1]
            model = outcomes[("model", corner, mode)][1]["ports"]
            arrival = flat["reference"][check] - outcomes[("model", corner, mode)][1]["reference"][check]
            timed = 0
            worst_flat = worst_model = None
            worst_gap = None
            misses = []
            for port, values in sorted(flat["ports"].items()):
                if group_of(port)[0] != name:
                    continue
                if port not in model:
                    misses.append(f"{port} is not a port of the model")
                    continue
                inward = values["direction"] == "input"
                flat_slack = values[check]
                model_slack = model[port][check]
                if flat_slack is None and model_slack is None:
                    continue
                if flat_slack is None or model_slack is None:
                    side = "flat timing" if model_slack is None else "the model"
                    misses.append(f"{port} has a {check} path only in {side}")
                    continue
                shift = -arrival if inward == (check == "setup") else arrival
                value = model_slack + shift
                gap = value - flat_slack
                timed += 1
                worst_flat = flat_slack if worst_flat is None else min(worst_flat, flat_slack)
                worst_model = value if worst_model is None else min(worst_model, value)
                if worst_gap is None or abs(gap) > abs(worst_gap[0]):
                    worst_gap = (gap, port)
                if abs(gap) > arguments.margin:
                    side = "better" if gap > 0 else "worse"
                    misses.append(f"{port}: the model reads {abs(gap):.1f} ps {side} than flat timing")
            if timed == 0:
                misses.append("no port of the group is timed")
            verdict = "FAIL" if misses else "PASS"
            verdicts.append((name, corner, check, verdict))
            if timed:
                lines.append(f"{name:9} {mode:5} {corner:6} {check:5} {timed:5d} {worst_flat:8.1f} {worst_model:8.1f} "
                             f"{worst_gap[0]:+8.1f} {worst_gap[1]:>9}  {verdict}")
            else:
                lines.append(f"{name:9} {mode:5} {corner:6} {check:5} {0:5d} {'-':>8} {'-':>8} {'-':>18}  {verdict}")
            problems += [f"{name} {corner} {check}: {miss}" for miss in misses[:3]]
            if len(misses) > 3:
                problems.append(f"{name} {corner} {check}: and {len(misses) - 3} more ports")

    for corner in CORNERS:
        for mode in modes:
            for task in ("flat", "model"):
                reference = outcomes[(task, corner, mode)][1]["reference"]
                lines.append(f"reference, {task} {mode} {corner}: {reference['pin']}, early {reference['hold']:.1f} ps, "
                             f"late {reference['setup']:.1f} ps")
    summary = "\n".join(lines + problems + ungrouped) + "\n"
    with open(os.path.join(arguments.out, "summary.txt"), "w") as stream:
        stream.write(summary)
    print(summary, end="")
    for name in [group for group, _, _ in GROUPS]:
        failed = [f"{corner} {check}" for group, corner, check, verdict in verdicts if group == name and verdict == "FAIL"]
        print(f"tile_model_timing: {name}: {'FAIL (' + ', '.join(failed) + ')' if failed else 'PASS'}")
    failed = sum(verdict == "FAIL" for _, _, _, verdict in verdicts)
    if failed or ungrouped:
        extra = f", {len(ungrouped)} ports in no group" if ungrouped else ""
        print(f"tile_model_timing: FAIL: {failed} of {len(verdicts)} comparisons{extra}; reports in {arguments.out}")
        sys.exit(1)
    print("tile_model_timing: PASS")


if __name__ == "__main__":
    main()
