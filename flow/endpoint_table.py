#!/usr/bin/env python3
"""Worst setup endpoints of a sign-off run, and their slack at each stage of the flow."""
import argparse
import csv
import sys
from pathlib import Path


def worst_endpoints(sta_tsv, count):
    rows = []
    with open(sta_tsv) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 7 or fields[0] != "slack" or fields[1] != "max" or fields[2] != "setup":
                continue
            rows.append((float(fields[4]), fields[5]))
    if not rows:
        sys.exit(f"no setup slack rows in {sta_tsv}")
    rows.sort()
    return [name for _, name in rows[:count]], {name: value for value, name in rows}


def read_stage(path):
    slacks = {}
    with open(path) as source:
        for line in source:
            parts = line.split()
            if len(parts) != 2:
                sys.exit(f"{path}: unparsed line: {line.rstrip()}")
            slacks[parts[0]] = parts[1]
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    pick = sub.add_parser("pick", help="write the worst endpoints of the sign-off report")
    pick.add_argument("sta_tsv")
    pick.add_argument("endpoints")
    pick.add_argument("--count", type=int, default=50)
    join = sub.add_parser("join", help="tabulate the stage reports against sign-off")
    join.add_argument("sta_tsv")
    join.add_argument("endpoints")
    join.add_argument("--stage", nargs=2, action="append", metavar=("NAME", "REPORT"), required=True)
    join.add_argument("--csv", required=True)
    args = parser.parse_args()

    if args.command == "pick":
        names, _ = worst_endpoints(args.sta_tsv, args.count)
        Path(args.endpoints).write_text("".join(name + "\n" for name in names))
        return

    names = [line.strip() for line in open(args.endpoints) if line.strip()]
    _, signoff = worst_endpoints(args.sta_tsv, 1)
    stages = [(name, read_stage(report)) for name, report in args.stage]
    with open(args.csv, "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["endpoint"] + [name for name, _ in stages] + ["sign-off"])
        for name in names:
            row = [name]
            for stage_name, slacks in stages:
                if name not in slacks:
                    sys.exit(f"{stage_name}: no slack for {name}")
                row.append(slacks[name])
            row.append(f"{signoff[name]:.3f}")
            writer.writerow(row)
    print(f"{len(names)} endpoints tabulated in {args.csv}")


if __name__ == "__main__":
    main()
