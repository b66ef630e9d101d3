#!/usr/bin/env python3
"""Summary of hold paths reported with both clock paths in full.

For each path: its class, slack, the hold cells in its data path and their
delay, the common point of the launch and capture clock paths, the clock
arrival there and at both registers, and the reconvergence credit.
"""
import argparse
import re
import sys

STEP = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
PORT_STEP = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\(in\)")
PIN_LINE = re.compile(r"^\s*(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)$")


def instance(pin):
    return pin.rsplit("/", 1)[0]


def parse(text):
    paths = []
    for block in re.split(r"^CLASS ", text, flags=re.M)[1:]:
        head, _, body = block.partition("\n")
        if "Startpoint" not in body:
            paths.append({"class": head.strip(), "error": "no path"})
            continue
        start = re.search(r"^Startpoint: (\S+)", body, re.M).group(1)
        end = re.search(r"^Endpoint: (\S+)", body, re.M).group(1)
        slack = float(re.search(r"^\s*(-?[\d.]+)\s+slack", body, re.M).group(1))
        crpr_match = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism", body, re.M)
        crpr = -float(crpr_match.group(1)) if crpr_match else 0.0
        arrival_part, _, required_part = body.partition("data arrival time")
        launch, data = [], []
        seen_register = False
        for line in arrival_part.splitlines():
            match = STEP.match(line) or PORT_STEP.match(line)
            if not match:
                continue
            delay, time, pin = float(match.group(1)), float(match.group(2)), match.group(3)
            cell = match.group(4) if match.re is STEP else "port"
            if not seen_register:
                launch.append((pin, cell, time))
                if re.match(r"(SDF|DFF|DLL|ICG)", cell) and not pin.endswith("/GCLK"):
                    seen_register = True
                    continue
            else:
                data.append((pin, cell, delay, time))
        capture = []
        for line in required_part.splitlines():
            match = STEP.match(line) or PORT_STEP.match(line) or PIN_LINE.match(line)
            if match:
                capture.append((match.group(3), float(match.group(2))))
            if "clock uncertainty" in line:
                break
        hold_cells = [step for step in data if re.match(r"hold\d+/", step[0])]
        launch_instances = [instance(step[0]) for step in launch]
        common, common_launch, common_capture = "clock port", 0.0, 0.0
        for index, (pin, time) in enumerate(capture):
            if index < len(launch) and instance(pin) == launch_instances[index]:
                common, common_launch, common_capture = instance(pin), launch[index][2], time
            else:
                break
        launch_clock = launch[-2][2] if len(launch) > 1 else 0.0
        capture_clock = capture[-1][1] if capture else 0.0
        paths.append({
            "class": head.strip(), "start": start, "end": end, "slack": slack,
            "hold_cells": len(hold_cells), "hold_delay": sum(step[2] for step in hold_cells),
            "common": common, "common_arrival": common_capture,
            "launch_clock": launch_clock, "capture_clock": capture_clock,
            "launch_below": launch_clock - common_launch, "capture_below": capture_clock - common_capture,
            "crpr": crpr,
        })
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()
    print("times in ns; slack without hold cells is the slack less their delay")
    header = f"{'class':24} {'slack':>7} {'cells':>5} {'bare':>7} {'launch':>7} {'capture':>7} " \
             f"{'common at':>9} {'below L':>7} {'below C':>7} {'credit':>6}  common point / endpoint"
    failed = False
    for report in arguments.reports:
        with open(report) as handle:
            paths = parse(handle.read())
        if not paths:
            print(f"{report}: no paths")
            failed = True
            continue
        print(f"\n{report}")
        print(header)
        for path in paths:
            if "error" in path:
                print(f"{path['class']:24} {path['error']}")
                failed = True
                continue
            print(f"{path['class'][:24]:24} {path['slack']:7.4f} {path['hold_cells']:5d} "
                  f"{path['slack'] - path['hold_delay']:7.4f} {path['launch_clock']:7.4f} "
                  f"{path['capture_clock']:7.4f} {path['common_arrival']:9.4f} {path['launch_below']:7.4f} "
                  f"{path['capture_below']:7.4f} {path['crpr']:6.4f}  {path['common']} / {path['end']}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
