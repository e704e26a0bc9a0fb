#!/usr/bin/env python3
"""Holds the minimum period that each Liberty view states for a clock pin to a limit."""

import argparse
import re
import sys


def minimum_periods(text):
    """Clock pin name to its minimum_period values (ps) in one Liberty view."""
    periods = {}
    for pin in re.finditer(r'\n\s*pin\("?([^")]+)"?\)\s*\{', text):
        name = pin.group(1)
        start = pin.end()
        following = re.search(r'\n\s*pin\(', text[start:])
        body = text[start:start + following.start()] if following else text[start:]
        for timing in re.finditer(r'timing\(\)\s*\{(.*?)\n\s*\}\s*\n', body, re.S):
            block = timing.group(1)
            if re.search(r'timing_type\s*:\s*minimum_period\s*;', block):
                values = [float(value) for value in re.findall(r'values\("\s*([-0-9.eE+]+)\s*"\)', block)]
                if not values:
                    raise ValueError(f"minimum_period of pin {name} has no value")
                periods.setdefault(name, []).extend(values)
    return periods


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs="+", help="Liberty views")
    parser.add_argument("--limit", action="append", required=True,
                        help="CLOCK=PS, the longest minimum period allowed for that clock pin")
    args = parser.parse_args()

    limits = {}
    for item in args.limit:
        clock, value = item.split("=")
        limits[clock] = float(value)

    faults = 0
    for view in args.views:
        try:
            periods = minimum_periods(open(view).read())
        except (OSError, ValueError) as error:
            print(f"FAIL {view}: {error}")
            faults += 1
            continue
        for clock, limit in limits.items():
            if clock not in periods:
                print(f"FAIL {view}: no minimum_period on pin {clock}")
                faults += 1
                continue
            worst = max(periods[clock])
            verdict = "ok" if worst <= limit else "FAIL"
            faults += verdict != "ok"
            print(f"{verdict} {view}: {clock} minimum period {worst:.1f} ps, limit {limit:.1f} ps")
    if faults:
        print(f"minimum periods: {faults} fault(s)")
        sys.exit(1)


if __name__ == "__main__":
    main()
