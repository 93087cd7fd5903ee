#!/usr/bin/env python3
# Scan flush simulation

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent


def run(step, command, log, timeout):
    print(f"scan_flush: {step}", flush=True)
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            output.write(f"\nscan_flush: time-out after {timeout} s\n")
            status = -1
    print(f"scan_flush: {step} done in {time.monotonic() - start:.1f} s, exit {status}, log {log}", flush=True)
    return status


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a gate-level netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the design's netlist first, then those of its blocks")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--tie-scan-in", type=int, metavar="CHAIN", help="in a copy of the netlist, tie one scan input of this chain low")
    parser.add_argument("--close-gate", type=int, metavar="CHAIN", help="in a copy of the netlist, tie the test enable of a clock gate of this chain low")
    parser.add_argument("--expect-fail", nargs="+", help="pass only if the simulation fails with lines that contain each text")
    args = parser.parse_args()

    # Check the inputs and tools
    missing = [path for path in args.netlist + [args.liberty] if not Path(path).is_file()]
    missing += [tool for tool in ("yosys", "verilator") if shutil.which(tool) is None]
    if missing:
        print("scan_flush: FAIL, missing " + ", ".join(missing), flush=True)
        return 1
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    netlists = [str(Path(path).resolve()) for path in args.netlist]
    chains_script = [sys.executable, str(HERE / "scan_chains.py")]

    # Break links in a copy of the design's netlist
    breaks = []
    if args.tie_scan_in is not None:
        breaks += ["--tie-scan-in", str(args.tie_scan_in)]
    if args.close_gate is not None:
        breaks += ["--close-gate", str(args.close_gate)]
    if breaks:
        broken = out / "broken.v"
        status = run("break links", chains_script + ["break", netlists[0], "--liberty", args.liberty,
                     "--top", args.top, "--out", str(broken)] + breaks, out / "break.log", 120)
        print((out / "break.log").read_text().strip(), flush=True)
        if status != 0:
            print("scan_flush: FAIL, no broken netlist written", flush=True)
            return 1
        netlists[0] = str(broken)

    # Write cell models from Liberty
    cells = out / "cells.v"
    status = run("cell models", ["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {cells}"],
                 out / "cells.log", 120)
    if status != 0:
        print("scan_flush: FAIL, no cell models", flush=True)
        return 1

    # Trace the chains, and write the wrapper and chain parameters
    trace_status = run("trace chains", chains_script + ["trace", *netlists, "--liberty", args.liberty,
                       "--top", args.top, "--out", str(out)], out / "trace.log", 300)
    trace_log = (out / "trace.log").read_text()
    print("\n".join(line for line in trace_log.splitlines() if "chain" in line or "FAULT" in line or "flops" in line), flush=True)
    if not (out / "scan_chains.svh").is_file():
        print("scan_flush: FAIL, the trace wrote no chain parameters", flush=True)
        return 1

    # Build the simulation
    sources = [str(HERE / "scan_flush_tb.sv"), str(out / "scan_dut.sv"), str(HERE / "clock_gate_model.sv"),
               str(HERE / "sram_stubs.sv"), str(cells)] + netlists
    build = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--x-initial", "unique",
             "-Wno-fatal", "-Wno-lint", "-Wno-style",
             f"-I{out}", "--top-module", "scan_flush_tb", "--Mdir", str(out / "obj"), "-o", "scan_flush"] + sources
    if run("build simulation", build, out / "build.log", args.timeout) != 0:
        print("scan_flush: FAIL, the simulation did not build", flush=True)
        print("\n".join((out / "build.log").read_text().splitlines()[-20:]), flush=True)
        return 1

    # Shift the patterns
    simulation = [str(out / "obj" / "scan_flush"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    sim_status = run("shift patterns", simulation, out / "flush.log", args.timeout)
    flush_log = (out / "flush.log").read_text()
    print("\n".join(line for line in flush_log.splitlines() if line.startswith("scan_flush:")), flush=True)
    sim_pass = sim_status == 0 and re.search(r"^scan_flush: PASS", flush_log, re.M) is not None
    sim_fail = re.search(r"^scan_flush: FAIL, \d+ faults", flush_log, re.M) is not None
    print(f"scan_flush: {time.monotonic() - start:.1f} s in all", flush=True)

    # Judge the run
    if args.expect_fail is not None:
        failures = [line for line in flush_log.splitlines() if line.startswith("scan_flush: FAIL chain")]
        unseen = [text for text in args.expect_fail if not any(text in line for line in failures)]
        if sim_status == 0 and sim_fail and not unseen:
            print("scan_flush: PASS, the broken input fails as expected", flush=True)
            return 0
        print("scan_flush: FAIL, the simulation did not fail with " + ", ".join(f"'{text}'" for text in unseen), flush=True)
        return 1
    if sim_pass and trace_status == 0:
        print("scan_flush: PASS, every chain shifts every bit at its traced length", flush=True)
        return 0
    reasons = []
    if not sim_pass:
        reasons.append("simulation" if sim_fail else f"simulation ended without a verdict (exit {sim_status})")
    if trace_status != 0:
        reasons.append("chain trace")
    print("scan_flush: FAIL in " + " and ".join(reasons), flush=True)
    return 1


if __name__ == "__main__":
    sys.exit(main())
