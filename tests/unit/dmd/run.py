#!/usr/bin/env python3
"""Demodulator against the context model on random frames, grants, seeds and Doppler."""

import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import dmd  # noqa: E402

SOURCES = [
    "tests/unit/dmd/tb_dmd.sv",
    "rtl/jrx_dmd.sv",
    "rtl/jrx_clkgate.sv",
    "tb/models/sg13g2_slgcp_1.sv",
]
OP_CONFIG, OP_PATTERN, OP_PAIR, OP_FRAME, OP_CONTEXT = 1, 2, 3, 4, 5
OP_GRANT, OP_HOP, OP_SET, OP_CLEAR, OP_END = 6, 7, 8, 9, 10
CYCLE_LIMIT = 620


def command(op, a=0, b=0, c=0, d=0):
    return f"{op} {a:x} {b:x} {c:x} {d:x}\n"


def random_config(rng):
    return {
        "band_base": rng.choice((0, 1, 56, 127, 128, rng.randrange(129))),
        "packet_len": rng.choice((1, 2, 5, 12, 40, 200, rng.randrange(1, 1024))),
        "track_margin": rng.choice((0, 64, 500, 2000, 40000, rng.randrange(65536))),
        "hop_pattern": [rng.randrange(16) for _ in range(32)],
        "tone_pairs": [rng.choice((0, 1, 126, 127, rng.randrange(128)))
                       | (rng.choice((0, 1, 126, 127, rng.randrange(128))) << 8)
                       for _ in range(16)],
    }


def config_commands(config):
    lines = [command(OP_CONFIG, config["band_base"], config["packet_len"], config["track_margin"])]
    lines += [command(OP_PATTERN, i, v) for i, v in enumerate(config["hop_pattern"])]
    lines += [command(OP_PAIR, i, v) for i, v in enumerate(config["tone_pairs"])]
    return lines


def random_frame(rng, kind):
    if kind == 0:
        return [255] * 128
    if kind == 1:
        return [rng.choice((0, 0, 0, rng.randrange(256))) for _ in range(128)]
    return [rng.randrange(256) for _ in range(128)]


def budget(rng):
    return rng.choice((512,) * 12 + (300, 0, 1, 2, 3))


def scenario(rng, count, hops):
    """Stimulus and expected result lines from the model."""
    model = dmd.Demodulator(count)
    config = random_config(rng)
    stimulus = config_commands(config)
    expected = []
    frames = {}
    newest = rng.choice((65500, 65530, rng.randrange(65536)))

    def power_abs(frame, bin_index):
        if newest - 63 <= frame <= newest:
            return frames.get(frame, [0] * 128)[bin_index]
        return 0

    def report():
        nonlocal drops, misses
        expected.append(f"P {model.drop_count - drops} {model.missed_count - misses} "
                        f"{model.busy_mask():02x}")
        drops = model.drop_count
        misses = model.missed_count

    drops = 0
    misses = 0
    for hop in range(hops):
        # new frame
        newest += 1
        frames[newest] = random_frame(rng, rng.randrange(12))
        frames.pop(newest - 64, None)
        slot = newest % 64
        for w in range(8):
            low = sum(frames[newest][8 * w + j] << (8 * j) for j in range(8))
            high = sum(frames[newest][64 + 8 * w + j] << (8 * j) for j in range(8))
            stimulus.append(command(OP_FRAME, 8 * slot + w, low, high))

        # settings and seeded contexts while idle
        if hop % 150 == 75:
            config = random_config(rng)
            stimulus += config_commands(config)
        if hop % 100 in (30, 50):
            stimulus.append(command(OP_CLEAR))
            model.clear_busy()
            mask = rng.randrange(1, 256)
            every_ready = hop % 100 == 30
            if every_ready:
                mask = 0xFF
            for c in range(8):
                if (mask >> c) & 1:
                    first = (newest + rng.randrange(-90, 6)) & 0xFFFF
                    word = dmd.x_word(rng.randrange(16), first, rng.randrange(-32768, 32768),
                                      rng.choice((0, 1, rng.randrange(1024), 1023)))
                    if every_ready:
                        word = dmd.x_word(rng.randrange(count), (newest - 4) & 0xFFFF, 0, 0)
                    word |= rng.randrange(4) << 10
                    model.x[c] = word
                    stimulus.append(command(OP_CONTEXT, c, word))
            stimulus.append(command(OP_SET, mask))
            model.set_busy(mask)

        # grant of the lowest free context
        free = [c for c in range(8) if not model.busy[c]]
        if free and rng.random() < 0.3:
            space = budget(rng)
            hypothesis = rng.randrange(count)
            expected += [f"R {w:04x}" for w in model.grant(free[0], hypothesis, newest & 0xFFFF, space)]
            stimulus.append(command(OP_GRANT, free[0], hypothesis, newest & 0xFFFF, space))
            report()

        # demodulation
        space = budget(rng)
        expected += [f"R {w:04x}" for w in model.hop(newest, power_abs, config, space)]
        stimulus.append(command(OP_HOP, newest & 0xFFFF, space, min(64, hop + 1)))
        report()

    stimulus.append(command(OP_END))
    expected += [f"X {c} {model.x[c]:012x}" for c in range(8)]
    return stimulus, expected


def source_paths(rtl):
    """Bench sources, with the unit's RTL taken from rtl (a scratch copy can stand in)."""
    return [os.path.join(rtl, os.path.basename(s)) if s.startswith("rtl/") else os.path.join(ROOT, s) for s in SOURCES]


def simulate(rtl, directory, count):
    build = os.path.join(directory, "obj")
    subprocess.run([
        "verilator", "--binary", "--timing", "--assert", "-j", "4",
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        f"-GHYPOTHESIS_COUNT={count}", "--top-module", "tb_dmd",
        "-Mdir", build, "-o", "tb_dmd",
    ] + source_paths(rtl), check=True, stdout=subprocess.DEVNULL)
    subprocess.run([os.path.join(build, "tb_dmd"),
                    f"+stimulus={os.path.join(directory, 'stimulus.txt')}",
                    f"+result={os.path.join(directory, 'result.txt')}"],
                   check=True, stdout=subprocess.DEVNULL)
    with open(os.path.join(directory, "result.txt")) as handle:
        lines = [line.strip() for line in handle]
    return [line for line in lines if not line.startswith("S ")], lines[-1].split()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "unit", "dmd"))
    parser.add_argument("--counts", default="6,8,12")
    parser.add_argument("--hops", type=int, default=600)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the unit's RTL")
    parser.add_argument("--break-expected", action="store_true",
                        help="change one expected record word, to see the comparison fail")
    arguments = parser.parse_args()

    failed = 0
    for count in [int(c) for c in arguments.counts.split(",")]:
        rng = random.Random(arguments.seed * 100 + count)
        stimulus, expected = scenario(rng, count, arguments.hops)
        if arguments.break_expected:
            index = next(i for i, line in enumerate(expected) if line.startswith("R "))
            expected[index] = f"R {int(expected[index][2:], 16) ^ 1:04x}"
        directory = os.path.join(arguments.work, f"count{count}")
        os.makedirs(directory, exist_ok=True)
        with open(os.path.join(directory, "stimulus.txt"), "w") as handle:
            handle.writelines(stimulus)
        result, summary = simulate(arguments.rtl, directory, count)
        stats = dict(zip(summary[1::2], summary[2::2]))
        words = [int(line[2:], 16) for line in expected if line.startswith("R ")]
        records = sum(1 for w in words[0::2] if w >> 14 == 2)
        drops = sum(int(line.split()[1]) for line in expected if line.startswith("P "))
        misses = sum(int(line.split()[2]) for line in expected if line.startswith("P "))
        problems = []
        for index, (got, want) in enumerate(zip(result, expected)):
            if got != want:
                problems.append(f"line {index}: got '{got}' expected '{want}'")
                break
        if len(result) != len(expected):
            problems.append(f"{len(result)} result lines for {len(expected)} expected")
        if int(stats["errors"]):
            problems.append(f"{stats['errors']} testbench errors")
        if int(stats["max_cycles"]) > CYCLE_LIMIT:
            problems.append(f"{stats['max_cycles']} cycles in a hop")
        print(f"count {count}: {stats['hops']} hops, {records} chip records, {drops} drops, "
              f"{misses} missed, at most {stats['max_cycles']} cycles start to done, "
              f"{stats['b_reads']} B reads")
        if problems:
            failed += 1
            print(f"FAIL count {count}: " + "; ".join(problems))
    print("PASS" if not failed else f"{failed} FAILED")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
