#!/usr/bin/env python3
"""Detector against the model on random score sequences."""

import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model.det import Detector, nearest_lane  # noqa: E402

SOURCES = [
    "tests/unit/det/tb_det.sv",
    "rtl/jrx_det.sv",
    "rtl/jrx_clkgate.sv",
    "tb/models/sg13g2_slgcp_1.sv",
]
HOPS = 3000
DONE_CYCLES = 4
BALANCE_MIN = -(1 << 15)
BALANCE_MAX = (1 << 15) - 1
BALANCE_BOUND = 1 << 14
EXTREMES = (BALANCE_MIN, BALANCE_MAX, BALANCE_BOUND, -BALANCE_BOUND, -1, 0, 1)


def candidate_lanes(sums):
    """Lanes that the falls through zero and both ends offer, for steering the walks only."""
    lanes = [0] if sums[0] <= 0 else []
    for d in range(len(sums) - 1):
        if sums[d] > 0 >= sums[d + 1]:
            lanes.append(d if sums[d] + sums[d + 1] <= 0 else d + 1)
    if sums[-1] > 0:
        lanes.append(len(sums) - 1)
    return lanes


def magnitude(rng):
    return rng.choice((rng.randrange(1, 64), rng.randrange(1, BALANCE_BOUND + 1), rng.randrange(1, BALANCE_MAX + 1)))


def falling(rng, count, fall):
    """Sums above zero up to lane fall and zero or below after it, sometimes an exact or near tie."""
    sums = [magnitude(rng) for _ in range(fall + 1)] + [-magnitude(rng) for _ in range(count - fall - 1)]
    if fall + 1 < count:
        roll = rng.random()
        if roll < 0.3:
            sums[fall + 1] = -sums[fall] + rng.choice((-1, 0, 0, 1))
        elif roll < 0.4:
            sums[fall + 1] = 0
    return sums


def from_signs(rng, signs):
    sums = []
    for positive in signs:
        value = magnitude(rng)
        sums.append(value if positive else rng.choice((-value, -value, 0)))
    for d in range(len(sums) - 1):
        if sums[d] > 0 >= sums[d + 1] and rng.random() < 0.3:
            sums[d + 1] = max(BALANCE_MIN, -sums[d] + rng.choice((-1, 0, 1)))
    return sums


def balance_walk(rng, count, levels, strongest):
    """Balance sums of one hop: single, several or no falls, ties, extremes and plain walks."""
    roll = rng.random()
    if roll < 0.2:
        return [max(BALANCE_MIN, min(BALANCE_MAX, level + rng.randrange(-3000, 3000))) for level in levels]
    if roll < 0.35:
        return falling(rng, count, rng.randrange(count - 1))
    if roll < 0.5:
        # several falls, one of them far from the strongest lane
        for _ in range(100):
            sums = from_signs(rng, [rng.random() < 0.5 for _ in range(count)])
            lanes = candidate_lanes(sums)
            if len(lanes) > 1 and max(abs(lane - strongest) for lane in lanes) >= 3:
                return sums
        return sums
    if roll < 0.6:
        shape = rng.randrange(4)
        if shape == 0:
            return [magnitude(rng) for _ in range(count)]
        if shape == 1:
            return [-magnitude(rng) for _ in range(count)]
        if shape == 2:
            return [0] * count
        rise = rng.randrange(count - 1)
        return [rng.choice((0, -magnitude(rng))) for _ in range(rise + 1)] + [magnitude(rng) for _ in range(count - rise - 1)]
    if roll < 0.75:
        # two candidates at the same distance from the strongest lane
        for _ in range(200):
            sums = from_signs(rng, [rng.random() < 0.5 for _ in range(count)])
            distances = sorted(abs(lane - strongest) for lane in candidate_lanes(sums))
            if len(distances) > 1 and distances[0] == distances[1]:
                return sums
        return sums
    if roll < 0.85:
        return [rng.choice(EXTREMES) for _ in range(count)]
    return [rng.randrange(BALANCE_MIN, BALANCE_MAX + 1) for _ in range(count)]


def make_hops(rng, count, hop_count):
    """Score walks with peaks, ties and plateaus, balance sums of every shape, and changing settings."""
    levels = [rng.randrange(1 << 20) for _ in range(count)]
    balance_levels = [0] * count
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
        strongest = scores.index(max(scores))
        lane_sums = [0] * count if silent else balance_walk(rng, count, balance_levels, strongest)
        balance_levels = lane_sums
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
    """Grant and miss of each hop, with the held lane before its start and after it."""
    detector = Detector(count)
    results = []
    for hop in hops:
        if hop["reset"]:
            detector.reset()
        detector.threshold = hop["threshold"]
        detector.guard = hop["guard"]
        before = nearest_lane(detector.peak_sums, detector.previous)
        if hop["reset_after"]:
            # rst_n before the grant ends the hop, and receive enable follows
            detector.reset()
            results.append((None, False, before, nearest_lane(detector.peak_sums, detector.previous)))
            continue
        grant, missed = detector.hop(hop["scores"], bool(hop["enable"]), hop["frame"], hop["busy"], hop["lane_sums"])
        results.append((grant, missed, before, nearest_lane(detector.peak_sums, detector.previous)))
    return results


def source_paths(rtl):
    """Bench sources, with the unit's RTL taken from rtl (a scratch copy can stand in)."""
    return [os.path.join(rtl, os.path.basename(s)) if s.startswith("rtl/") else os.path.join(ROOT, s) for s in SOURCES]


def simulate(rtl, directory, count, hops):
    with open(os.path.join(directory, "hops.txt"), "w") as handle:
        for hop in hops:
            fields = [hop["reset"], hop["enable"], hop["frame"], hop["busy"], hop["threshold"],
                      hop["guard"], hop["strobe_hop"], hop["reset_after"]] + hop["scores"]
            fields += [value & 0xFFFF for value in hop["lane_sums"]]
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
                "held": (int(f[16]), int(f[17])),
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
            first = next(i for i, result in enumerate(expected) if result[0] is not None)
            context, hypothesis, frame = expected[first][0]
            expected[first] = ((context, (hypothesis + 1) % count, frame),) + expected[first][1:]
        directory = os.path.join(arguments.work, f"count{count}")
        os.makedirs(directory, exist_ok=True)
        results = simulate(arguments.rtl, directory, count, hops)

        strobes = 0
        grant_total = 0
        miss_total = 0
        for index, ((grant, missed, before, after), result) in enumerate(zip(expected, results)):
            problems = []
            if result["held"] != (before, after):
                problems.append(f"held lane {result['held'][0]} before and {result['held'][1]} after, "
                                f"expected {before} and {after}")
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
        several = ties = equal = 0
        for hop in hops:
            sums = hop["lane_sums"]
            lanes = candidate_lanes(sums)
            distances = sorted(abs(lane - hop["scores"].index(max(hop["scores"]))) for lane in lanes)
            several += len(lanes) > 1
            ties += any(sums[d] > 0 >= sums[d + 1] and sums[d] + sums[d + 1] == 0 for d in range(count - 1))
            equal += len(distances) > 1 and distances[0] == distances[1]
        print(f"count {count}: balance sums with several candidates {several}, an exact tie {ties}, "
              f"two nearest at equal distance {equal}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
