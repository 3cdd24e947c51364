#!/usr/bin/env python3
"""Kit rules that sign-off leaves out, on the final GDS.

antenna: the kit's antenna deck, made strict at run time so that a driver or diode counts only on
the layers that already join it to the gate. The kit's own deck lets any diffusion anywhere on the
net protect every layer, which hides faults at SRAM inputs.
topmetal: the kit's TopMetal1 and TopMetal2 tables with the recommended rules (TM2.bR).
bad: writes a small GDS with one antenna fault and one TM2.bR fault, for the checks to fail on.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

KIT_DRC = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc"
DECKS = KIT_DRC / "rule_decks"


def fail(message):
    """A check that cannot run ends with status 2, apart from a finding (status 1)."""
    print(message, file=sys.stderr)
    sys.exit(2)

# Substitutions on the kit's antenna deck. Each must match, or the deck has changed under us.
STRICT_EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
    (r"^ *script_dir = .*$", None),
]


def strict_deck(path):
    text = (DECKS / "antenna.drc").read_text()
    for pattern, replacement in STRICT_EDITS:
        if replacement is None:
            replacement = f"  script_dir = '{DECKS}'"
        text, count = re.subn(pattern, lambda _m, r=replacement: r, text, flags=re.M)
        if count == 0:
            fail(f"the kit's antenna deck has no match for {pattern}")
    path.write_text(text)


def read_report(path):
    """Items per category of a KLayout report database."""
    if not path.is_file():
        fail(f"no report at {path}")
    root = ET.parse(path).getroot()
    counts = {}
    for item in root.iter("item"):
        category = item.findtext("category")
        if category is None:
            fail(f"an item in {path} has no category")
        category = category.strip("'")
        counts[category] = counts.get(category, 0) + 1
    return counts


def finish(counts, summary, name):
    lines = [f"{category} {count}" for category, count in sorted(counts.items())]
    total = sum(counts.values())
    lines.append(f"{name} markers {total}")
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if total else 0


def run_antenna(args):
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    deck = out / "strict_antenna.drc"
    strict_deck(deck)
    report = out / "antenna.lyrdb"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={Path(args.gds).resolve()}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    with open(out / "antenna.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"klayout stopped with status {status}, see {out / 'antenna.log'}")
    return finish(read_report(report), out / "antenna.txt", "antenna")


def run_topmetal(args):
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("*.lyrdb"):
        old.unlink()
    command = [sys.executable, str(KIT_DRC / "run_drc.py"), f"--path={Path(args.gds).resolve()}", f"--topcell={args.top}",
               "--table=topmetal1", "--table=topmetal2", f"--run_dir={out}", "--no_feol", "--no_density"]
    with open(out / "topmetal.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    reports = sorted(out.glob("*.lyrdb"))
    finished = any("completed in" in log.read_text() for log in out.glob("*_topmetal1_topmetal2.log"))
    if status not in (0, 1) or not reports or not finished:
        fail(f"run_drc.py did not finish (status {status}), see {out / 'topmetal.log'}")
    counts = {}
    for report in reports:
        if report.name.endswith("_full.lyrdb") and len(reports) > 1:
            continue
        for category, count in read_report(report).items():
            counts[category] = counts.get(category, 0) + count
    return finish(counts, out / "topmetal.txt", "topmetal")


def write_bad(args):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(args.top)

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(layer, 0)).insert(db.DBox(x0, y0, x1, y1))

    # One gate, its poly contacted and joined to 50 um2 of Metal1 with no diffusion on the net
    box(1, 0.0, 0.0, 1.0, 1.0)          # Activ
    box(5, 0.435, -0.5, 0.565, 1.8)     # GatPoly across it
    box(5, 0.3, 1.5, 0.7, 1.9)          # poly pad
    box(6, 0.42, 1.62, 0.58, 1.78)      # Cont
    box(8, 0.25, 1.45, 0.75, 101.45)    # Metal1
    # A TopMetal2 line 10 um wide with a narrow one 3 um beside it over 100 um
    box(134, 20.0, 0.0, 120.0, 10.0)
    box(134, 20.0, 13.0, 120.0, 16.0)
    layout.write(args.gds)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["antenna", "topmetal", "bad"])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if args.check != "bad" and not args.out:
        parser.error("--out is needed")
    if args.check != "bad" and not Path(args.gds).is_file():
        fail(f"no GDS at {args.gds}")
    return {"antenna": run_antenna, "topmetal": run_topmetal, "bad": write_bad}[args.check](args)


if __name__ == "__main__":
    sys.exit(main())
