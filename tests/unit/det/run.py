#!/usr/bin/env python3
"""Detector against the model on random score sequences."""

import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model.det import Detector  # noqa: E402

SOURCES = [
    "tests/unit/det/tb_det.sv",
    "rtl/jrx_det.sv",
    "rtl/jrx_clkgate.sv",
    "tb/models/sg13g2_slgcp_1.sv",
]
HOPS = 3000
DONE_CYCLES = 4


def make_hops(rng, count, hop_count):
    """Score walks with peaks, ties and plateaus, and changing settings."""
    levels = [rng.randrange(1 << 20) for _ in range(count)]
    lane_levels = [rng.randrange(1 << 18) for _ in range(count)]
    threshold = rng.randrange(1 << 16)
    guard = 2
    strobe_hop = 0
    frame = rng.randrange(1 << 16)
    hops = []
    for index in range(hop_count):
        if rng.random() < 0.05:
            threshold = rng.choice((0, rng.randrange(1 << 16), 0xFFFF, rng.randrange(1 << 14)))
        if rng.random() < 0.05:
            guard = rng.choice((0, 1, 2, 3, 5, 255))
        if rng.random() < 0.02:
            strobe_hop ^= 1
        shared = rng.randrange(1 << 20)
        reset = 1 if index == 0 or rng.random() < 0.01 else 0
        # all lanes at zero right after a receive enable, where only a cleared rising flag keeps G = 0 from a peak
        silent = reset and rng.random() < 0.5
        if silent:
            threshold = 0
        scores = []
        for d in range(count):
            roll = rng.random()
            if roll < 0.15:
                value = levels[d]
            elif roll < 0.25:
                value = shared
            elif roll < 0.30:
                value = rng.choice((0, (1 << 20) - 1))
            else:
                value = max(0, min((1 << 20) - 1, levels[d] + rng.randrange(-60000, 60000)))
            if silent:
                value = 0
            levels[d] = value
            scores.append(value)
        # lane sums walk apart from the scores, with ties and plateaus of their own
        lane_sums = []
        for d in range(count):
            roll = rng.random()
            if roll < 0.2:
                value = lane_levels[d]
            elif roll < 0.3:
                value = shared & 0x3FFFF
            elif roll < 0.35:
                value = rng.choice((0, (1 << 18) - 1))
            else:
                value = max(0, min((1 << 18) - 1, lane_levels[d] + rng.randrange(-3000, 3000)))
            if silent:
                value = 0
            lane_levels[d] = value
            lane_sums.append(value)
        busy = rng.choice((0, rng.randrange(256), rng.randrange(256), 0xFF, 0x7F, 0xFE))
        hops.append({
            "reset": reset,
            "enable": 1 if rng.random() < 0.85 else 0,
            "frame": frame,
            "busy": busy,
            "threshold": threshold,
            "guard": guard,
            "strobe_hop": strobe_hop,
            "reset_after": rng.choice((1, 2, 3)) if index and rng.random() < 0.02 else 0,
            "scores": scores,
            "lane_sums": lane_sums,
        })
        frame = (frame + 1) & 0xFFFF
    return hops


def expected_results(hops, count):
    detector = Detector(count)
    results = []
    for hop in hops:
        if hop["reset"]:
            detector.reset()
        detector.threshold = hop["threshold"]
        detector.guard = hop["guard"]
        if hop["reset_after"]:
            # rst_n before the grant ends the hop, and receive enable follows
            detector.reset()
            results.append((None, False))
            continue
        grant, missed = detector.hop(hop["scores"], bool(hop["enable"]), hop["frame"], hop["busy"], hop["lane_sums"])
        results.append((grant, missed))
    return results


def source_paths(rtl):
    """Bench sources, with the unit's RTL taken from rtl (a scratch copy can stand in)."""
    return [os.path.join(rtl, os.path.basename(s)) if s.startswith("rtl/") else os.path.join(ROOT, s) for s in SOURCES]


def simulate(rtl, directory, count, hops):
    with open(os.path.join(directory, "hops.txt"), "w") as handle:
        for hop in hops:
            fields = [hop["reset"], hop["enable"], hop["frame"], hop["busy"], hop["threshold"],
                      hop["guard"], hop["strobe_hop"], hop["reset_after"]] + hop["scores"] + hop["lane_sums"]
            handle.write(" ".join(f"{v:x}" for v in fields) + "\n")
    build = os.path.join(directory, "obj")
    command = [
        "verilator", "--binary", "--timing", "--assert", "-j", "4",
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        f"-GHYPOTHESIS_COUNT={count}", "--top-module", "tb_det",
        "-Mdir", build, "-o", "tb_det",
    ] + source_paths(rtl)
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    run = subprocess.run([os.path.join(build, "tb_det"), f"+dir={directory}"],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if run.returncode:
        print(run.stdout[-2000:])
        raise SystemExit(f"FAIL count {count}: the simulation ended with status {run.returncode}")
    results = []
    with open(os.path.join(directory, "grants.txt")) as handle:
        for line in handle:
            f = line.split()
            grant = None if f[8] == "-" else (int(f[8]), int(f[9]), int(f[10]))
            results.append({
                "cycles": int(f[2]),
                "grants": int(f[4]),
                "missed": int(f[6]),
                "grant": grant,
                "strobes": int(f[12]),
                "strobe_errors": int(f[14]),
            })
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "unit", "det"))
    parser.add_argument("--counts", default="6,8,12")
    parser.add_argument("--hops", type=int, default=HOPS)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the unit's RTL")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-expected", action="store_true",
                        help="change one expected grant, to see the comparison fail")
    arguments = parser.parse_args()

    passed = 0
    failed = 0
    for count in [int(c) for c in arguments.counts.split(",")]:
        rng = random.Random(arguments.seed * 100 + count)
        hops = make_hops(rng, count, arguments.hops)
        expected = expected_results(hops, count)
        if arguments.break_expected:
            first = next(i for i, (g, _) in enumerate(expected) if g is not None)
            context, hypothesis, frame = expected[first][0]
            expected[first] = ((context, (hypothesis + 1) % count, frame), expected[first][1])
        directory = os.path.join(arguments.work, f"count{count}")
        os.makedirs(directory, exist_ok=True)
        results = simulate(arguments.rtl, directory, count, hops)

        strobes = 0
        grant_total = 0
        miss_total = 0
        for index, ((grant, missed), result) in enumerate(zip(expected, results)):
            problems = []
            if result["grant"] != grant or result["grants"] != (0 if grant is None else 1):
                problems.append(f"grant {result['grant']} ({result['grants']} pulses) expected {grant}")
            if result["missed"] != int(missed):
                problems.append(f"missed {result['missed']} expected {int(missed)}")
            if result["cycles"] != (0 if hops[index]["reset_after"] else DONE_CYCLES):
                problems.append(f"done after {result['cycles']} cycles")
            if not hops[index]["reset_after"]:
                strobes += 1 if hops[index]["strobe_hop"] else int(grant is not None)
            if result["strobes"] != strobes or result["strobe_errors"]:
                problems.append(f"{result['strobes']} strobes, {result['strobe_errors']} of wrong length, "
                                f"expected {strobes}")
                strobes = result["strobes"]
            if problems:
                failed += 1
                print(f"FAIL count {count} hop {index}: " + "; ".join(problems))
            else:
                passed += 1
            grant_total += grant is not None
            miss_total += int(missed)
        if len(results) != len(hops):
            failed += 1
            print(f"FAIL count {count}: {len(results)} results for {len(hops)} hops")
        resets = sum(1 for hop in hops if hop["reset_after"])
        print(f"count {count}: {len(results)} hops, {grant_total} grants, {miss_total} missed, {resets} resets in a hop")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
