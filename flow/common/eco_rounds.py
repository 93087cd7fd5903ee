#!/usr/bin/env python3
"""Timing ECO rounds on a routed database, each timed on its own extraction."""

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from rc_corner import corner_spef  # noqa: E402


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
    failed = [line for line in text.splitlines() if line.startswith("eco_") and ": FAIL" in line]
    if result.returncode != 0 or failed or "[ERROR" in text:
        sys.exit(f"eco_rounds: {script} failed, see {log}")
    return text


def read_summary(text, tag, side):
    match = re.search(rf"eco_repair: {re.escape(tag)} {side} worst (\S+) ns, (\d+) failing", text)
    if not match:
        sys.exit(f"eco_rounds: no {side} summary for {tag}")
    return float(match.group(1)), int(match.group(2))


def read_electrical(text, tag):
    match = re.search(rf"eco_repair: {re.escape(tag)} electrical (\d+) slew, (\d+) capacitance", text)
    if not match:
        sys.exit(f"eco_rounds: no electrical summary for {tag}")
    return sum(int(value) for value in match.groups())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="routed database to start from")
    parser.add_argument("--out", required=True, help="database to write")
    parser.add_argument("--work", required=True, help="folder for the rounds")
    parser.add_argument("--rules", required=True)
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--fastroute", required=True)
    parser.add_argument("--fill-cells", required=True)
    parser.add_argument("--setrc", required=True, help="the platform's layer RC script")
    parser.add_argument("--setup-margin", type=float, required=True)
    parser.add_argument("--hold-margin", type=float, required=True)
    parser.add_argument("--setup-aim", type=float, default=None,
                        help="go on while the slow corner's worst setup slack is below this, not only while an endpoint fails")
    parser.add_argument("--remake", action="store_true",
                        help="make every rerouted net again in the route session, so that the router gives it new guides")
    parser.add_argument("--keep-sizes", help="file of the start cells that the repair may not resize")
    parser.add_argument("--rounds", type=int, default=2)
    parser.add_argument("--threads", type=int, default=8)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    current = arguments.odb
    checks = [("slow_func", arguments.slow_libs, arguments.func_sdc, "max", "max"),
              ("fast_func", arguments.fast_libs, arguments.func_sdc, "min", "min"),
              ("fast_shift", arguments.fast_libs, arguments.shift_sdc, "min", "min")]
    record = []
    for round_number in range(1, arguments.rounds + 2):
        folder = os.path.join(arguments.work, f"round_{round_number}")
        os.makedirs(folder, exist_ok=True)
        print(f"eco_rounds: round {round_number}, extracting {current}", flush=True)
        rc = os.path.join(folder, "rc")
        openroad("eco_extract.tcl", os.path.join(folder, "extract.log"), arguments.threads,
                 {"EXTRACT_ODB": current, "EXTRACT_RULES": arguments.rules, "EXTRACT_DIR": rc})
        nominal = os.path.join(rc, "nominal.spef")
        corner_spef(nominal, "slow", os.path.join(rc, "max.spef"))
        corner_spef(nominal, "fast", os.path.join(rc, "min.spef"))

        # Time the layout at each corner and mode with its own parasitics
        figures = {}
        for tag, libs, sdc, spef, side in checks:
            text = openroad("eco_repair.tcl", os.path.join(folder, f"report_{tag}.log"), arguments.threads,
                            {"ECO_ODB": current, "ECO_OUT": "unused", "ECO_LIBS": libs, "ECO_SDC": sdc,
                             "ECO_SPEF": os.path.join(rc, f"{spef}.spef"), "ECO_STEP": "report", "ECO_MARGIN": "0",
                             "ECO_CHANGES": "unused", "ECO_FASTROUTE": arguments.fastroute, "ECO_SETRC": arguments.setrc,
                             "ECO_TAG": tag})
            worst, failing = read_summary(text, tag, side)
            # Slew and load misses at the slow corner count as failing
            # there, since its setup step repairs them
            if tag == "slow_func":
                failing += read_electrical(text, tag)
            figures[tag] = (worst, failing)
        record.append((round_number, figures))
        summary = ", ".join(f"{tag} {worst:.3f} ns ({failing})" for tag, (worst, failing) in figures.items())
        print(f"eco_rounds: round {round_number} timing: {summary}", flush=True)
        met = all(failing == 0 for _, failing in figures.values())
        if arguments.setup_aim is not None and figures["slow_func"][0] < arguments.setup_aim:
            met = False
        if met or round_number > arguments.rounds:
            break

        # Repair setup at the slow corner, then hold at the fast one in both modes
        changes = os.path.join(folder, "changed.txt")
        open(changes, "w").close()
        steps = [("slow_func", "setup", arguments.slow_libs, arguments.func_sdc, "max", arguments.setup_margin),
                 ("fast_func", "hold", arguments.fast_libs, arguments.func_sdc, "min", arguments.hold_margin),
                 ("fast_shift", "hold", arguments.fast_libs, arguments.shift_sdc, "min", arguments.hold_margin)]
        for tag, step, libs, sdc, spef, margin in steps:
            out = os.path.join(folder, f"{tag}_{step}.odb")
            openroad("eco_repair.tcl", os.path.join(folder, f"{tag}_{step}.log"), arguments.threads,
                     {"ECO_ODB": current, "ECO_OUT": out, "ECO_LIBS": libs, "ECO_SDC": sdc,
                      "ECO_SPEF": os.path.join(rc, f"{spef}.spef"), "ECO_STEP": step, "ECO_MARGIN": str(margin),
                      "ECO_CHANGES": changes, "ECO_FASTROUTE": arguments.fastroute, "ECO_SETRC": arguments.setrc,
                      "ECO_TAG": tag, "ECO_KEEP_SIZES": arguments.keep_sizes or ""})
            current = out
        routed = os.path.join(folder, "routed.odb")
        print(f"eco_rounds: round {round_number}, routing", flush=True)
        openroad("eco_route.tcl", os.path.join(folder, "route.log"), arguments.threads,
                 {"ECO_ODB": current, "ECO_OUT": routed, "ECO_CHANGES": changes,
                  "ECO_FASTROUTE": arguments.fastroute, "FILL_CELLS": arguments.fill_cells,
                  "ECO_REMAKE": "1" if arguments.remake else "0", "ECO_KEEP_SIZES": arguments.keep_sizes or ""})
        current = routed

    shutil.copyfile(current, arguments.out)
    with open(os.path.join(arguments.work, "summary.txt"), "w") as handle:
        for round_number, figures in record:
            for tag, (worst, failing) in figures.items():
                handle.write(f"{round_number} {tag} {worst:.3f} {failing}\n")
    print(f"eco_rounds: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
