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


def tone_sums(power_by_age, preamble_tones, preamble_len, band_base, count, estimate=None):
    """Unreferenced sum of each lane for a preamble that ended with the newest frame.

    estimate(power, frame, tone, d, count, band_base) gives a tone's level in a
    frame, the peak estimate unless another is named.
    """
    estimate = estimate or peak_estimate

    def power(age, bin_index):
        if age < 0 or age >= FRAMES or bin_index < 0 or bin_index >= BINS:
            return 0
        return power_by_age(age, bin_index)

    chips = preamble_chips(preamble_len)
    result = []
    for d in range(count):
        total = 0
        for k in range(2 * chips):
            tone = preamble_tones[chips - 1 - (k >> 1)]
            frame, phi = half_chip_frame(k, d, count)
            early = estimate(power, frame, tone, d, count, band_base)
            late = estimate(power, frame + 1, tone, d, count, band_base)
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


def lane_estimate(power, frame, tone, d, count, band_base):
    """Peak estimate with LANE_DROP, from the bins inside the band only.

    With one bin outside the band the other bin's byte is taken as it is, so
    that no lane gains by placing a tone outside. With both outside it is the
    smaller drop, as a bin that reads 0.
    """
    position = doppler.bin_position(tone, d, count, band_base)
    low_bin = position >> 3
    psi = position & 7
    low_inside = 0 <= low_bin < BINS
    high_inside = 0 <= low_bin + 1 < BINS
    if low_inside and high_inside:
        return min(power(frame, low_bin) + LANE_DROP[psi], power(frame, low_bin + 1) + LANE_DROP[8 - psi])
    if low_inside:
        return power(frame, low_bin)
    if high_inside:
        return power(frame, low_bin + 1)
    return min(LANE_DROP[psi], LANE_DROP[8 - psi])


def lane_sums(power_by_age, preamble_tones, preamble_len, band_base, count):
    """Sum of each lane with lane_estimate in place of the peak estimate, for the choice among lanes."""
    return tone_sums(power_by_age, preamble_tones, preamble_len, band_base, count, lane_estimate)
