#!/usr/bin/env python3
"""Writes the manifest of a hand-off folder: every file with its size, SHA-256
and what it holds, and the commit that built it."""
import argparse
import hashlib
import pathlib
import subprocess
import sys

KINDS = [
    (".gds", "layout, merged with the tile and cell layouts"),
    (".lef", "abstract (pins, obstructions, supply pins)"),
    ("_slow.lib", "timing view, slow corner (SS, 0.63 V, 100 C)"),
    ("_typical.lib", "timing view, typical corner"),
    ("_fast.lib", "timing view, fast corner"),
    (".v", "final netlist"),
    (".spef", "extracted parasitics; the kit has one set of RC rules, which serves every corner"),
    (".func.sdc", "constraints, functional mode, plain SDC written from the final layout"),
    (".bist.sdc", "constraints, at-speed BIST mode, plain SDC written from the final layout"),
    (".shift.sdc", "constraints, scan shift mode, plain SDC written from the final layout"),
    (".def", "database as DEF, placed and routed"),
    (".odb", "database of the layout program"),
    ("_chain_map.csv", "collar and chain map, one row for each chain element"),
    ("_chain_summary.csv", "chain summary, one row for each chain"),
    ("_spare_map.csv", "spare map, one row for each spare cell with its group and place"),
]


def describe(name):
    for suffix, text in KINDS:
        if name.endswith(suffix):
            return text
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--root", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    commit = subprocess.run(["git", "-C", str(arguments.root), "describe", "--always", "--dirty", "--abbrev=12"],
                            capture_output=True, text=True)
    if commit.returncode != 0:
        print(f"handoff_manifest: no commit: {commit.stderr.strip()}")
        return 1
    lines = [f"commit {commit.stdout.strip()}", ""]
    unknown = []
    count = 0
    for path in sorted(p for p in arguments.folder.rglob("*") if p.is_file() and p.name != "MANIFEST.txt"):
        text = describe(path.name)
        if text is None:
            unknown.append(str(path))
            continue
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{path.relative_to(arguments.folder)}  {path.stat().st_size}  {digest}  {text}")
        count += 1
    if unknown:
        print("handoff_manifest: files of no known kind: " + ", ".join(unknown))
        return 1
    if count == 0:
        print("handoff_manifest: empty folder")
        return 1
    (arguments.folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: {count} files at {commit.stdout.strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
