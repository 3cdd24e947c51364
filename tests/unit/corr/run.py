#!/usr/bin/env python3
"""Correlator bank against the model on random frames and tone sets."""

import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import corr, doppler  # noqa: E402

SOURCES = [
    "tests/unit/corr/tb_corr.sv",
    "rtl/jrx_corr.sv",
    "rtl/jrx_corr_lane.sv",
    "rtl/jrx_clkgate.sv",
    "tb/models/sg13g2_slgcp_1.sv",
]
CASES = 64
CYCLES = 524


def make_case(rng, index, count):
    kind = index % 8
    if kind == 0:
        memory = [[rng.randrange(256) for _ in range(128)] for _ in range(64)]
    elif kind == 1:
        memory = [[255] * 128 for _ in range(64)]
    elif kind == 2:
        memory = [[rng.choice((0, 0, 0, rng.randrange(256))) for _ in range(128)] for _ in range(64)]
    elif kind == 4:
        memory = [[0] * 128 for _ in range(64)]
    elif kind == 5:
        # a loud band edge over a quiet floor, so that the reference exceeds the tone sum
        memory = [[255 if b >= 120 else rng.randrange(8) for b in range(128)] for _ in range(64)]
    elif kind == 6:
        # bytes close together, so that most balances stay inside the clip
        memory = []
        for _ in range(64):
            floor = rng.randrange(216)
            memory.append([floor + rng.randrange(40) for _ in range(128)])
    else:
        memory = [[rng.randrange(256) for _ in range(128)] for _ in range(64)]
    band_base = rng.choice((0, 1, 56, 127, 128, rng.randrange(129), rng.randrange(129), rng.randrange(256)))
    tones = [rng.randrange(128) for _ in range(32)]
    if kind == 3:
        tones = [rng.choice((0, 1, 126, 127)) for _ in range(32)]
    elif kind == 7:
        # one tone throughout and a step between its two bins in one lane, which
        # drives that lane's balance sum to its bound
        tone = rng.randrange(2, 126)
        tones = [tone] * 32
        edge = doppler.bin_position(tone, rng.randrange(count), count, band_base) >> 3
        low, high = rng.choice(((0, 255), (255, 0)))
        memory = [[high if b > edge else low for b in range(128)] for _ in range(64)]
    return {
        "memory": memory,
        "preamble_len": (index // 8) % 4,
        "band_base": band_base,
        "frame_number": rng.randrange(65536),
        "tones": tones,
    }


def expected_scores(case, count):
    memory = case["memory"]
    newest = case["frame_number"]

    def power_by_age(age, bin_index):
        return memory[(newest - age) % 64][bin_index]

    return corr.scores(power_by_age, case["tones"], case["preamble_len"], case["band_base"], count)


def expected_lane_sums(case, count):
    memory = case["memory"]
    newest = case["frame_number"]

    def power_by_age(age, bin_index):
        return memory[(newest - age) % 64][bin_index]

    return corr.lane_sums(power_by_age, case["tones"], case["preamble_len"], case["band_base"], count)


def write_inputs(directory, cases):
    with open(os.path.join(directory, "b0.hex"), "w") as b0, open(os.path.join(directory, "b1.hex"), "w") as b1:
        for case in cases:
            for slot in range(64):
                frame = case["memory"][slot]
                for word in range(8):
                    low = sum(frame[8 * word + j] << (8 * j) for j in range(8))
                    high = sum(frame[64 + 8 * word + j] << (8 * j) for j in range(8))
                    b0.write(f"{low:016x}\n")
                    b1.write(f"{high:016x}\n")
    with open(os.path.join(directory, "settings.hex"), "w") as settings:
        for case in cases:
            words = [case["preamble_len"], case["band_base"], case["frame_number"]] + case["tones"]
            words += [0] * (40 - len(words))
            settings.writelines(f"{w:04x}\n" for w in words)


def source_paths(rtl):
    """Bench sources, with the unit's RTL taken from rtl (a scratch copy can stand in)."""
    return [os.path.join(rtl, os.path.basename(s)) if s.startswith("rtl/") else os.path.join(ROOT, s) for s in SOURCES]


def simulate(rtl, directory, count, case_count):
    build = os.path.join(directory, "obj")
    command = [
        "verilator", "--binary", "--timing", "--assert", "-j", "4",
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        f"-GHYPOTHESIS_COUNT={count}", "--top-module", "tb_corr",
        "-Mdir", build, "-o", "tb_corr",
    ] + source_paths(rtl)
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    run = subprocess.run([os.path.join(build, "tb_corr"), f"+dir={directory}", f"+cases={case_count}"],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if run.returncode:
        print(run.stdout[-2000:])
        raise SystemExit(f"FAIL count {count}: the simulation ended with status {run.returncode}")
    results = []
    with open(os.path.join(directory, "scores.txt")) as handle:
        for line in handle:
            fields = line.split()
            split = fields.index("lane_sums")
            results.append({
                "cycles": int(fields[3]),
                "requests": int(fields[5]),
                "address_errors": int(fields[7]),
                "scores": [int(x) for x in fields[9:split]],
                "lane_sums": [int(x) for x in fields[split + 1:]],
            })
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "unit", "corr"))
    parser.add_argument("--counts", default="6,8,12")
    parser.add_argument("--cases", type=int, default=CASES)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the unit's RTL")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-expected", action="store_true",
                        help="add one to one expected score and one expected balance sum, to see the comparison fail")
    arguments = parser.parse_args()

    passed = 0
    failed = 0
    for count in [int(c) for c in arguments.counts.split(",")]:
        rng = random.Random(arguments.seed * 100 + count)
        cases = [make_case(rng, i, count) for i in range(arguments.cases)]
        directory = os.path.join(arguments.work, f"count{count}")
        os.makedirs(directory, exist_ok=True)
        write_inputs(directory, cases)
        results = simulate(arguments.rtl, directory, count, len(cases))
        for index, (case, result) in enumerate(zip(cases, results)):
            expected = expected_scores(case, count)
            if arguments.break_expected and index == 0:
                expected[count // 2] += 1
            expected_lanes = expected_lane_sums(case, count)
            if arguments.break_expected and index == 1:
                expected_lanes[0] += 1
            problems = []
            if result["scores"] != expected:
                problems.append(f"scores {result['scores']} expected {expected}")
            if result["lane_sums"] != expected_lanes:
                problems.append(f"lane sums {result['lane_sums']} expected {expected_lanes}")
            if result["requests"] != 512:
                problems.append(f"{result['requests']} requests")
            if result["address_errors"]:
                problems.append(f"{result['address_errors']} address errors")
            if result["cycles"] != CYCLES:
                problems.append(f"{result['cycles']} cycles")
            if problems:
                failed += 1
                print(f"FAIL count {count} case {index}: " + "; ".join(problems))
            else:
                passed += 1
        if len(results) != len(cases):
            failed += 1
            print(f"FAIL count {count}: {len(results)} results for {len(cases)} cases")
        print(f"count {count}: {len(results)} cases, {results[0]['cycles']} cycles start to done")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
