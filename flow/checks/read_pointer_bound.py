#!/usr/bin/env python3
"""Read-pointer crossing bound against the rate monitor's two-value rule."""

import argparse
import re
import sys

CLOCK = re.compile(r"^\s*create_clock\s+-name\s+(\S+)\s+-period\s+([0-9.]+)\s")
BOUND = re.compile(r"^\s*set\s+read_pointer_bound\s+([0-9.]+)\s*$")
USE = re.compile(r"^\s*set_max_delay\s+\$read_pointer_bound\s+-ignore_clock_latency\s+-from\s+\[get_clocks link_clk\]"
                 r"\s+-to\s+\[crossing_pins \{u_output_buffer\.g_read_sync\*\.first_stage\*/D\}\]\s*$")
SKEW_LIMIT = 0.7
OTHER = re.compile(r"^\s*set_max_delay\b.*g_read_sync")


def fail(message):
    print(f"read-pointer bound: FAIL {message}", flush=True)
    sys.exit(1)


def periods_of(path):
    periods = {}
    with open(path) as handle:
        for line in handle:
            match = CLOCK.match(line)
            if match:
                periods[match.group(1)] = float(match.group(2))
    for clock in ("core_clk", "link_clk"):
        if clock not in periods:
            fail(f"{path}: no create_clock for {clock}")
    return periods


def bound_of(path):
    bound = None
    used = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = BOUND.match(line)
            if match:
                if bound is not None:
                    fail(f"{path}:{number}: read_pointer_bound set twice")
                bound = float(match.group(1))
            elif USE.match(line):
                used += 1
            elif OTHER.match(line):
                fail(f"{path}:{number}: unparsed bound on the read pointer: {line.strip()}")
    if bound is None:
        fail(f"{path}: no read_pointer_bound")
    if used != 1:
        fail(f"{path}: read_pointer_bound used {used} times on the read pointer's first stage, not once")
    return bound


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--func", required=True, help="functional SDC, which gives the clock periods")
    parser.add_argument("sdc", nargs="+", help="SDC files whose bound is checked")
    args = parser.parse_args()

    # Two read-pointer steps are a link period apart and must not reach one
    # core edge together, with the skew of both domains at the
    # specification's limit
    periods = periods_of(args.func)
    limit = periods["link_clk"] - periods["core_clk"] - 2 * SKEW_LIMIT
    print(f"read-pointer bound: link_clk {periods['link_clk']} ns, core_clk {periods['core_clk']} ns, "
          f"bound must stay below {limit:.3f} ns with {SKEW_LIMIT} ns of skew in each domain", flush=True)
    for path in args.sdc:
        bound = bound_of(path)
        verdict = "pass" if bound < limit else "FAIL"
        print(f"read-pointer bound: {path}: {bound} ns, {verdict}", flush=True)
        if bound >= limit:
            fail(f"{path}: bound {bound} ns is not below {limit:.3f} ns")
    print("read-pointer bound: PASS", flush=True)


if __name__ == "__main__":
    main()
