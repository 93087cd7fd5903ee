#!/usr/bin/env python3
"""Patched testbench on a chosen RTL"""

import argparse
import json
import pathlib
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench-design", required=True, help="design file whose bench is run")
    parser.add_argument("--rtl-design", required=True, help="design file whose RTL list is simulated")
    parser.add_argument("--expect-fail", required=True, help="runs that must fail, comma separated")
    parser.add_argument("--out", required=True)
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    expect_fail = set(args.expect_fail.split(","))

    # Join the patched bench to the chosen RTL
    bench = json.loads(pathlib.Path(args.bench_design).read_text())
    rtl = json.loads(pathlib.Path(args.rtl_design).read_text())
    bench["files"] = rtl["files"]
    design = out / "design.json"
    design.write_text(json.dumps(bench, indent=2) + "\n")
    runs = [re.sub(r"^\+test=", "", plusarg) for plusarg in bench["bench"]["plusargs"]]
    missing = expect_fail - set(runs)
    if missing:
        sys.exit(f"bench_released: FAIL the bench has no run {', '.join(sorted(missing))}")

    config = out / "bench.toml"
    config.write_text(
        'include = ["signoff/iquique_cmp.limits.toml", "signoff/iquique_cmp.common.toml", '
        '"signoff/iquique_cmp.crossings.toml"]\n'
        'name = "iquique_cmp"\n'
        f'design = "{design}"\n\n'
        "[[macro]]\n"
        'name = "cmp_partition"\n')

    # Run the bench alone
    print(f"bench_released: {len(runs)} runs of the patched bench on {args.label}", flush=True)
    command = ["signoff", "run", str(config), "--only", "bench", "-v", "--out", str(out / "signoff")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    (out / "signoff.log").write_text(result.stdout + result.stderr)

    # Read one verdict a run
    verdicts = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^\s+(pass|fail)\s+run/test=(\S+):\s*(.*)$", line)
        if match:
            verdicts[match.group(2)] = (match.group(1), match.group(3))
    unread = [run for run in runs if run not in verdicts]
    if unread:
        sys.exit(f"bench_released: FAIL no verdict for {', '.join(unread)} (signoff exit {result.returncode}, "
                 f"{out / 'signoff.log'})")

    wrong = []
    for run in runs:
        verdict, text = verdicts[run]
        wanted = "fail" if run in expect_fail else "pass"
        print(f"bench_released: {run:24s} {verdict} (expected {wanted}) {text[:100]}")
        if verdict != wanted:
            wrong.append(run)
    if wrong:
        sys.exit(f"bench_released: FAIL on {args.label}, {len(wrong)} runs not as expected: {', '.join(wrong)}")
    print(f"bench_released: PASS on {args.label}, {', '.join(sorted(expect_fail))} fail and "
          f"{len(runs) - len(expect_fail)} runs pass")


if __name__ == "__main__":
    main()
