#!/usr/bin/env python3
"""Every run of the top-level bench with probed checks bound into the RTL.

Sign-off's bench may not reach inside the design, so its build leaves these
checks out. This script takes the build and run commands of sign-off's bench
folder, builds the same bench again with the chosen checks' defines and
files, and runs every run with it. Each check must say in every run that it
is active, and a run passes only when its last verdict is BENCH PASS with no
BENCH FAIL or error line.
"""

import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHECKS = {
    "rate_bound": {
        "define": "RATE_BOUND_CHECK",
        "files": ["tb/cmp_rate_monitor_probe.sv", "tb/cmp_read_pointer_probe.sv", "tb/cmp_quantizer_probe.sv",
                  "tb/cmp_fill_probe.sv", "tb/cmp_rate_bound_check.sv"],
        "active": ["rate bound: write and read crossings of the output buffer are checked"],
    },
    "port_stages": {
        "define": "PORT_STAGE_CHECK",
        "files": ["tb/cmp_partition_pin_probe.sv", "tb/cmp_lane_input_probe.sv", "tb/cmp_port_stage_check.sv",
                  "tb/cmp_lane_hold_check.sv"],
        "active": ["port stages: lane words of streams", "lane hold: lane_valid of streams"],
    },
    "lost_clear": {
        "define": "LOST_CLEAR_CHECK",
        "files": ["tb/cmp_lost_clear_pkg.sv", "tb/cmp_lost_clear_probe.sv", "tb/cmp_lost_clear_check.sv"],
        "active": ["lost clear: request_clear of partitions"],
    },
}
RATE_SUMMARY = re.compile(r"rate bound: worst (\d+) core edges for output-buffer crossings .*?bound of (\d+)")
FILL_SUMMARY = re.compile(r"rate bound: worst (\d+) core edges for fill crossings")
STREAM_SUMMARY = re.compile(r"port stages: stream (\d+): (\d+) words followed")
HOLD_SUMMARY = re.compile(r"lane hold: (\d+) words checked at the partition pins, (\d+) restart and (\d+) core reset cycles")
CLEAR_SUMMARY = re.compile(r"lost clear: (\d+) clears taken by the adc side, (\d+) core reset edges met")


def fail(message):
    print(f"probed: FAIL {message}", flush=True)
    sys.exit(1)


def command_of(path):
    if not path.is_file():
        fail(f"{path} is missing; run make bench first")
    text = path.read_text().strip()
    if "&&" not in text:
        fail(f"{path}: unparsed command '{text[:80]}'")
    folder, command = text.split("&&", 1)
    return folder.replace("cd", "", 1).strip(), shlex.split(command)


def run(command, cwd, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{' '.join(command[:2])} ran past {timeout} s, see {log}")
    return result.returncode


# One line for each check of a run, from its log
def summary(check, lines):
    if check == "rate_bound":
        rate = [RATE_SUMMARY.search(line) for line in lines]
        rate = [match for match in rate if match]
        fill = [FILL_SUMMARY.search(line) for line in lines]
        fill = [match for match in fill if match]
        if not rate or not fill:
            return None, "no worst count reported"
        worst = max(int(rate[-1].group(1)), int(fill[-1].group(1)))
        bound = int(rate[-1].group(2))
        return (worst, bound), f"worst {worst} core edges against the bound of {bound}, margin {bound - worst}"
    if check == "lost_clear":
        clears = [CLEAR_SUMMARY.search(line) for line in lines]
        clears = [match for match in clears if match]
        if not clears:
            return None, "no count of clears reported"
        taken, met = int(clears[-1].group(1)), int(clears[-1].group(2))
        return met, f"{taken} clears taken, {met} core reset edges met a clear at the adc side"
    streams = [STREAM_SUMMARY.search(line) for line in lines]
    streams = [match for match in streams if match]
    holds = [HOLD_SUMMARY.search(line) for line in lines]
    holds = [match for match in holds if match]
    if len(streams) < 8:
        return None, "no word count for every stream"
    if not holds:
        return None, "no lane hold summary"
    words = sum(int(match.group(2)) for match in streams)
    hold = holds[-1]
    return words, (f"{words} lane words followed; lane hold {hold.group(1)} words, {hold.group(2)} restart and "
                   f"{hold.group(3)} core reset cycles")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, help="sign-off's bench folder of the top-level bench")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="append", choices=sorted(CHECKS), help="check to build in (repeatable)")
    parser.add_argument("--runs", nargs="*", help="plusargs entries to run (default: every run of the design)")
    parser.add_argument("--extra", default="", help="plusargs added to every run")
    parser.add_argument("--expect-fail", help="pass only if a run fails with this text in its log")
    parser.add_argument("--built", help="out folder of an earlier build to run instead of building again")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    checks = arguments.check or ["rate_bound"]

    bench = Path(arguments.bench).resolve()
    out = Path(arguments.out).resolve()
    obj = out / "obj"
    obj.mkdir(parents=True, exist_ok=True)

    # Build sign-off's bench again with the checks, or take an earlier build
    folder, build = command_of(bench / "build.log.cmd")
    old_obj = build[build.index("--Mdir") + 1]
    if arguments.built:
        obj = Path(arguments.built).resolve() / "obj"
        if not (obj / "bench").is_file():
            fail(f"no bench binary in {obj}")
        print(f"probed: running the bench built in {obj}", flush=True)
    else:
        build[build.index("--Mdir") + 1] = str(obj)
        top = next((index for index, word in enumerate(build) if word.endswith("/tb/iquique_cmp_tb.sv")), None)
        if top is None:
            fail("the build command names no tb/iquique_cmp_tb.sv")
        for check in reversed(checks):
            for name in reversed(CHECKS[check]["files"]):
                build.insert(top, str(Path(folder) / name))
            build.insert(1, f"-D{CHECKS[check]['define']}")
        print(f"probed: building the bench with {', '.join(checks)} in {obj}", flush=True)
        if run(build, folder, out / "build.log", arguments.timeout):
            fail(f"the build failed, see {out / 'build.log'}")
        # Compile in out's obj, as sign-off does in its bench folder's. The
        # bench's root file is about 20 MB of C++, which takes over half an
        # hour at -O1, so it is compiled without optimization.
        _, compile_command = command_of(bench / "compile.log.cmd")
        compile_command = [re.sub(r"^(OPT_FAST|OPT_GLOBAL)=.*", r"\1=-O0", word.replace(old_obj, str(obj)))
                           for word in compile_command]
        if run(compile_command, str(out), out / "compile.log", arguments.timeout * 2):
            fail(f"the compile failed, see {out / 'compile.log'}")

    # Run every run of the design with the new binary
    design = json.loads(Path(arguments.design).read_text())
    entries = arguments.runs or design["bench"]["plusargs"]
    failed = []
    figures = {check: [] for check in checks}
    for entry in entries:
        name = ",".join(word.lstrip("+") for word in entry.split())
        folder, command = command_of(bench / f"run.{name}.log.cmd")
        command = [word.replace(old_obj, str(obj)) for word in command] + shlex.split(arguments.extra)
        log = out / f"run.{name}.log"
        code = run(command, folder, log, arguments.timeout)
        lines = log.read_text(errors="replace").splitlines()
        verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
        passed = code == 0 and verdicts and verdicts[-1] == "BENCH PASS" and not any(
            "BENCH FAIL" in line or re.search(r"%Error", line) for line in lines)
        texts = []
        for check in checks:
            for active in CHECKS[check]["active"]:
                if not any(active in line for line in lines):
                    fail(f"{name}: {check} was not active ('{active}' missing), see {log}")
            figure, text = summary(check, lines)
            if figure is None and passed:
                fail(f"{name}: {check} gave {text}, see {log}")
            if figure is not None:
                figures[check].append((figure, name))
            texts.append(f"{check} {text}")
        print(f"probed: {name}: {'pass' if passed else 'FAIL'}, {'; '.join(texts)}", flush=True)
        if not passed:
            failed.append((name, log))

    # Worst count of the rate bound over all runs, and its margin
    if figures.get("rate_bound"):
        (worst, bound), name = max(figures["rate_bound"], key=lambda item: item[0][0])
        print(f"probed: rate bound over {len(figures['rate_bound'])} runs: worst {worst} core edges ({name}) "
              f"against the bound of {bound}, margin {bound - worst} edge(s)", flush=True)
    if figures.get("port_stages"):
        print(f"probed: port stages: {sum(words for words, _ in figures['port_stages'])} lane words followed "
              f"over {len(figures['port_stages'])} runs", flush=True)
    if figures.get("lost_clear"):
        print(f"probed: lost clear: {sum(met for met, _ in figures['lost_clear'])} core reset edges met a clear at "
              f"the adc side over {len(figures['lost_clear'])} runs", flush=True)

    if arguments.expect_fail:
        hits = [name for name, log in failed if arguments.expect_fail in log.read_text(errors="replace")]
        if not hits:
            fail(f"no run failed with '{arguments.expect_fail}'")
        print(f"probed: {', '.join(hits)} failed as expected")
        return 0
    if failed:
        fail(", ".join(f"{name} (see {log})" for name, log in failed))
    print(f"probed: {len(entries)} runs pass with {', '.join(checks)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
