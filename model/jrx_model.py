"""Hop-level reference model of the Klausen-JRX datapath, from samples to host words."""

from dataclasses import dataclass, field

from model import corr, det, dmd, fft, ppf, pwr

HISTORY = 2048
HOP = 256
FRAMES = 64
PREAMBLE_CHIPS = {0: 8, 1: 16, 2: 32, 3: 32}


@dataclass
class Config:
    adc_div: int = 60
    adc_sample_at: int = 32
    live_mask: int = 0
    preamble_len: int = 2
    packet_len: int = 144
    band_base: int = 56
    det_threshold: int = 0xFFFF
    det_guard: int = 8
    track_margin: int = 64
    preamble_tones: list = field(default_factory=lambda: [0] * 32)
    hop_pattern: list = field(default_factory=lambda: [0] * 32)
    tone_pairs: list = field(default_factory=lambda: [(0, 0)] * 16)
    coeffs: list = field(default_factory=lambda: [0] * 1024)

    @property
    def preamble_chips(self):
        return PREAMBLE_CHIPS[self.preamble_len & 3]


class Chip:
    def __init__(self, config, hypothesis_count=8):
        self.config = config
        self.count = hypothesis_count
        self.history = [[0] * HISTORY for _ in range(4)]
        self.frames = {}
        self.detector = det.Detector(hypothesis_count)
        self.demodulator = dmd.Demodulator(hypothesis_count)
        self.pending_live = config.live_mask
        self.live = 0
        self.valid_samples = [0] * 4
        self.sample_number = 0
        self.frame_number = 0
        self.frame_valid = 0
        self.detect_previous = False
        self.drop_count = 0
        self.missed_count = 0

    # RECEIVE ENABLE
    def enable(self):
        self.live = self.pending_live
        self.valid_samples = [0] * 4
        self.sample_number = 0
        self.frame_number = 0
        self.frame_valid = 0
        self.detect_previous = False
        self.frames = {}
        self.detector.reset()

    def set_live(self, mask):
        self.pending_live = mask

    def set_busy(self, mask):
        self.demodulator.set_busy(mask)

    def seed_context(self, context, hypothesis, first_frame, tau, chip_index):
        self.demodulator.x[context] = dmd.x_word(hypothesis, first_frame, tau, chip_index)

    def clear_busy(self):
        self.demodulator.clear_busy()

    def status(self):
        return {
            "drop_count": self.drop_count,
            "missed_count": self.missed_count,
            "hop_count": self.frame_number,
        }

    # ONE HOP
    def run_hop(self, samples, fifo_free=512):
        """Writes one hop of samples, then processes the hop; returns the FIFO words."""
        for index in range(HOP):
            for hydrophone in range(4):
                if self.live >> hydrophone & 1:
                    value = samples[hydrophone][index] & 0xFFFF
                    if value & 0x8000:
                        value -= 0x10000
                    self.history[hydrophone][self.sample_number % HISTORY] = value
                    self.valid_samples[hydrophone] = min(HISTORY, self.valid_samples[hydrophone] + 1)
            self.sample_number += 1

        # live mask changes at the hop event
        newly_live = self.pending_live & ~self.live
        self.live = self.pending_live
        for hydrophone in range(4):
            if newly_live >> hydrophone & 1:
                self.valid_samples[hydrophone] = 0
        contrib = [
            hydrophone for hydrophone in range(4)
            if self.live >> hydrophone & 1 and self.valid_samples[hydrophone] == HISTORY
        ]

        newest = (self.sample_number - 1) % HISTORY
        spectra = {}
        for hydrophone in contrib:
            z = ppf.polyphase(self.history[hydrophone], self.config.coeffs, newest)
            spectra[hydrophone] = fft.fft256(z)
        frame = pwr.frame(spectra, self.config.band_base)
        frame_number = self.frame_number & 0xFFFF
        self.frames[frame_number] = frame
        self.frames.pop((frame_number - FRAMES) & 0xFFFF, None)

        self.frame_valid = min(FRAMES, self.frame_valid + 1) if contrib else 0
        needed = min(FRAMES, 2 * self.config.preamble_chips + 2)
        detect_now = self.frame_valid >= needed
        detect_enable = detect_now and self.detect_previous
        self.detect_previous = detect_now

        scores = corr.scores(
            self._power_by_age(frame_number),
            self.config.preamble_tones,
            self.config.preamble_len,
            self.config.band_base,
            self.count,
        )

        lane_sums = corr.lane_sums(
            self._power_by_age(frame_number),
            self.config.preamble_tones,
            self.config.preamble_len,
            self.config.band_base,
            self.count,
        )

        words = []
        dropped = self.demodulator.drop_count
        stale = self.demodulator.missed_count
        self.detector.threshold = self.config.det_threshold
        self.detector.guard = self.config.det_guard
        grant, missed = self.detector.hop(scores, detect_enable, frame_number, self.demodulator.busy_mask(), lane_sums)
        if missed:
            self.missed_count += 1
        if grant is not None:
            context, hypothesis, first_frame = grant
            words += self.demodulator.grant(context, hypothesis, first_frame, fifo_free - len(words))

        words += self.demodulator.hop(
            frame_number, self._power_abs(frame_number), self._demodulator_config(), fifo_free - len(words)
        )
        self.drop_count += self.demodulator.drop_count - dropped
        self.missed_count += self.demodulator.missed_count - stale
        self.frame_number += 1
        return words

    def _demodulator_config(self):
        pairs = [
            pair if isinstance(pair, int) else (pair[1] & 0x7F) << 8 | (pair[0] & 0x7F)
            for pair in self.config.tone_pairs
        ]
        return {
            "band_base": self.config.band_base,
            "packet_len": self.config.packet_len,
            "track_margin": self.config.track_margin,
            "hop_pattern": list(self.config.hop_pattern),
            "tone_pairs": pairs,
        }

    # FRAME LOOK-UPS
    def _power_by_age(self, newest):
        def power(age, bin_index):
            if age < 0 or age >= FRAMES or bin_index < 0 or bin_index >= 128:
                return 0
            frame = self.frames.get((newest - age) & 0xFFFF)
            return frame[bin_index] if frame is not None else 0
        return power

    def _power_abs(self, newest):
        def power(number, bin_index):
            age = (newest - number) & 0xFFFF
            if age >= FRAMES or bin_index < 0 or bin_index >= 128:
                return 0
            frame = self.frames.get(number & 0xFFFF)
            return frame[bin_index] if frame is not None else 0
        return power
