#!/usr/bin/env python3
# Partition port budgets on the flat layout

import argparse
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from check_run import Check, RunError  # noqa: E402
from rc_corner import corner_spef  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))

# Functional port groups and the partition SDC variable that holds each
# group's budget. Scan ports carry no functional path, and status_pending is
# a crossing under a delay bound, so neither has a budget here.
GROUPS = [
    ("core input", "input", "core_input_budget",
     ["core_rst_n", "restart", "lane_ready", "cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata", "rate_level"]),
    ("core output", "output", "core_output_budget",
     ["lane_data", "lane_valid", "cfg_rdata", "cfg_rvalid", "status_busy", "status_lost"]),
    ("adc input", "input", "adc_budget", ["adc_rst_n", "adc_bus"]),
]
NUMBER = r"(-?[0-9.]+)"
PATTERNS = {
    "partitions": r"partitions (.+)",
    "unannotated": r"unannotated_loaded_drivers (\d+)",
    "unannotated_driver": r"unannotated driver (\S+)",
    "partial": r"partially_annotated_drivers (\d+)",
    "exceptions": r"partition_exceptions (\d+) per instance",
    "derate": r"derate early ([0-9.]+) late ([0-9.]+)",
    "port": rf"port (max|min) (input|output) (\S+) (?:none|slack {NUMBER} far (\S+) clocks (\S+) (\S+))",
    "paths": r"paths (\S+)",
    "end": r"end",
}

# Setup at the slow corner, hold at both
SESSIONS = [("flat", "slow"), ("flat", "fast"), ("partition", "slow"), ("partition", "fast")]
SIDES = {"slow": "max min", "fast": "min"}


def sdc_budgets(path):
    with open(path) as handle:
        text = handle.read()
    budgets = {}
    for _, _, variable, _ in GROUPS:
        match = re.search(rf"^set {variable} ([0-9.]+)\s*$", text, re.M)
        if not match:
            raise RunError(f"{path} sets no {variable}")
        budgets[variable] = float(match.group(1))
    return budgets


def session(check, args, level, corner):
    label = f"{level}_{corner}"
    ports = " ".join(f"{direction} {name}*" for _, direction, _, names in GROUPS for name in names)
    env = {
        "FLAT_TAG": check.tag,
        "FLAT_SESSION": f"{level} {corner}",
        "FLAT_LIBS": " ".join(args.slow_libs if corner == "slow" else args.fast_libs),
        "FLAT_PARTITION_NETLIST": args.partition_netlist,
        "FLAT_TOP_NETLIST": args.top_netlist,
        "FLAT_TOP_SPEF": args.corner_spef[corner]["top"],
        "FLAT_PARTITION_SPEF": args.corner_spef[corner]["partition"],
        "FLAT_SDC": args.top_sdc,
        "FLAT_PARTITION_SDC": args.partition_sdc,
        "BUDGET_LEVEL": level,
        "BUDGET_PORTS": ports,
        "BUDGET_SIDES": SIDES[corner],
        "BUDGET_PATHS": os.path.join(args.out, f"paths_{label}.txt"),
    }
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               os.path.join(HERE, "port_budget.tcl")]
    return check.run(command, os.path.join(args.out, f"sta_{label}.log"), PATTERNS, env=env, timeout=args.timeout,
                     label=f"the {level} design at the {corner} corner")


def read_ports(level, corner, parsed):
    """{(side, port name as the partition calls it): [(slack or None, instance, far end)]}"""
    found = {}
    names = {name for name, _ in parsed}
    for name in ("derate", "paths"):
        if name not in names:
            raise RunError(f"{level} {corner}: no {name} line")
    for name, match in parsed:
        if name == "derate" and (float(match.group(1)), float(match.group(2))) != (0.95, 1.05):
            raise RunError(f"{level} {corner}: derates {match.group(1)} and {match.group(2)}, not 0.95 and 1.05")
        if name != "port":
            continue
        side, _, full = match.group(1), match.group(2), match.group(3)
        instance, _, port = full.rpartition("/")
        slack = float(match.group(4)) if match.group(4) is not None else None
        # A path between two clocks is a crossing under a delay bound, not a budget path
        if slack is not None and match.group(6) != match.group(7):
            if level == "partition":
                raise RunError(f"{level} {corner}: {full} times a path from {match.group(6)} to {match.group(7)}")
            slack = "crossing"
        found.setdefault((side, port), []).append((slack, instance, match.group(5)))
    if not found:
        raise RunError(f"{level} {corner}: no port line")
    return found


def family(port):
    return re.sub(r"\[\d+\]$", "", port)


def judge(check, args, old, sessions):
    flat_slow, flat_fast, alone_slow, alone_fast = (sessions[key] for key in SESSIONS)
    rows = []
    for label, direction, variable, names in GROUPS:
        new = args.budget[variable]
        check.say(f"{label} ports: partition SDC {old[variable]:.2f} ns, new budget {new:.2f} ns")
        for name in names:
            bits = sorted({port for side, port in alone_slow if family(port) == name and side == "max"})
            if not bits:
                raise RunError(f"the partition alone has no {name} port")
            worst = {"flat": None, "alone": None, "top": None, "hold": {}}
            unused = []
            unread = []
            crossing = []
            for port in bits:
                alone = [slack for slack, _, _ in alone_slow[("max", port)]]
                flat = flat_slow.get(("max", port))
                if not flat:
                    raise RunError(f"the flat run reports no {port} pin")

                # A bit that the partition leaves unread must carry no flat path either
                if alone[0] is None:
                    timed = [instance for slack, instance, _ in flat if slack is not None]
                    if timed:
                        raise RunError(f"the partition alone times no path from or to {port}, the flat run does "
                                       f"in {', '.join(timed)}")
                    unread.append(port)
                    continue
                for slack, instance, _ in flat:
                    if slack is None:
                        unused.append(f"{instance}/{port}")
                        continue
                    if slack == "crossing":
                        crossing.append(f"{instance}/{port}")
                        continue
                    top = old[variable] + alone[0] - slack
                    if worst["flat"] is None or slack < worst["flat"][0]:
                        worst["flat"] = (slack, f"{instance}/{port}")
                    if worst["top"] is None or top > worst["top"][0]:
                        worst["top"] = (top, f"{instance}/{port}")
                if worst["alone"] is None or alone[0] < worst["alone"][0]:
                    worst["alone"] = (alone[0], port)

                # Hold: the top side's shortest path past the SDC's minimum,
                # after the clock variation that the partition alone misses
                for corner, flat_hold, alone_hold in (("slow", flat_slow, alone_slow), ("fast", flat_fast, alone_fast)):
                    alone_min = alone_hold[("min", port)][0][0]
                    for slack, instance, _ in flat_hold.get(("min", port), []):
                        if slack is None or slack == "crossing":
                            continue
                        if alone_min is None:
                            raise RunError(f"{corner}: the partition alone times no hold path at {port}")
                        margin = slack - alone_min
                        if corner not in worst["hold"] or margin < worst["hold"][corner][0]:
                            worst["hold"][corner] = (margin, f"{instance}/{port}", slack)
            if worst["flat"] is None and crossing:
                check.say(f"{name}: every flat path through the pins crosses into another clock "
                          f"({', '.join(crossing[:4])}), so the top's crossing bound holds it, not this budget")
                continue
            if worst["flat"] is None:
                raise RunError(f"no flat path through any {name} pin")
            if crossing:
                raise RunError(f"{name}: some pins carry a crossing as their worst path ({', '.join(crossing[:4])})")
            partition_slack = worst["alone"][0] - (new - old[variable])
            check.item(f"top side {name}", worst["top"][0] <= new,
                       f"{worst['top'][0]:.3f} ns at {worst['top'][1]} against {new:.2f} ns, "
                       f"flat setup slack {worst['flat'][0]:+.3f} ns at {worst['flat'][1]}")
            check.item(f"partition side {name}", partition_slack >= 0.0,
                       f"slack {partition_slack:+.3f} ns at {worst['alone'][1]} with the new budget "
                       f"({worst['alone'][0]:+.3f} ns with the partition SDC's)")
            for corner, (margin, pin, slack) in sorted(worst["hold"].items()):
                check.item(f"top side hold {name} {corner}", margin >= 0.0,
                           f"{margin:+.3f} ns past the partition SDC's minimum at {pin}, flat hold slack {slack:+.3f} ns")
            if unused:
                check.say(f"{name}: no flat path through {len(unused)} pins ({', '.join(unused[:4])})")
            if unread:
                check.say(f"{name}: no path alone or flat through {', '.join(unread)}")
            rows.append((name, worst["flat"][0], worst["top"][0], new, partition_slack,
                         min(value[0] for value in worst["hold"].values()) if worst["hold"] else None))

    # Summary table for the run record
    table = os.path.join(args.out, "port_budget.txt")
    with open(table, "w") as handle:
        handle.write(f"{'port group':14} {'flat setup':>11} {'top side':>9} {'budget':>7} {'partition':>10} {'hold margin':>12}\n")
        for name, flat, top, new, partition_slack, hold in rows:
            handle.write(f"{name:14} {flat:+11.3f} {top:9.3f} {new:7.2f} {partition_slack:+10.3f} "
                         f"{'' if hold is None else format(hold, '+12.3f')}\n")
    check.say(f"table {table}")


def main():
    parser = argparse.ArgumentParser(description="Partition port paths of the flat layout against the port budgets.")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-spef", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--top-sdc", required=True, help="the top's functional SDC")
    parser.add_argument("--partition-sdc", required=True, help="the partition's functional SDC, as the layout was built")
    parser.add_argument("--input-budget", type=float, required=True, help="top side of a core_clk input, ns")
    parser.add_argument("--output-budget", type=float, required=True, help="top side of a core_clk output, ns")
    parser.add_argument("--adc-budget", type=float, required=True, help="top side of an adc_clk input, ns")
    parser.add_argument("--out", required=True, help="folder for logs and reports")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once")
    parser.add_argument("--threads", type=int, default=2, help="threads of each session")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--expect-fail", nargs="+", metavar="CHECK", help="pass only if these checks fail")
    args = parser.parse_args()
    args.budget = {"core_input_budget": args.input_budget, "core_output_budget": args.output_budget,
                   "adc_budget": args.adc_budget}

    check = Check("port_budget")
    error = None
    try:
        os.makedirs(args.out, exist_ok=True)
        check.require(args.partition_netlist, args.partition_spef, args.top_netlist, args.top_spef,
                      *args.slow_libs, *args.fast_libs, args.top_sdc, args.partition_sdc)
        old = sdc_budgets(args.partition_sdc)
        check.say(f"top {args.top_netlist}; partition {args.partition_netlist}; partition SDC {args.partition_sdc}")

        # Time each corner at sign-off's RC: slow at maximum, fast at minimum
        args.corner_spef = {}
        for corner in ("slow", "fast"):
            args.corner_spef[corner] = {
                "top": corner_spef(args.top_spef, corner, os.path.join(args.out, f"top_{corner}.spef")),
                "partition": corner_spef(args.partition_spef, corner, os.path.join(args.out, f"partition_{corner}.spef")),
            }
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {key: pool.submit(session, check, args, *key) for key in SESSIONS}
            sessions = {key: read_ports(*key, future.result()) for key, future in futures.items()}
        judge(check, args, old, sessions)
        check.say(f"worst path of each port pattern in {args.out}/paths_*.txt")
    except Exception as caught:
        error = caught
    check.finish(args.expect_fail, error)


if __name__ == "__main__":
    main()
