#!/usr/bin/env python3

import math
import os
import re
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import corr, doppler, fft, ppf, prototype, pwr  # noqa: E402
from model.dmd import x_word  # noqa: E402
from model.jrx_model import Chip, Config  # noqa: E402

SAMPLE_RATE = 81920.0
BIN_HZ = 160.0
HOP = 256
CHIP_SAMPLES = 512
HEADER = 16
FILTER_DELAY = 4                   # 1,024 samples of a 2,048-tap filter

# REGISTER ADDRESSES
CTRL = 0x001
ADC_DIV = 0x003
ADC_SAMPLE_AT = 0x004
PREAMBLE_LEN = 0x005
PACKET_LEN = 0x006
BAND_BASE = 0x007
DET_THRESHOLD = 0x008
DET_GUARD = 0x009
TRACK_MARGIN = 0x00A
CTX_BUSY = 0x00B
PREAMBLE_TONE = 0x020
HOP_PATTERN = 0x040
TONE_PAIR = 0x060
REGION_H0 = 1
REGION_C = 5
REGION_F0 = 6
REGION_B0 = 8
REGION_X = 10


def hypothesis_count():
    """Default HYPOTHESIS_COUNT of jrx_core, 8 until the core exists."""
    path = os.path.join(ROOT, "rtl", "jrx_core.sv")
    if os.path.exists(path):
        with open(path) as source:
            match = re.search(r"parameter\s+int\s+HYPOTHESIS_COUNT\s*=\s*(\d+)", source.read())
        if match:
            return int(match.group(1))
    return 8


def coefficients():
    if hasattr(prototype, "coefficients"):
        return list(prototype.coefficients())
    return list(prototype.stored_coefficients())


def memory_address(region, word, chunk):
    return (region << 12) | ((word & 511) << 2) | chunk


# SIGNALS
class Packet:
    """One JANUS-like packet: preamble chips, then data chips of a tone pair."""

    def __init__(self, start_sample, compression, bits, amplitude, phase_seed):
        self.start = start_sample
        self.compression = compression
        self.bits = bits
        self.amplitude = amplitude
        self.phase_seed = phase_seed

    def chip_bins(self, plan):
        bins = [plan["band_base"] + tone for tone in plan["preamble_tones"][:plan["preamble_chips"]]]
        for index, bit in enumerate(self.bits):
            pair = plan["tone_pairs"][plan["hop_pattern"][index % 32]]
            bins.append(plan["band_base"] + pair[bit])
        return bins

    def add_to(self, signal, plan):
        """Adds the packet, compressed in time and scaled in frequency."""
        bins = self.chip_bins(plan)
        rng = np.random.default_rng(self.phase_seed)
        phases = rng.uniform(0, 2 * math.pi, len(bins))
        scale = 1.0 + self.compression
        length = int(math.ceil(len(bins) * CHIP_SAMPLES / scale)) + 1
        n = np.arange(length)
        # position within the packet in uncompressed samples
        position = n * scale
        chip = np.floor(position / CHIP_SAMPLES).astype(int)
        inside = chip < len(bins)
        chip = np.minimum(chip, len(bins) - 1)
        frequency = np.array(bins)[chip] * BIN_HZ
        wave = np.cos(2 * math.pi * frequency * position / SAMPLE_RATE + phases[chip])
        # short ramps at chip edges keep the spectrum clean
        edge = np.minimum(position - chip * CHIP_SAMPLES, (chip + 1) * CHIP_SAMPLES - position)
        ramp = np.clip(edge / 16.0, 0.0, 1.0)
        wave = self.amplitude * wave * ramp * inside
        end = min(len(signal), self.start + length)
        signal[self.start:end] += wave[:end - self.start]


def make_samples(count, packets, plan, gains, noise, seed):
    """Four hydrophone streams as lists of 16-bit two's complement values."""
    clean = np.zeros(count)
    for packet in packets:
        packet.add_to(clean, plan)
    rng = np.random.default_rng(seed)
    streams = []
    for gain in gains:
        wave = gain * clean + rng.normal(0.0, noise, count)
        wave = np.clip(np.round(wave), -32768, 32767).astype(int)
        streams.append([int(v) & 0xFFFF for v in wave])
    return streams


def random_bits(count, seed):
    rng = np.random.default_rng(seed)
    return [int(b) for b in rng.integers(0, 2, count)]


# PLAN AND MODEL
def base_plan():
    plan = {
        "adc_div": 12,
        "adc_sample_at": 8,
        "preamble_len": 0,
        "preamble_chips": 8,
        "packet_len": 4,
        "band_base": 56,
        "det_threshold": 0xFFFF,
        "det_guard": 2,
        "track_margin": 64,
        "preamble_tones": [16, 81, 42, 107, 60, 93, 30, 119] + [0] * 24,
        "hop_pattern": [(5 * i + 3) % 16 for i in range(32)],
        "tone_pairs": [(8 + 7 * k, 11 + 7 * k) for k in range(16)],
        "seeds": [],
        "busy": 0,
        "thresholds": {},
        "guards": {},
        "live_changes": {},
    }
    return plan


def setup_writes(plan, coefficient_list, taps=True):
    writes = [
        (ADC_DIV, plan["adc_div"]),
        (ADC_SAMPLE_AT, plan["adc_sample_at"]),
        (PREAMBLE_LEN, plan["preamble_len"]),
        (PACKET_LEN, plan["packet_len"]),
        (BAND_BASE, plan["band_base"]),
        (DET_THRESHOLD, plan["det_threshold"]),
        (DET_GUARD, plan["det_guard"]),
        (TRACK_MARGIN, plan["track_margin"]),
    ]
    writes += [(PREAMBLE_TONE + i, plan["preamble_tones"][i]) for i in range(32)]
    writes += [(HOP_PATTERN + i, plan["hop_pattern"][i]) for i in range(32)]
    writes += [(TONE_PAIR + i, plan["tone_pairs"][i][0] | (plan["tone_pairs"][i][1] << 8)) for i in range(16)]
    if taps:
        for word in range(256):
            for chunk in range(4):
                writes.append((memory_address(REGION_C, word, chunk), coefficient_list[4 * word + chunk] & 0xFFFF))
    for context, hypothesis, first_frame, tau, chip in plan["seeds"]:
        value = x_word(hypothesis, first_frame, tau, chip)
        for chunk in range(3):
            writes.append((memory_address(REGION_X, context, chunk), (value >> (16 * chunk)) & 0xFFFF))
    if plan["busy"]:
        writes.append((CTX_BUSY, plan["busy"]))
    return writes


def make_chip(plan, coefficient_list, count, live):
    config = Config(
        adc_div=plan["adc_div"],
        adc_sample_at=plan["adc_sample_at"],
        live_mask=live,
        preamble_len=plan["preamble_len"],
        packet_len=plan["packet_len"],
        band_base=plan["band_base"],
        det_threshold=plan["det_threshold"],
        det_guard=plan["det_guard"],
        track_margin=plan["track_margin"],
        preamble_tones=list(plan["preamble_tones"]),
        hop_pattern=list(plan["hop_pattern"]),
        tone_pairs=[t0 | (t1 << 8) for t0, t1 in plan["tone_pairs"]],
        coeffs=coefficient_list,
    )
    chip = Chip(config, hypothesis_count=count)
    for context, hypothesis, first_frame, tau, chip_index in plan["seeds"]:
        chip.seed_context(context, hypothesis, first_frame, tau, chip_index)
    if plan["busy"]:
        chip.set_busy(plan["busy"])
    return chip


def run_model(plan, streams, hops, coefficient_list, count, live, host_from=0):
    """Host words of the whole case; before hop host_from the host takes nothing, so the FIFO fills.

    The host drains the FIFO between the demodulation of hop host_from - 1 and
    that of hop host_from, and keeps it empty from then on.
    """
    chip = make_chip(plan, coefficient_list, count, live)
    chip.enable()
    words = []
    per_hop = []
    arrivals = {}
    detect = chip.detector.hop

    def recorded(scores, enable, frame_number, busy, lane_sums):
        grant, missed = detect(scores, enable, frame_number, busy, lane_sums)
        if grant is not None or missed:
            arrivals[frame_number] = grant
        return grant, missed

    chip.detector.hop = recorded
    stored = 0
    for hop in range(hops):
        if hop in plan["live_changes"]:
            chip.set_live(plan["live_changes"][hop])
        if hop in plan["thresholds"]:
            chip.config.det_threshold = plan["thresholds"][hop]
        if hop in plan["guards"]:
            chip.config.det_guard = plan["guards"][hop]
        hop_samples = [stream[hop * HOP:(hop + 1) * HOP] for stream in streams]
        free = 512 - stored if hop < host_from else 512
        out = chip.run_hop(hop_samples, free)
        stored += len(out)
        per_hop.append(list(out))
        words += out
    return words, per_hop, chip.status(), chip, arrivals


def grants_of(words):
    return [(i // 2, (words[i] >> 11) & 7, words[i] & 0xF, words[i + 1])
            for i in range(0, len(words) - 1, 2) if words[i] >> 14 == 1]


def index_gaps(words):
    """Contexts whose chip indices skip one, as the host sees them."""
    following = {}
    gaps = set()
    for i in range(0, len(words) - 1, 2):
        context = (words[i] >> 11) & 7
        if words[i] >> 14 == 1:
            following[context] = 0
        elif words[i] >> 14 == 2:
            index = words[i] & 0x3FF
            if context in following and index != following[context]:
                gaps.add(context)
            following[context] = index + 1
    return gaps


def describe(name, per_hop):
    for hop, words in enumerate(per_hop):
        for i in range(0, len(words) - 1, 2):
            if words[i] >> 14 == 1:
                print(f"  {name}: hop {hop} grant ctx {(words[i] >> 11) & 7} hyp {words[i] & 15} F0 {words[i + 1]}")


def check_decoded(words, packets, packet_len):
    """Every packet is granted once and its chip metrics give back its bits."""
    contexts = {}
    decoded = []
    for i in range(0, len(words) - 1, 2):
        context = (words[i] >> 11) & 7
        if words[i] >> 14 == 1:
            contexts[context] = len(decoded)
            decoded.append([])
        elif context in contexts:
            m1, m0 = words[i + 1] >> 8, words[i + 1] & 0xFF
            decoded[contexts[context]].append(1 if m1 > m0 else 0)
    decoded = [bits[:packet_len] for bits in decoded]
    sent = [packet.bits[:packet_len] for packet in packets]
    if decoded != sent:
        raise SystemExit(f"decoded bits {decoded} differ from the bits sent {sent}")


# FILES
def write_case(name, plan, streams, words, hops, control, status, coefficient_list, reads, host_from=0, taps=True):
    directory = os.path.join(ROOT, "tests", "cases", name)
    os.makedirs(directory, exist_ok=True)
    for hydrophone in range(4):
        with open(os.path.join(directory, f"adc{hydrophone}.hex"), "w") as out:
            out.writelines(f"{v:04x}\n" for v in streams[hydrophone])
    writes = setup_writes(plan, coefficient_list, taps)
    with open(os.path.join(directory, "setup.hex"), "w") as out:
        out.write(f"{len(writes):08x}\n")
        out.writelines(f"{address:04x}{data & 0xFFFF:04x}\n" for address, data in writes)
    header = [0] * HEADER
    header[0] = hops
    header[1] = len(words)
    header[2] = control
    header[5] = len(grants_of(words))
    header[6] = status.get("missed_count", 0)
    header[7] = 0
    header[8] = plan["adc_div"]
    header[9] = plan["busy"]
    header[10] = status.get("drop_count", 0)
    header[11] = host_from
    with open(os.path.join(directory, "expect.hex"), "w") as out:
        out.writelines(f"{v & 0xFFFF:04x}\n" for v in header + list(words))
    # a write made after the samples of hop h acts from the event of hop h + 1
    hop_writes = [(hop - 1, CTRL, 0x0001 | mask << 4) for hop, mask in plan["live_changes"].items()]
    hop_writes += [(hop, DET_THRESHOLD, value) for hop, value in plan["thresholds"].items()]
    hop_writes += [(hop, DET_GUARD, value) for hop, value in plan["guards"].items()]
    hop_writes.sort()
    with open(os.path.join(directory, "hops.hex"), "w") as out:
        out.write(f"{len(hop_writes):012x}\n")
        out.writelines(f"{hop:04x}{address:04x}{data & 0xFFFF:04x}\n" for hop, address, data in hop_writes)
    with open(os.path.join(directory, "memory.hex"), "w") as out:
        out.write(f"{len(reads):08x}\n")
        out.writelines(f"{address:04x}{data:04x}\n" for address, data in reads)
    print(f"{name}: {hops} hops, {len(words)} words, {header[5]} grants, missed {header[6]}, dropped {header[10]}, "
          f"{len(hop_writes)} writes during reception, {len(reads)} memory reads")


def score_trace(plan, streams, hops, coefficient_list, count, live):
    """Lane scores of every hop and whether detection is enabled in it.

    Scores do not depend on the threshold or on the contexts, so one run
    without seeds serves every threshold plan.
    """
    chip = make_chip(dict(plan, seeds=[], busy=0), coefficient_list, count, live)
    chip.enable()
    scores = []
    valid = []
    for hop in range(hops):
        if hop in plan["live_changes"]:
            chip.set_live(plan["live_changes"][hop])
        chip.run_hop([stream[hop * HOP:(hop + 1) * HOP] for stream in streams])
        newest = (chip.frame_number - 1) & 0xFFFF
        scores.append(corr.scores(chip._power_by_age(newest), plan["preamble_tones"], plan["preamble_len"],
                                  plan["band_base"], count))
        valid.append(chip.frame_valid)
    needed = min(64, 2 * chip.config.preamble_chips + 2)
    enabled = [hop > 0 and valid[hop] >= needed and valid[hop - 1] >= needed for hop in range(hops)]
    return scores, enabled


# THRESHOLD PLAN
def peak_winner(before, previous, now, threshold):
    """Lane of the hop maximum G(N-1) when it is a peak above the threshold, else None."""
    peak = max(previous)
    if (peak >> 4) >= threshold and peak > max(before) and peak >= max(now):
        return previous.index(peak)
    return None


def sensitive_lanes(before, previous, now, threshold, winner):
    """(lane, sign) pairs whose score, moved by a small step in one hop, changes the hop's outcome."""
    found = set()
    for lane in range(len(previous)):
        for sign in (1, -1):
            for step in (16, 64, 256):
                for hop in range(3):
                    moved = [list(before), list(previous), list(now)]
                    moved[hop][lane] += sign * step
                    if peak_winner(*moved, threshold) != winner:
                        found.add((lane, sign))
    return found


def plan_thresholds(scores, enabled, arrivals, guard, default, guards=None):
    """DET_THRESHOLD for each hop with detection enabled.

    Every hop keeps the arrivals of the fixed threshold, and the threshold is
    placed at the edge of the deciding score: at the hop maximum of the hop
    before an arrival, just above it elsewhere, and at 0 in the hops that the
    guard suppresses. A lane score that is wrong by a few counts then
    changes the host stream. Only a grant starts the guard.
    """
    thresholds = {}
    covered = set()
    suppress = 0
    for hop in range(2, len(scores)):
        guard = (guards or {}).get(hop, guard)
        if not enabled[hop]:
            continue
        if suppress:
            suppress -= 1
            thresholds[hop] = 0
            continue
        before, previous, now = scores[hop - 2], scores[hop - 1], scores[hop]
        choices = sorted({max(previous) >> 4, (max(previous) >> 4) + 1, default})
        best = None
        for threshold in choices:
            winner = peak_winner(before, previous, now, threshold)
            if (winner is not None) != (hop in arrivals):
                continue
            found = sensitive_lanes(before, previous, now, threshold, winner)
            key = (len(found - covered), len(found), -abs(threshold - default))
            if best is None or key > best[0]:
                best = (key, threshold, winner, found)
        if best is None:
            thresholds[hop] = default
            continue
        _, threshold, winner, found = best
        thresholds[hop] = threshold
        covered |= found
        if winner is not None and arrivals.get(hop) is not None:
            suppress = guard
    return thresholds, covered


# MEMORY READ-BACK
F_BINS = [0, 1, 2, 3, 5, 8, 13, 21, 34, 55, 89, 144, 200, 233, 250, 255]


def memory_reads(chip, plan, coefficient_list, hops, words, live, frames=2):
    """SPI reads made once idle, with the chunks expected, from the model's state after the last hop."""
    reads = []

    def add(region, word, value, chunks):
        for chunk in range(chunks):
            reads.append((memory_address(region, word, chunk), (value >> (16 * chunk)) & 0xFFFF))

    # F0 and F1 hold the last hop's spectrum of every live hydrophone
    newest = (chip.sample_number - 1) % 2048
    for hydrophone in range(4):
        if not live >> hydrophone & 1:
            continue
        spectrum = fft.fft256(ppf.polyphase(chip.history[hydrophone], coefficient_list, newest))
        for k in F_BINS:
            add(REGION_F0 + (hydrophone >> 1), 256 * (hydrophone & 1) + k, fft.pack(*spectrum[k]), 2)

    # B0 and B1 hold the newest frames
    for frame_number in range(hops - 1, hops - 1 - frames, -1):
        for w, (low, high) in enumerate(pwr.frame_words(chip.frames[frame_number])):
            add(REGION_B0, 8 * (frame_number % 64) + w, low, 4)
            add(REGION_B0 + 1, 8 * (frame_number % 64) + w, high, 4)

    # history words around the newest sample and one from each quarter
    for hydrophone in range(4):
        if not live >> hydrophone & 1:
            continue
        newest_word = newest >> 2
        for word in (newest_word, newest_word - 1, newest_word - 129, newest_word - 300):
            word %= 512
            value = sum((chip.history[hydrophone][4 * word + j] & 0xFFFF) << (16 * j) for j in range(4))
            add(REGION_H0 + hydrophone, word, value, 4)

    # contexts that were seeded or granted
    touched = {seed[0] for seed in plan["seeds"]} | {grant[1] for grant in grants_of(words)}
    for context in sorted(touched):
        add(REGION_X, context, chip.demodulator.x[context], 3)
    return reads


# CASES
GAINS = [1.0, 0.75, 0.5, 0.9]
NOISE = 400.0


def preamble_end_start(end_frame, compression, chips=8):
    """First sample of a packet whose preamble peaks in frame end_frame.

    The frame of a hop is centred FILTER_DELAY hops before its newest sample.
    """
    length = chips * CHIP_SAMPLES / (1.0 + compression)
    return int(round((end_frame - FILTER_DELAY + 1) * HOP - length))


# Preamble end frame and compression of each detect packet
DETECT_PACKETS = [(25, 0.005), (27, -0.005), (29, 0.0)]


def packets_detect():
    """Packets at +0.5%, -0.5% and 0 with overlapping preambles; the first finds every context busy."""
    packets = []
    for index, (end_frame, compression) in enumerate(DETECT_PACKETS):
        packets.append(Packet(preamble_end_start(end_frame, compression), compression, random_bits(8, 11 + index),
                              5000.0, 21 + index))
    return packets


def threshold_plan(name, plan, streams, hops, coefficient_list, count, live):
    """Fixed threshold of 2,100 per 8 preamble chips, then one per hop at the deciding score."""
    scores, enabled = score_trace(plan, streams, hops, coefficient_list, count, live)
    if not plan["det_threshold"] or plan["det_threshold"] == 0xFFFF:
        plan["det_threshold"] = 2100 * plan["preamble_chips"] // 8
    *_, arrivals = run_model(dict(plan, thresholds={}), streams, hops, coefficient_list, count, live)
    plan["thresholds"], covered = plan_thresholds(scores, enabled, arrivals, plan["det_guard"], plan["det_threshold"],
                                                  plan["guards"])
    print(f"  {name}: DET_THRESHOLD {plan['det_threshold']}, arrivals {arrivals}")
    print(f"  {name}: lanes and signs that change an outcome: {sorted(covered)}")
    return arrivals


def guard_session(count, coefficient_list, guard_left, last_grant):
    """Session after detect: its only arrival comes in the first hop with detection and is granted.

    A guard carried over the receive enable would suppress it, since detect
    ends with the guard of its last grant still running.
    """
    plan = base_plan()
    plan["det_guard"] = 255
    hops = 26
    if guard_left <= hops:
        raise SystemExit(f"guard: detect leaves {guard_left} hops of guard, and a carried guard must outlast {hops} hops")
    packets = [Packet(preamble_end_start(25, 0.0), 0.0, random_bits(8, 51), 5000.0, 61)]
    streams = make_samples((hops + 1) * HOP, packets, plan, GAINS, NOISE, 7)
    arrivals = threshold_plan("guard", plan, streams, hops, coefficient_list, count, 0x1)
    words, per_hop, status, chip, planned = run_model(plan, streams, hops, coefficient_list, count, 0x1, hops)
    describe("guard", per_hop)
    if planned != arrivals or list(arrivals) != [hops - 1] or arrivals[hops - 1] is None:
        raise SystemExit(f"guard: the only arrival must be granted in the last hop ({arrivals})")
    reads = []
    for _, context, _, _ in grants_of(words):
        value = chip.demodulator.x[context]
        reads += [(memory_address(REGION_X, context, chunk), (value >> (16 * chunk)) & 0xFFFF) for chunk in range(3)]
    write_case("guard", plan, streams, words, hops, 0x0011, status, coefficient_list, reads, hops, taps=False)
    print(f"  guard: detect granted last in hop {last_grant} and leaves {guard_left} hops of guard")


# Long run outside CI: a 32-chip preamble placed to end in this frame, just
# after detection comes on in hop 71 (8 hops of history, then 64 valid
# frames in two hops), and a packet of 144 chips at ADC_DIV 60.
LONG_END_FRAME = 72
LONG_CHIPS = 144
LONG_COMPRESSION = -0.003          # lane 1 of six


def long_packet(count, coefficient_list):
    """Whole packet at the real rate with every hydrophone live, host away until the last hop.

    The FIFO holds the 145 records, so the host reads them only once the
    chip is idle, as the model's host does with host_from equal to the hops.
    """
    plan = base_plan()
    plan["adc_div"] = 60
    plan["adc_sample_at"] = 32
    plan["preamble_len"] = 2
    plan["preamble_chips"] = 32
    plan["packet_len"] = LONG_CHIPS
    plan["det_guard"] = 8
    # every value modulo 8 within each run of eight chips, in both halves of the band
    plan["preamble_tones"] = [(16 + 37 * c) % 128 for c in range(32)]
    hops = LONG_END_FRAME + 2 * LONG_CHIPS + 4
    packets = [Packet(preamble_end_start(LONG_END_FRAME, LONG_COMPRESSION, 32), LONG_COMPRESSION,
                      random_bits(LONG_CHIPS, 71), 5000.0, 81)]
    streams = make_samples((hops + 1) * HOP, packets, plan, GAINS, NOISE, 9)
    arrivals = threshold_plan("long_packet", plan, streams, hops, coefficient_list, count, 0xF)
    words, per_hop, status, chip, planned = run_model(plan, streams, hops, coefficient_list, count, 0xF, hops)
    describe("long_packet", per_hop)
    grants = grants_of(words)
    if planned != arrivals or len(grants) != 1:
        raise SystemExit(f"long_packet: one grant expected ({arrivals}, {planned})")
    if status["drop_count"] or chip.demodulator.busy_mask():
        raise SystemExit(f"long_packet: the packet must end inside the run without drops ({status})")
    check_decoded(words, packets, LONG_CHIPS)
    reads = memory_reads(chip, plan, coefficient_list, hops, words, 0xF, frames=1)
    write_case("long_packet", plan, streams, words, hops, 0x00F1, status, coefficient_list, reads, hops)


def main():
    count = hypothesis_count()
    coefficient_list = coefficients()
    print(f"HYPOTHESIS_COUNT {count}")

    # detect: hydrophone 0 live from the enable, 1, 2 and 3 from hops 15,
    # 16 and 17, so that frames have one to four contributing hydrophones;
    # eight contexts 40 frames behind fill the FIFO while the host is away;
    # the first arrivals find every context busy, and contexts 5 and 6 come
    # free for the next ones
    plan = base_plan()
    plan["packet_len"] = 1023
    plan["det_guard"] = 1
    plan["live_changes"] = {15: 0x3, 16: 0x7, 17: 0xF}
    # the last grant starts a guard that outlasts the guard session
    plan["guards"] = {28: 255}
    # A context freed at a given hop starts that many chips below PACKET_LEN,
    # with F0 set back so that its next chip still lies 40 frames behind.
    # Contexts 0 and 1 start one tracking step from either end of tau.
    free_hop = {5: 27, 6: 27}
    hypotheses = [0, 1, 2, 3, 4, 5, 9, 15]
    taus = [-31000, 31000, -4096, -2048, 0, 2048, 4096, 6144]
    plan["seeds"] = []
    for c in range(8):
        chip = 1023 - free_hop.get(c, 1023)
        scale = doppler.time_scale(min(hypotheses[c], count - 1), count)
        first_frame = -40 - 2 * c - (2 * chip * scale) // 65536
        plan["seeds"].append((c, hypotheses[c], first_frame & 0xFFFF, taus[c], chip))
    plan["busy"] = 0xFF
    hops = 34
    host_from = 33
    packets = packets_detect()
    streams = make_samples((hops + 1) * HOP, packets, plan, GAINS, NOISE, 1)
    arrivals = threshold_plan("detect", plan, streams, hops, coefficient_list, count, 0x1)
    words, per_hop, status, chip, planned = run_model(plan, streams, hops, coefficient_list, count, 0x1, host_from)
    describe("detect", per_hop)
    if planned != arrivals:
        raise SystemExit(f"detect: arrivals {planned} differ from the plan {arrivals}")
    if status["drop_count"] == 0 or status["missed_count"] == 0 or not index_gaps(words):
        raise SystemExit(f"detect: the FIFO must overflow with a gap in the chip indices, and an arrival find every "
                         f"context busy ({status})")
    check_decoded(words, packets[1:], 1)
    reads = memory_reads(chip, plan, coefficient_list, hops, words, 0xF)
    write_case("detect", plan, streams, words, hops, 0x0011, status, coefficient_list, reads, host_from)
    threshold = plan["det_threshold"]
    last_grant = max(hop for hop, grant in planned.items() if grant is not None)
    guard_session(count, coefficient_list, chip.detector.guard_count, last_grant)

    # full_load: real rate, four hydrophones, eight busy contexts
    plan = base_plan()
    plan["adc_div"] = 60
    plan["adc_sample_at"] = 32
    plan["det_threshold"] = threshold
    plan["packet_len"] = 1023
    plan["seeds"] = [(c, c % count, (-12 - c) & 0xFFFF, (c - 4) * 3000, c) for c in range(8)]
    plan["busy"] = 0xFF
    hops = 2
    load_packets = [Packet(0, 0.002, random_bits(8, 31), 5000.0, 41)]
    streams = make_samples((hops + 1) * HOP, load_packets, plan, GAINS, NOISE, 5)
    words, per_hop, status, chip, _ = run_model(plan, streams, hops, coefficient_list, count, 0xF)
    # no hydrophone has a full history yet, so F and H hold stale samples
    # and the frames are zeros
    reads = memory_reads(chip, plan, coefficient_list, hops, words, 0x0, frames=1)
    write_case("full_load", plan, streams, words, hops, 0x00F5, status, coefficient_list, reads)

    long_packet(count, coefficient_list)


if __name__ == "__main__":
    main()
