#!/usr/bin/env python3
"""Check that the design descriptions give the bench the speed grade's clock periods.

constraints/period.tcl sets the core clock's period in ps (clk_period), which both levels' constraints
read. design.json and designs/*.json repeat it in ns for the bench and the sign-off command: clk at that
period and lite_clk, where a description has it, at twice it. Exits 1 on a difference, 2 on an input that
cannot be read.
"""

import argparse
import json
import re
import sys


class CheckError(Exception):
    pass


def read_period(path):
    try:
        text = open(path, encoding="utf-8").read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    found = re.findall(r"^\s*set\s+clk_period\s+([0-9]+(?:\.[0-9]+)?)\s*$", text, re.MULTILINE)
    if len(found) != 1:
        raise CheckError(f"{path} sets clk_period {len(found)} times, not once")
    return float(found[0])


def clock_periods(path):
    try:
        design = json.load(open(path, encoding="utf-8"))
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    clocks = design.get("clocks")
    if not isinstance(clocks, list) or not clocks:
        raise CheckError(f"{path} has no clocks")
    periods = {}
    for clock in clocks:
        try:
            periods[clock["port"]] = (float(clock["period_ns"]), float(clock["target_ns"]))
        except (KeyError, TypeError, ValueError):
            raise CheckError(f"{path} has a clock without port, period_ns and target_ns: {clock}")
    return periods


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--period", required=True, help="the Tcl file that sets clk_period")
    parser.add_argument("designs", nargs="+", help="design descriptions")
    args = parser.parse_args()
    try:
        period_ns = read_period(args.period) / 1000.0
        expected = {"clk": period_ns, "lite_clk": 2 * period_ns}
        faults = []
        for path in args.designs:
            periods = clock_periods(path)
            if "clk" not in periods:
                faults.append(f"{path}: no clock clk")
            for port, (period, target) in sorted(periods.items()):
                if port not in expected:
                    faults.append(f"{path}: clock {port} is none of clk and lite_clk")
                    continue
                for name, value in (("period_ns", period), ("target_ns", target)):
                    if abs(value - expected[port]) > 1e-9:
                        faults.append(f"{path}: {port} {name} {value:g} is not the {expected[port]:g} ns of {args.period}")
            print(f"{path}: " + ", ".join(f"{port} {period:g} ns" for port, (period, _) in sorted(periods.items())))
    except CheckError as error:
        print(f"PERIOD CHECK ERROR: {error}")
        return 2
    for fault in faults:
        print(f"PERIOD CHECK FAIL: {fault}")
    if faults:
        return 1
    print(f"PERIOD CHECK PASS: clk {period_ns:g} ns and lite_clk {2 * period_ns:g} ns in {len(args.designs)} descriptions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
