#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

WORKLOADS = ["full_load", "one_live", "disabled"]
CELL_GROUPS = ["Sequential", "Combinational", "Clock"]
MIN_ANNOTATED = 0.95
GATE_NAMES = ["adc", "ppf", "fft", "pwr", "corr", "det", "dmd", "ofifo", "cfg", "mbist", "seq",
              "memory H", "memory C", "memory F", "memory B", "memory X and Q"]


def group_label(group):
    """Short name of a clock group of tests/power/clock_budget.tcl."""
    match = re.match(r"root u_core\.u_clkrst\.g_unit_gate\[(\d+)\]\.u_gate$", group)
    if match and int(match[1]) < len(GATE_NAMES):
        return f"root {GATE_NAMES[int(match[1])]}"
    match = re.match(r"root u_core\.u_clkrst\.(\w+)$", group)
    if match:
        return f"root {match[1]}"
    match = re.match(r"wrapper u_core\.(?:g_history\[(\d)\]\.u_sram_h|u_sram_(\w+))$", group)
    if match:
        return f"wrapper {('h' + match[1]) if match[1] else match[2]}"
    return group


def read_workload(directory, workload):
    """Groups in mW with flop counts, standard-cell total and annotation; raises on a bad report."""
    power = json.loads((directory / f"{workload}.power.json").read_text())
    cells = sum(float(power[name]["total"]) for name in CELL_GROUPS) * 1e3

    annotation = (directory / f"{workload}.annotation.rpt").read_text()
    counts = {origin: int(count) for origin, count in re.findall(r"^(\w+)\s+(\d+)\s*$", annotation, re.M)}
    counts = {origin: count - 2**64 if count >= 2**63 else count for origin, count in counts.items()}
    from_file = counts.get("saif", 0) + counts.get("vcd", 0)
    if from_file <= 0:
        raise ValueError(f"no pin takes its activity from a file ({counts})")
    listed = len(re.findall(r"^ \S+/\S+$", annotation, re.M))
    unannotated = max(counts.get("unannotated", 0), listed)
    total = sum(counts.values())
    share = (total - unannotated) / total if total else 0.0
    if share < MIN_ANNOTATED:
        raise ValueError(f"{total - unannotated} of {total} pins annotated, below {100 * MIN_ANNOTATED:.0f}%")

    groups = {}
    always = []
    header = None
    for line in (directory / f"{workload}.budget.tsv").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "group":
            header = fields
        elif fields[0] == "always":
            always.append((fields[1], group_label(fields[2])))
        elif header and len(fields) == len(header):
            row = dict(zip(header, fields))
            groups[group_label(row["group"])] = {
                "tree": float(row["tree_mw"]), "delay": float(row["delay_mw"]),
                "flop": float(row["flop_mw"]), "always": float(row["always_mw"]),
                "tree_cells": int(row["tree_cells"]), "delay_cells": int(row["delay_cells"]),
                "flops": int(row["flops"]), "always_flops": int(row["always_flops"]),
            }
    if "trunk" not in groups:
        raise ValueError("no clock trunk found from the clk port")
    if all(group["tree"] + group["delay"] <= 0.0 for group in groups.values()):
        raise ValueError("no clock cell draws power, so the activity reached no clock net")
    return {"cells": cells, "groups": groups, "always": always, "annotated": share}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", type=Path, help="folder with the reports of tests/power/clock_budget.tcl")
    parser.add_argument("--markdown", type=Path, help="also write the tables here")
    args = parser.parse_args()

    failures = []
    rows = {}
    for workload in WORKLOADS:
        try:
            rows[workload] = read_workload(args.reports, workload)
        except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
            failures.append(f"{workload}: {error}")
    if failures:
        print("\n".join(f"BUDGET FAIL: {failure}" for failure in failures))
        return 1

    full = rows["full_load"]["cells"]
    labels = sorted({label for row in rows.values() for label in row["groups"]},
                    key=lambda label: (label != "trunk", not label.startswith("root"), label))

    # Clock cells of each group, then delay cells and always-clocked flops apart, then the rest.
    lines = ["| group | tree cells | flops | " + " | ".join(f"{w} (mW)" for w in WORKLOADS) + " |",
             "|---|---|---|" + "---|" * len(WORKLOADS)]
    sums = {workload: 0.0 for workload in WORKLOADS}
    for label in labels:
        first = next(row["groups"][label] for row in rows.values() if label in row["groups"])
        values = []
        for workload in WORKLOADS:
            group = rows[workload]["groups"].get(label)
            value = group["tree"] + group["flop"] if group else 0.0
            sums[workload] += value
            values.append(f"{value:.3f}")
        lines.append(f"| {label} | {first['tree_cells']} | {first['flops'] + first['always_flops']} | "
                     + " | ".join(values) + " |")
    for name, key, count in (("delay cells", "delay", "delay_cells"), ("always-clocked flops", "always", None)):
        values = []
        counts = []
        for workload in WORKLOADS:
            value = sum(group[key] for group in rows[workload]["groups"].values())
            sums[workload] += value
            values.append(f"{value:.3f}")
            counts.append(sum(group[count or "always_flops"] for group in rows[workload]["groups"].values()))
        count_text = f"{counts[0]}" if len(set(counts)) == 1 else " / ".join(str(c) for c in counts)
        cells_column = count_text if count else ""
        flops_column = "" if count else count_text
        lines.append(f"| {name} | {cells_column} | {flops_column} | " + " | ".join(values) + " |")
    rest = {workload: rows[workload]["cells"] - sums[workload] for workload in WORKLOADS}
    lines.append("| logic and leakage outside the clock network | | | "
                 + " | ".join(f"{rest[w]:.3f}" for w in WORKLOADS) + " |")
    lines.append("| standard cells | | | " + " | ".join(f"{rows[w]['cells']:.3f}" for w in WORKLOADS) + " |")
    lines.append("| of full load | | | " + " | ".join(f"{100 * rows[w]['cells'] / full:.1f}%" for w in WORKLOADS)
                 + " |")
    for workload in WORKLOADS:
        if rest[workload] < -0.01 * rows[workload]["cells"]:
            failures.append(f"{workload}: the groups add up to more than the standard-cell power")

    always = rows["disabled"]["always"]
    listing = [f"flops clocked on at least 90% of the core edges with receive disabled: {len(always)}"]
    listing += [f"  {name} ({group})" for name, group in always]
    text = "\n".join(lines + [""] + listing)
    print(text)
    if args.markdown:
        args.markdown.write_text(text + "\n")

    for failure in failures:
        print(f"BUDGET FAIL: {failure}")
    if failures:
        return 1
    print("BUDGET PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
