#!/usr/bin/env python3
"""Four-state reset simulation of the top in Icarus Verilog."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

TESTBENCH = "tb/fourstate/iquique_cmp_fourstate_tb.sv"
TB_TOP = "iquique_cmp_fourstate_tb"
TIMEOUT_S = 600


def fail(message):
    print(f"fourstate: FAIL: {message}", flush=True)
    sys.exit(1)


def macro_models(design, pdk_root):
    """Kit models of the SRAM macros named in the design, plus the cells the RTL instantiates."""
    sram = pdk_root / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    cells = pdk_root / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    models = []
    for macro in design["macros"]:
        model = sram / f"{macro}.v"
        if macro.startswith("RM_IHPSG13_"):
            if not model.is_file():
                fail(f"no kit model for macro {macro} at {model}")
            models.append(model)
    # Both two-port models instantiate the same behavioral core
    if models:
        models.append(sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    models += [cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]
    for model in models:
        if not model.is_file():
            fail(f"missing model {model}")
    return models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="build/fourstate")
    parser.add_argument("--fixture", help="wrapper compiled with FAULT = 1 in place of the top")
    parser.add_argument("--expect-fail", metavar="OUTPUT",
                        help="pass only if the run fails and names this output as unknown")
    args = parser.parse_args()

    # Check the tools and inputs
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    pdk_root = Path(os.environ["PDK_ROOT"])
    design_path = Path(args.design)
    if not design_path.is_file():
        fail(f"no design file {design_path}")
    design = json.loads(design_path.read_text())
    if design["top"] != "iquique_cmp":
        fail(f"the testbench instantiates iquique_cmp, the design's top is {design['top']}")
    sources = [Path(TESTBENCH)] + [Path(name) for name in design["files"]]
    if args.fixture:
        sources.append(Path(args.fixture))
    for source in sources:
        if not source.is_file():
            fail(f"missing source {source}")
    sources += macro_models(design, pdk_root)
    if args.expect_fail and not args.fixture:
        fail("--expect-fail needs --fixture")

    # Compile. The testbench comes first, so its timescale holds for the RTL.
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    image = out / "fourstate.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", TB_TOP]
    if args.fixture:
        command.append(f"-P{TB_TOP}.FAULT=1")
    command += [str(source) for source in sources]
    (out / "compile.cmd").write_text(" ".join(command) + "\n")
    print(f"fourstate: compiling {len(sources)} files with Icarus", flush=True)
    started = time.monotonic()
    compiled = subprocess.run(command, capture_output=True, text=True)
    (out / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        errors = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "error" in line.lower()]
        for line in errors[:10]:
            print(f"  {line}")
        fail(f"iverilog exited with {compiled.returncode}, see {out / 'compile.log'}")
    print(f"fourstate: compiled in {time.monotonic() - started:.1f} s", flush=True)

    # Simulate, printing progress lines as they come
    lines = []
    started = time.monotonic()
    with open(out / "sim.log", "w") as log:
        process = subprocess.Popen(["vvp", "-n", str(image)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
        try:
            for line in process.stdout:
                log.write(line)
                line = line.rstrip("\n")
                lines.append(line)
                if line.startswith(("fourstate:", "UNKNOWN", "FOURSTATE")):
                    print(f"  {line}", flush=True)
                if time.monotonic() - started > TIMEOUT_S:
                    process.kill()
                    fail(f"simulation still running after {TIMEOUT_S} s")
            process.wait(timeout=60)
        except subprocess.TimeoutExpired:
            process.kill()
            fail("vvp did not exit")
    print(f"fourstate: simulated in {time.monotonic() - started:.1f} s", flush=True)
    if process.returncode != 0:
        fail(f"vvp exited with {process.returncode}")

    # Read every line. Assertion messages before the release come from the
    # first edges of the reset, while the synchronized reset is still
    # unknown; after the release they are faults.
    release_ns = None
    verdicts = []
    unknown = set()
    faults = []
    early_assertions = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        if match := re.match(r"fourstate: resets released at ([0-9.]+) ns", line):
            release_ns = float(match.group(1))
        if line.startswith("fourstate:"):
            pass
        elif match := re.match(r"UNKNOWN (\w+) = \S+ at [0-9.]+ ns$", line):
            unknown.add(match.group(1))
        elif line.startswith(("FOURSTATE PASS", "FOURSTATE FAIL")):
            verdicts.append(line)
        elif line.startswith("FOURSTATE FAULT"):
            faults.append(line)
        elif match := re.match(r"(ERROR|WARNING): (\S+)", line):
            scope = lines[index + 1] if index + 1 < len(lines) else ""
            time_match = re.match(r"\s+Time: (\d+)\s+Scope: (\S+)", scope)
            if not time_match:
                fail(f"assertion message without its time: {line}")
            at_ns = int(time_match.group(1)) / 1000.0
            if release_ns is None:
                early_assertions += 1
            else:
                faults.append(f"assertion at {match.group(2)} at {at_ns:.3f} ns in {time_match.group(2)}")
            index += 1
        elif re.match(r"\S+: \$finish called at \d+ \(1ps\)$", line):
            pass
        else:
            fail(f"unparsed line from the simulation: {line}")
        index += 1
    if release_ns is None:
        fail("the testbench never reported the release of the resets")
    if len(verdicts) != 1:
        fail(f"expected one verdict line from the testbench, found {len(verdicts)}")
    if early_assertions:
        print(f"fourstate: {early_assertions} assertion messages while the resets were held, before the reset "
              f"synchronizers had flushed their unknown start")
    for fault in faults:
        print(f"  {fault}")
    unknown = sorted(unknown)
    passed = verdicts[0] == "FOURSTATE PASS" and not unknown and not faults

    if args.expect_fail:
        if passed:
            fail(f"the run with {args.fixture} passed, but it must find {args.expect_fail} unknown")
        if args.expect_fail not in unknown:
            fail(f"the run with {args.fixture} failed without naming {args.expect_fail} (unknown: {unknown})")
        print(f"fourstate: expected failure seen, {args.expect_fail} is unknown after reset with {args.fixture}")
        return
    if not passed:
        fail(f"unknown after reset: {', '.join(unknown) or 'none'}; {verdicts[0]}")
    print("fourstate: PASS, no control output is unknown after reset")


if __name__ == "__main__":
    main()
