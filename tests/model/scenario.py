import math
import random
from dataclasses import dataclass

import numpy

from model import prototype
from model.jrx_model import Chip, Config

SAMPLE_RATE = 81920.0
BIN_SPACING = 160.0
HOP = 256
CHIP_SAMPLES = 512
NOISE_HOPS = 27

_COEFFICIENTS = prototype.stored_coefficients()


@dataclass
class Scenario:
    seed: int = 1
    count: int = 6
    compression: float = 0.0        # -0.005 is 0.5% longer chips and lower tones
    data_chips: int = 16
    guard: int = 4
    pair_base: int = 3              # TONE_PAIR[j] = (pair_base + 2j, pair_base + 1 + 2j)
    threshold_factor: float = 2.0   # of the largest noise score, before the shift by 4
    tail_hops: int = 10
    amplitude: tuple = (2500.0, 5000.0)
    threshold: int = 0              # fixed DET_THRESHOLD, 0 for the noise rule
    other: tuple = ()               # second packet: amplitude, compression, start in chips after the first
    start_hop: int = NOISE_HOPS + 1
    preamble_len: int = 0           # PREAMBLE_LEN: 8, 16 or 32 chips
    preamble_tones: tuple = ()      # fixed PREAMBLE_TONE values, random 3 to 28 when empty
    hop_pattern: tuple = ()         # fixed leading HOP_PATTERN values, random 0 to 12 when empty
    band_base: int = 56             # BAND_BASE


@dataclass
class Outcome:
    grants: list                    # (context, lane, F0)
    chips: list                     # [(chip, m0, m1)] of each grant
    bits: list
    scores: list                    # lane scores of every hop
    threshold: int
    first_data_frame: float         # frame centred on the first data half-chip
    missed: int
    other_bits: list = None
    other_first_data_frame: float = None

    def decided(self, grant):
        return [1 if m1 > m0 else 0 for _, m0, m1 in self.chips[grant]]

    def wrong_chips(self, grant):
        decided = self.decided(grant)
        wrong = sum(1 for a, b in zip(decided, self.bits) if a != b)
        return wrong + len(self.bits) - len(decided)


def configuration(scenario, generator):
    config = Config(
        adc_div=12,
        live_mask=0xF,
        preamble_len=scenario.preamble_len,
        packet_len=scenario.data_chips,
        band_base=scenario.band_base,
        det_threshold=0xFFFF,
        det_guard=scenario.guard,
        coeffs=_COEFFICIENTS,
    )
    chips = config.preamble_chips
    config.preamble_tones = [generator.randint(3, 28) for _ in range(chips)] + [0] * (32 - chips)
    if scenario.preamble_tones:
        config.preamble_tones = list(scenario.preamble_tones) + [0] * (32 - len(scenario.preamble_tones))
    config.hop_pattern = [generator.randint(0, 12) for _ in range(32)]
    config.hop_pattern[:len(scenario.hop_pattern)] = list(scenario.hop_pattern)
    config.tone_pairs = [(scenario.pair_base + 2 * j, scenario.pair_base + 1 + 2 * j) for j in range(16)]
    return config


def packet_tones(config, bits):
    tones = [config.preamble_tones[c] for c in range(config.preamble_chips)]
    for index, bit in enumerate(bits):
        tones.append(config.tone_pairs[config.hop_pattern[index % 32]][bit])
    return tones


def signals(scenario, config, generator, bits, start, length, others=()):
    """Samples of the four hydrophones as integers, noise from the first sample.

    others holds further packets as (tones, amplitude, compression, start).
    """
    packets = [(packet_tones(config, bits), generator.uniform(*scenario.amplitude), scenario.compression, start)]
    packets += list(others)

    result = []
    n = numpy.arange(length, dtype=float)
    for hydrophone in range(4):
        peak = generator.uniform(150.0, 350.0)
        noise = numpy.random.default_rng(generator.getrandbits(32))
        signal = noise.uniform(-peak, peak, length)
        for tones, amplitude, compression, packet_start in packets:
            scale = 1.0 + compression
            chip_samples = CHIP_SAMPLES / scale
            first_sample = packet_start + 3 * hydrophone
            for chip, tone in enumerate(tones):
                first = min(length, first_sample + int(round(chip * chip_samples)))
                last = min(length, first_sample + int(round((chip + 1) * chip_samples)))
                frequency = (config.band_base + tone) * BIN_SPACING * scale
                span = n[first:last]
                signal[first:last] += amplitude * numpy.cos(2.0 * math.pi * frequency * span / SAMPLE_RATE)
        result.append(numpy.round(signal).astype(int).tolist())
    return result


def run(scenario):
    generator = random.Random(scenario.seed)
    config = configuration(scenario, generator)
    bits = [generator.randint(0, 1) for _ in range(scenario.data_chips)]
    start = scenario.start_hop * HOP + generator.randrange(HOP)
    packet_chips = config.preamble_chips + scenario.data_chips
    packet_samples = packet_chips * CHIP_SAMPLES / (1.0 + scenario.compression)
    end = start + packet_samples

    # Second packet with its own bits, from the same preamble and tone plan
    others = []
    other_bits = None
    other_preamble_end = None
    if scenario.other:
        amplitude, compression, offset_chips = scenario.other
        other_bits = [generator.randint(0, 1) for _ in range(scenario.data_chips)]
        other_start = start + int(offset_chips * CHIP_SAMPLES) + generator.randrange(CHIP_SAMPLES)
        others.append((packet_tones(config, other_bits), amplitude, compression, other_start))
        other_preamble_end = other_start + config.preamble_chips * CHIP_SAMPLES / (1.0 + compression)
        end = max(end, other_start + packet_chips * CHIP_SAMPLES / (1.0 + compression))

    hops = int(math.ceil(end / HOP)) + scenario.tail_hops
    samples = signals(scenario, config, generator, bits, start, hops * HOP, others)
    preamble_end = start + config.preamble_chips * CHIP_SAMPLES / (1.0 + scenario.compression)

    chip = Chip(config, hypothesis_count=scenario.count)
    chip.enable()
    words = []
    scores = []
    threshold = 0xFFFF
    for hop in range(hops):
        if hop == 0 and scenario.threshold:
            threshold = scenario.threshold
            config.det_threshold = threshold
        elif hop == NOISE_HOPS and not scenario.threshold:
            noise_peak = max(max(s) for s in scores[NOISE_HOPS - 8:])
            threshold = min(0xFFFF, int(scenario.threshold_factor * noise_peak) >> 4)
            config.det_threshold = threshold
        words += chip.run_hop([samples[h][hop * HOP:(hop + 1) * HOP] for h in range(4)])
        scores.append(list(chip.detector.previous))

    # Frame N is centred 1,024 samples before the end of hop N, and F0 is the
    # frame after the one centred on the last preamble half-chip.
    first_data_frame = (preamble_end - CHIP_SAMPLES / 4 + 1024) / HOP
    other_first_data_frame = None
    if other_preamble_end is not None:
        other_first_data_frame = (other_preamble_end - CHIP_SAMPLES / 4 + 1024) / HOP

    grants = []
    chips = []
    latest = {}
    for index in range(0, len(words), 2):
        first, second = words[index], words[index + 1]
        context = (first >> 11) & 7
        if first >> 14 == 1:
            latest[context] = len(grants)
            grants.append((context, first & 0xF, second))
            chips.append([])
        elif first >> 14 == 2:
            chips[latest[context]].append((first & 0x3FF, second & 0xFF, second >> 8))
    return Outcome(grants, chips, bits, scores, threshold, first_data_frame, chip.missed_count,
                   other_bits, other_first_data_frame)


def lane_error(scenario, lane):
    """Distance of a lane's compression from the packet's, in percent."""
    return 100.0 * abs(-0.005 + 0.010 * lane / (scenario.count - 1) - scenario.compression)
