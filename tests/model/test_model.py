import math
import random
import unittest

import numpy

from model import corr, det, doppler, fft, ppf, prototype, pwr
from model.jrx_model import Chip, Config

SAMPLE_RATE = 81920.0
HOP = 256


def tone_samples(start, count, bin_position, amplitude, scale=1.0, phase=0.0):
    """Samples of a tone at a fractional bin of the 512-bin bank, time-compressed by scale."""
    step = 2.0 * math.pi * bin_position * 160.0 / SAMPLE_RATE
    return [amplitude * math.cos(step * (start + n) * scale + phase) for n in range(count)]


def packet(config, bits, delta, start_sample, length, amplitude=6000.0):
    """A packet of preamble and data chips at compression delta, as float samples."""
    chips = config.preamble_chips
    chip_samples = 512.0 / (1.0 + delta)
    tones = [config.preamble_tones[c] for c in range(chips)]
    for index, bit in enumerate(bits):
        pair = config.tone_pairs[config.hop_pattern[index % 32]]
        tones.append(pair[bit])
    signal = [0.0] * length
    for chip, tone in enumerate(tones):
        first = start_sample + int(round(chip * chip_samples))
        last = start_sample + int(round((chip + 1) * chip_samples))
        frequency = (config.band_base + tone) * (1.0 + delta)
        for n in range(max(first, 0), min(last, length)):
            signal[n] += amplitude * math.cos(2.0 * math.pi * frequency * 160.0 * n / SAMPLE_RATE)
    return signal


class FixedPoint(unittest.TestCase):
    def test_fft_matches_floating_point(self):
        generator = random.Random(1)
        z = [(generator.randint(-8000, 8000), generator.randint(-8000, 8000)) for _ in range(256)]
        result = fft.fft256(z)
        reference = numpy.fft.fft(numpy.array([re + 1j * im for re, im in z])) / 256.0
        error = max(abs(complex(*result[k]) - reference[k]) for k in range(256))
        self.assertLess(error, 6.0)

    def test_split_gives_real_spectrum(self):
        generator = random.Random(2)
        u = [generator.randint(-8000, 8000) for _ in range(512)]
        z = [(u[2 * k], u[2 * k + 1]) for k in range(256)]
        spectrum = fft.fft256(z)
        reference = numpy.fft.fft(numpy.array(u, dtype=float)) / 256.0
        for k in (1, 17, 56, 100, 183, 255):
            ur, ui = pwr.split_bin(spectrum, k)
            self.assertLess(abs(complex(ur, ui) - reference[k]), 6.0, f"bin {k}")

    def test_log_power_format(self):
        self.assertEqual(pwr.log_power(0, 0), 0)
        self.assertEqual(pwr.log_power(4, 0), 0)
        self.assertEqual(pwr.log_power(256, 0), 8 * 12)
        self.assertEqual(pwr.log_power(362, 0), 8 * 12 + 7)

    def test_polyphase_tone_lands_in_its_bin(self):
        coeffs = prototype.stored_coefficients()
        samples = tone_samples(0, 2048, 70.0, 8000.0)
        history = [0] * 2048
        for n, value in enumerate(samples):
            history[n] = int(round(value))
        z = ppf.polyphase(history, coeffs, 2047)
        spectrum = fft.fft256(z)
        logs = [pwr.log_power(*pwr.split_bin(spectrum, k)) for k in range(256)]
        self.assertEqual(max(range(256), key=lambda k: logs[k]), 70)
        self.assertGreater(logs[70] - logs[75], 8 * 6)

    def test_scales_are_reciprocal(self):
        for count in (6, 8, 12):
            for d in range(count):
                product = doppler.time_scale(d, count) * doppler.frequency_scale(d, count)
                self.assertAlmostEqual(product / 2.0 ** 32, 1.0, delta=2e-5)


class Reception(unittest.TestCase):
    def configuration(self):
        config = Config(
            adc_div=12,
            live_mask=0xF,
            preamble_len=0,
            packet_len=12,
            band_base=56,
            det_threshold=0,
            det_guard=8,
            coeffs=prototype.stored_coefficients(),
        )
        config.preamble_tones = [4, 20, 9, 26, 13, 2, 17, 24] + [0] * 24
        config.hop_pattern = [index % 13 for index in range(32)]
        config.tone_pairs = [(2 * p, 2 * p + 1) for p in range(13)] + [(0, 0)] * 3
        return config

    def receive(self, config, delta, bits, hops, start_hop=12):
        chip = Chip(config, hypothesis_count=6)
        chip.enable()
        signal = packet(config, bits, delta, start_hop * HOP, hops * HOP)
        generator = random.Random(3)
        words = []
        best = None
        for hop in range(hops):
            samples = []
            for hydrophone in range(4):
                samples.append([
                    int(round(signal[hop * HOP + n] + generator.gauss(0.0, 300.0)))
                    for n in range(HOP)
                ])
            words += chip.run_hop(samples)
        return words

    BITS = [1, 0, 0, 1, 1, 0, 1, 0, 0, 1, 1, 1]

    def records(self, delta):
        config = self.configuration()
        config.det_threshold = 2000
        words = self.receive(config, delta, self.BITS, 60)
        return [(words[2 * n], words[2 * n + 1]) for n in range(len(words) // 2)]

    def decided(self, records):
        return [1 if (metric >> 8) > (metric & 0xFF) else 0 for first, metric in records if first >> 14 == 2]

    def test_one_grant_at_each_compression(self):
        for delta in (-0.005, 0.0, 0.005):
            records = self.records(delta)
            starts = [first for first, _ in records if first >> 14 == 1]
            self.assertEqual(len(starts), 1, f"compression {delta}: {records}")

    def test_bits_without_compression_and_at_plus_half_percent(self):
        for delta in (0.0, 0.005):
            self.assertEqual(self.decided(self.records(delta)), self.BITS, f"compression {delta}")

    def test_bits_at_minus_half_percent(self):
        self.assertEqual(self.decided(self.records(-0.005)), self.BITS)

    def lane_at_peak(self, delta):
        """Lane that the detector holds for the hop of the largest score."""
        config = self.configuration()
        config.preamble_len = 2
        generator = random.Random(5)
        config.preamble_tones = [generator.randrange(0, 26) for _ in range(32)]
        config.det_threshold = 0xFFFF
        chip = Chip(config, hypothesis_count=6)
        chip.enable()
        signal = packet(config, [1, 0] * 6, delta, 10 * HOP, 100 * HOP)
        noise = random.Random(3)
        best = (0, 0)
        for hop in range(90):
            chip.run_hop([[int(round(signal[hop * HOP + n] + noise.gauss(0.0, 300.0))) for n in range(HOP)]
                          for _ in range(4)])
            power = chip._power_by_age(hop)
            scores = corr.scores(power, config.preamble_tones, config.preamble_len, config.band_base, 6)
            sums = corr.lane_sums(power, config.preamble_tones, config.preamble_len, config.band_base, 6)
            if max(scores) > best[0]:
                best = (max(scores), det.nearest_lane(sums, scores))
        return best[1]

    def test_outer_lanes_win_at_full_compression(self):
        self.assertEqual(self.lane_at_peak(-0.005), 0)
        self.assertEqual(self.lane_at_peak(0.005), 5)


if __name__ == "__main__":
    unittest.main()
