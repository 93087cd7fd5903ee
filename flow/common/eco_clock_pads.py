#!/usr/bin/env python3
"""Pad the early sinks of one clock on a routed database, with a hold guard.

The groups of early sinks are found at the slow corner with maximum RC, the corner at which
the clock's window is measured. Each pad is tried at the fast corner with
minimum RC in every mode, and kept only where the group's registers keep
positive hold slack with it; the apply step at the slow corner keeps it only
where the paths that those registers launch keep the setup margin. Hold is
then repaired to its margin at the fast corner in each mode, since a pad
takes hold slack from the paths that its registers capture. The padded
layout is routed, extracted again and reported at each corner, and the stage
fails if the window did not close or any setup or hold slack is negative.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from rc_corner import corner_spef  # noqa: E402

NUMBER = r"(-?[0-9.]+(?:e-?\d+)?)"


def openroad(script, log, threads, settings):
    env = dict(os.environ)
    env.update(settings)
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", os.path.join(HERE, script)]
    with open(log, "w") as handle:
        result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    for line in text.splitlines():
        if line.startswith(("eco_", "[ERROR")):
            print(f"  {line}", flush=True)
    if result.returncode != 0 or "FAIL" in text or "[ERROR" in text:
        sys.exit(f"eco_clock_pads: {script} failed, see {log}")
    return text


def extract(odb, folder, arguments):
    rc = os.path.join(folder, "rc")
    openroad("eco_extract.tcl", os.path.join(folder, "extract.log"), arguments.threads,
             {"EXTRACT_ODB": odb, "EXTRACT_RULES": arguments.rules, "EXTRACT_DIR": rc})
    nominal = os.path.join(rc, "nominal.spef")
    return {"max": corner_spef(nominal, "slow", os.path.join(rc, "max.spef")),
            "min": corner_spef(nominal, "fast", os.path.join(rc, "min.spef"))}


def window(text):
    match = re.search(rf"eco_clock_pads: \S+ \d+ sinks, late arrival {NUMBER} to {NUMBER} ns, window {NUMBER} ns", text)
    if not match:
        sys.exit("eco_clock_pads: no window in the report")
    return float(match.group(3))


def read_groups(path):
    groups = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] != "group":
                continue
            if len(fields) < 9 or len(fields) != 8 + int(fields[4]):
                sys.exit(f"eco_clock_pads: cannot read '{line.strip()}' in {path}")
            groups[fields[1]] = fields[1:]
    return groups


def read_lines(path, kind, width):
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] != kind:
                continue
            if len(fields) != width:
                sys.exit(f"eco_clock_pads: cannot read '{line.strip()}' in {path}")
            rows[fields[1]] = [float(value) for value in fields[2:]]
    return rows


def summary(text, tag, side):
    match = re.search(rf"eco_repair: {re.escape(tag)} {side} worst (\S+) ns, (\d+) failing", text)
    if not match:
        sys.exit(f"eco_clock_pads: no {side} summary for {tag}")
    return float(match.group(1)), int(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="routed database to start from")
    parser.add_argument("--out", required=True, help="database to write")
    parser.add_argument("--work", required=True, help="folder for the sessions")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--window", type=float, required=True, help="bound on the late arrivals' spread, ns")
    parser.add_argument("--limit", type=float, required=True, help="window that the padded layout must meet, ns")
    parser.add_argument("--pad-cell", required=True, help="pad in front of a leaf buffer")
    parser.add_argument("--split-cell", required=True, help="pad that drives early sinks split from their net")
    parser.add_argument("--hold-margin", type=float, required=True)
    parser.add_argument("--setup-margin", type=float, required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--fastroute", required=True)
    parser.add_argument("--fill-cells", required=True)
    parser.add_argument("--setrc", required=True, help="the platform's layer RC script")
    parser.add_argument("--threads", type=int, default=8)
    arguments = parser.parse_args()

    if arguments.window > arguments.limit:
        sys.exit(f"eco_clock_pads: the window {arguments.window} ns is over the limit {arguments.limit} ns")
    os.makedirs(arguments.work, exist_ok=True)
    common = {"ECO_PAD_CLOCK": arguments.clock, "ECO_PAD_WINDOW": str(arguments.window),
              "ECO_PAD_CELL": arguments.pad_cell,
              "ECO_PAD_SPLIT_CELL": arguments.split_cell, "ECO_SETRC": arguments.setrc, "ECO_FASTROUTE": arguments.fastroute}
    slow = dict(common, ECO_LIBS=arguments.slow_libs, ECO_SDC=arguments.func_sdc)

    # Plan on the routed layout at the slow corner
    before = os.path.join(arguments.work, "before")
    os.makedirs(before, exist_ok=True)
    spef = extract(arguments.odb, before, arguments)
    plan = os.path.join(arguments.work, "plan.txt")
    text = openroad("eco_clock_pads.tcl", os.path.join(before, "plan.log"), arguments.threads,
                    dict(slow, ECO_ODB=arguments.odb, ECO_SPEF=spef["max"], ECO_STEP="plan", ECO_PAD_LIST=plan))
    start = window(text)
    groups = read_groups(plan)
    if not groups:
        print(f"eco_clock_pads: no sink of {arguments.clock} is early by more than {arguments.window} ns")
        shutil.copyfile(arguments.odb, arguments.out)
        return 0

    # Try every pad at the fast corner in each mode
    hold = {}
    for tag, sdc in (("fast_func", arguments.func_sdc), ("fast_shift", arguments.shift_sdc)):
        out = os.path.join(before, f"hold_{tag}.txt")
        openroad("eco_clock_pads.tcl", os.path.join(before, f"check_{tag}.log"), arguments.threads,
                 dict(common, ECO_LIBS=arguments.fast_libs, ECO_SDC=sdc, ECO_ODB=arguments.odb, ECO_SPEF=spef["min"],
                      ECO_STEP="check", ECO_PAD_LIST=plan, ECO_PAD_OUT=out, ECO_TAG=tag))
        hold[tag] = read_lines(out, "hold", 4)
        if set(hold[tag]) != set(groups):
            sys.exit(f"eco_clock_pads: {out} does not cover the plan's groups")

    accepted = os.path.join(arguments.work, "accepted.txt")
    decisions = os.path.join(arguments.work, "decisions.txt")
    kept = 0
    with open(accepted, "w") as handle, open(decisions, "w") as notes:
        for net, fields in sorted(groups.items()):
            kind, driver, count, low, high, setup = fields[1:7]
            worst = min(hold[tag][net][1] for tag in hold)
            change = max(hold[tag][net][0] - hold[tag][net][1] for tag in hold)
            verdict = "accept" if worst >= 0 else "reject"
            kept += verdict == "accept"
            if verdict == "accept":
                handle.write("accept " + " ".join(fields) + "\n")
            notes.write(f"{verdict} {net} {kind} {driver} sinks {count} late {low} to {high} setup {setup} "
                        f"hold with pad {worst:.4f} (pad costs {change:.4f})\n")
    print(f"eco_clock_pads: {kept} of {len(groups)} early groups keep positive hold slack with a pad")

    # Pad at the slow corner, route the pads, and report the new layout
    padded = os.path.join(arguments.work, "padded.odb")
    changes = os.path.join(arguments.work, "changed.txt")
    openroad("eco_clock_pads.tcl", os.path.join(arguments.work, "apply.log"), arguments.threads,
             dict(slow, ECO_ODB=arguments.odb, ECO_SPEF=spef["max"], ECO_STEP="apply", ECO_PAD_LIST=accepted,
                  ECO_OUT=padded, ECO_CHANGES=changes, ECO_SETUP_MARGIN=str(arguments.setup_margin)))
    current = padded
    for tag, sdc in (("fast_func", arguments.func_sdc), ("fast_shift", arguments.shift_sdc)):
        out = os.path.join(arguments.work, f"{tag}_hold.odb")
        openroad("eco_repair.tcl", os.path.join(arguments.work, f"{tag}_hold.log"), arguments.threads,
                 {"ECO_ODB": current, "ECO_OUT": out, "ECO_LIBS": arguments.fast_libs, "ECO_SDC": sdc,
                  "ECO_SPEF": spef["min"], "ECO_STEP": "hold", "ECO_MARGIN": str(arguments.hold_margin),
                  "ECO_CHANGES": changes, "ECO_FASTROUTE": arguments.fastroute, "ECO_SETRC": arguments.setrc,
                  "ECO_TAG": tag})
        current = out
    routed = os.path.join(arguments.work, "routed.odb")
    openroad("eco_route.tcl", os.path.join(arguments.work, "route.log"), arguments.threads,
             {"ECO_ODB": current, "ECO_OUT": routed, "ECO_CHANGES": changes, "ECO_FASTROUTE": arguments.fastroute,
              "FILL_CELLS": arguments.fill_cells})

    after = os.path.join(arguments.work, "after")
    os.makedirs(after, exist_ok=True)
    spef = extract(routed, after, arguments)
    text = openroad("eco_clock_pads.tcl", os.path.join(after, "report.log"), arguments.threads,
                    dict(slow, ECO_ODB=routed, ECO_SPEF=spef["max"], ECO_STEP="report", ECO_PAD_LIST="unused"))
    end = window(text)
    figures = {}
    for tag, libs, sdc, corner, side in (("slow_func", arguments.slow_libs, arguments.func_sdc, "max", "max"),
                                         ("fast_func", arguments.fast_libs, arguments.func_sdc, "min", "min"),
                                         ("fast_shift", arguments.fast_libs, arguments.shift_sdc, "min", "min")):
        text = openroad("eco_repair.tcl", os.path.join(after, f"report_{tag}.log"), arguments.threads,
                        {"ECO_ODB": routed, "ECO_OUT": "unused", "ECO_LIBS": libs, "ECO_SDC": sdc,
                         "ECO_SPEF": spef[corner], "ECO_STEP": "report", "ECO_MARGIN": "0", "ECO_CHANGES": "unused",
                         "ECO_FASTROUTE": arguments.fastroute, "ECO_SETRC": arguments.setrc, "ECO_TAG": tag})
        figures[tag] = summary(text, tag, side)
    report = (f"eco_clock_pads: {arguments.clock} window {start:.4f} -> {end:.4f} ns (limit {arguments.limit}); "
              + ", ".join(f"{tag} {worst:.4f} ns ({failing} failing)" for tag, (worst, failing) in figures.items()))
    print(report)
    with open(os.path.join(arguments.work, "summary.txt"), "w") as handle:
        handle.write(report + "\n")
    if end > arguments.limit:
        sys.exit(f"eco_clock_pads: FAIL {arguments.clock} window {end:.4f} ns is over {arguments.limit} ns")
    if any(worst < 0 for worst, _ in figures.values()):
        sys.exit("eco_clock_pads: FAIL the padded layout has negative slack")
    shutil.copyfile(routed, arguments.out)
    print(f"eco_clock_pads: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
