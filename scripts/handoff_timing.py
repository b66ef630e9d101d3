#!/usr/bin/env python3
"""Tabulates the read-back of the hand-off constraints beside the same timer
with the project's own constraints and the sign-off's figures, for each
level, mode and corner."""
import argparse
import csv
import json
import pathlib
import sys

LEVELS = ("push_tile", "pic_engine")
MODES = ("func", "bist", "shift")
CORNERS = ("SS", "FF")
FIELDS = ("level", "mode", "corner", "references", "setup", "hold", "unconstrained", "missing_delays")


def read_report(path):
    values = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        if key not in FIELDS or not value:
            raise ValueError(f"{path}: line not understood: {line!r}")
        values[key] = value
    missing = [field for field in FIELDS if field not in values]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", type=pathlib.Path, required=True)
    parser.add_argument("--signoff", type=pathlib.Path, required=True)
    parser.add_argument("--csv", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    errors = []
    rows = []
    for level in LEVELS:
        summary = arguments.signoff / level / "report.json"
        if not summary.is_file():
            errors.append(f"no sign-off report {summary}")
            continue
        figures = json.loads(summary.read_text()).get("figures", {})
        for mode in MODES:
            for corner in CORNERS:
                sessions = {}
                for kind, suffix in (("written", ""), ("project", "_project")):
                    path = arguments.reports / level / f"{mode}_{corner}{suffix}.txt"
                    if not path.is_file():
                        errors.append(f"no read-back of {level} {mode} {corner} ({path})")
                        continue
                    try:
                        sessions[kind] = read_report(path)
                    except ValueError as error:
                        errors.append(str(error))
                if len(sessions) != 2:
                    continue
                values = sessions["written"]
                row = {"level": level, "mode": mode, "corner": corner}
                for side in ("setup", "hold"):
                    row[f"project_{side}"] = round(float(sessions["project"][side]), 1)
                for side in ("setup", "hold"):
                    key = f"{side}_slack_{mode}_{corner}_ns"
                    if key not in figures:
                        errors.append(f"{summary}: no figure {key}")
                        row[f"signoff_{side}"] = None
                    else:
                        row[f"signoff_{side}"] = round(float(figures[key]) * 1000.0, 1)
                    row[f"read_back_{side}"] = round(float(values[side]), 1)
                if int(values["unconstrained"]) or int(values["missing_delays"]):
                    errors.append(f"{level} {mode} {corner}: {values['unconstrained']} unconstrained endpoints, "
                                  f"{values['missing_delays']} ports without delays")
                row["references"] = values["references"]
                rows.append(row)

    print("level       mode   corner  written SDC setup/hold ps  project SDC, same timer  sign-off setup/hold ps"
          "  written - sign-off  written - project")
    for row in rows:
        differences = []
        for side in ("setup", "hold"):
            if row[f"signoff_{side}"] is None:
                differences.append("n/a")
            else:
                difference = row[f"read_back_{side}"] - row[f"signoff_{side}"]
                row[f"difference_{side}"] = round(difference, 1)
                differences.append(f"{difference:+.1f}" + ("*" if abs(difference) > 1.0 else ""))
        own = []
        for side in ("setup", "hold"):
            difference = row[f"read_back_{side}"] - row[f"project_{side}"]
            row[f"own_difference_{side}"] = round(difference, 1)
            own.append(f"{difference:+.1f}" + ("*" if abs(difference) > 1.0 else ""))
        print(f"{row['level']:<11} {row['mode']:<6} {row['corner']:<7} "
              f"{row['read_back_setup']:>9.1f} / {row['read_back_hold']:<13.1f} "
              f"{row['project_setup']:>9.1f} / {row['project_hold']:<11.1f} "
              f"{str(row['signoff_setup']):>9} / {str(row['signoff_hold']):<11} "
              f"{' / '.join(differences):<19} {' / '.join(own)}")
        if row["read_back_setup"] < 0 or row["read_back_hold"] < 0:
            errors.append(f"{row['level']} {row['mode']} {row['corner']}: negative slack in the read-back")
    print("* more than 1 ps from the sign-off's figure")

    with arguments.csv.open("w", newline="") as handle:
        columns = ["level", "mode", "corner", "read_back_setup", "read_back_hold", "project_setup", "project_hold",
                   "signoff_setup", "signoff_hold", "difference_setup", "difference_hold", "own_difference_setup",
                   "own_difference_hold", "references"]
        writer = csv.DictWriter(handle, fieldnames=columns, extrasaction="ignore")
        writer.writeheader()
        writer.writerows(rows)

    expected = len(LEVELS) * len(MODES) * len(CORNERS)
    if errors or len(rows) != expected:
        for error in errors:
            print(f"handoff_timing: {error}")
        print(f"FAIL hand-off read-back: {len(rows)} of {expected} sessions tabulated")
        return 1
    print(f"PASS hand-off read-back: {len(rows)} sessions, every endpoint constrained, no negative slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
