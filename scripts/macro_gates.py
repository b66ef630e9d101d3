#!/usr/bin/env python3
"""Holds each macro clock pin's edge rate at the workload to its port's access share."""

import argparse
import re
import sys

# clock pin, and the enable that opens its gate
PORTS = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
EXPECTED_PINS = 11
TOLERANCE = 0.02

LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line:
                continue
            # the file ends with the loop that applies the values
            if line.startswith("foreach {objects setter}"):
                break
            match = LINE.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line: {line[:80]}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def check(activity):
    failures = 0
    if "clk" not in activity or activity["clk"][0] <= 0:
        print("FAIL macro clock gates: the clock clk has no activity")
        return 1
    clock_rate = activity["clk"][0]
    pins = sorted(name for name in activity if re.fullmatch(r"\S+\.u_ram\.(clk|rclk|wclk)", name))
    for pin in pins:
        macro, port = pin.rsplit(".", 1)
        enable = f"{macro}.{PORTS[port]}"
        if enable not in activity:
            print(f"FAIL macro clock gates: {pin} has no enable {enable} in the activity")
            failures += 1
            continue
        share = activity[pin][0] / clock_rate
        enabled = activity[enable][1]
        verdict = "PASS" if abs(share - enabled) <= TOLERANCE else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} macro clock gate {pin}: edges in {100 * share:.1f}% of the cycles, "
              f"{enable} high in {100 * enabled:.1f}%, limit {100 * TOLERANCE:.0f} points apart")
    if len(pins) != EXPECTED_PINS:
        print(f"FAIL macro clock gates: {len(pins)} macro clock pins in the activity, expected {EXPECTED_PINS}")
        failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("activity", help="the tile's workload activity from sign-off (activity/activity.tcl)")
    arguments = parser.parse_args()
    try:
        activity = read_activity(arguments.activity)
    except (OSError, ValueError) as error:
        print(f"FAIL macro clock gates: {error}")
        return 1
    failures = check(activity)
    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
