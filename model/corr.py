"""Preamble correlator scores of every Doppler lane for one hop."""

from model import doppler

FRAMES = 64
BINS = 128
SCORE_MAX = (1 << 20) - 1

# Drop of the log power (format 5.3) of the prototype's bin response at an
# offset of q/8 bin from a tone, q = 0..8
BIN_DROP = (0, 1, 4, 8, 16, 28, 45, 70, 105)

# Drop for the lane choice, the fall seen in the frames of a tone one chip
# long, which is far shallower than that of a steady tone
LANE_DROP = (0, 1, 3, 6, 10, 15, 21, 28, 36)

# Upper less lower bin of a one-chip tone at q/8 bin above the lower bin
LANE_BALANCE = tuple(LANE_DROP[q] - LANE_DROP[8 - q] for q in range(9))

# Bound of one frame's balance residual, in eighths
BALANCE_CLIP = 32


def preamble_chips(preamble_len):
    return (8, 16, 32, 32)[preamble_len & 3]


def half_chip_position(k, d, count):
    """Age position T_k of half-chip k in Q16 frames."""
    return (((2 * k + 1) * doppler.time_scale(d, count)) >> 1) - 32768


def half_chip_frame(k, d, count):
    """Frame fi of half-chip k and its weight phi of frame fi + 1, rounded to eighths (0 to 8)."""
    position = half_chip_position(k, d, count)
    frame = position >> 16
    return frame, ((position + 4096) >> 13) - 8 * frame


def peak_estimate(power, frame, tone, d, count, band_base):
    """Tone level in one frame as the lower of its two bins, each corrected by its expected drop.

    A bin outside the band or a frame that is not held reads 0, and its drop is still added.
    """
    position = doppler.bin_position(tone, d, count, band_base)
    low_bin = position >> 3
    psi = position & 7
    return min(power(frame, low_bin) + BIN_DROP[psi], power(frame, low_bin + 1) + BIN_DROP[8 - psi])


def band_level(frame_bytes):
    """Band reference of one frame: the mean of the band mean and the band maximum."""
    return ((sum(frame_bytes) >> 7) + max(frame_bytes)) >> 1


def reference(power_by_age, preamble_len):
    """64 times the band levels of the ages 0 to 2L - 1."""
    total = 0
    for age in range(2 * preamble_chips(preamble_len)):
        total += band_level([power_by_age(age, bin_index) for bin_index in range(BINS)])
    return 64 * total


def preamble_half_chips(preamble_tones, preamble_len, d, count):
    """Tone, frame fi and weight phi of each half-chip of lane d, the last half-chip first."""
    chips = preamble_chips(preamble_len)
    for k in range(2 * chips):
        frame, phi = half_chip_frame(k, d, count)
        yield preamble_tones[chips - 1 - (k >> 1)], frame, phi


def tone_sums(power_by_age, preamble_tones, preamble_len, band_base, count):
    """Unreferenced sum of each lane for a preamble that ended with the newest frame."""
    def power(age, bin_index):
        if age < 0 or age >= FRAMES or bin_index < 0 or bin_index >= BINS:
            return 0
        return power_by_age(age, bin_index)

    result = []
    for d in range(count):
        total = 0
        for tone, frame, phi in preamble_half_chips(preamble_tones, preamble_len, d, count):
            early = peak_estimate(power, frame, tone, d, count, band_base)
            late = peak_estimate(power, frame + 1, tone, d, count, band_base)
            total += 8 * ((8 - phi) * early + phi * late)
        result.append(total)
    return result


def scores(power_by_age, preamble_tones, preamble_len, band_base, count):
    """Score of each lane d for a preamble that ended with the newest frame.

    power_by_age(age, bin) gives the frame byte, age 0 the newest frame.
    """
    sums = tone_sums(power_by_age, preamble_tones, preamble_len, band_base, count)
    level = reference(power_by_age, preamble_len)
    return [min(SCORE_MAX, max(0, total - level)) for total in sums]


def lane_sums(power_by_age, preamble_tones, preamble_len, band_base, count):
    """Balance sum W of each lane, positive where the preamble lies above the lane's tone positions.

    In both frames of a half-chip the upper bin's byte less the lower one's,
    less the balance expected at the lane's fraction, is clipped to
    +-BALANCE_CLIP and weighted as in the score. A half-chip with a bin outside
    the band is left out.
    """
    def power(age, bin_index):
        if age < 0 or age >= FRAMES:
            return 0
        return power_by_age(age, bin_index)

    def residual(frame, low_bin, psi):
        balance = power(frame, low_bin + 1) - power(frame, low_bin) - LANE_BALANCE[psi]
        return max(-BALANCE_CLIP, min(BALANCE_CLIP, balance))

    result = []
    for d in range(count):
        total = 0
        for tone, frame, phi in preamble_half_chips(preamble_tones, preamble_len, d, count):
            position = doppler.bin_position(tone, d, count, band_base)
            low_bin = position >> 3
            psi = position & 7
            if low_bin < 0 or low_bin + 1 >= BINS:
                continue
            total += (8 - phi) * residual(frame, low_bin, psi) + phi * residual(frame + 1, low_bin, psi)
        result.append(total)
    return result
