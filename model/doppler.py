"""Doppler hypothesis constants and the interpolated tone value."""


def _round_div(num, den):
    return (2 * num + den) // (2 * den)


def time_scale(d, count):
    n = count - 1
    return _round_div(65536 * 1000 * n, 995 * n + 10 * d)


def frequency_scale(d, count):
    n = count - 1
    return _round_div(65536 * (995 * n + 10 * d), 1000 * n)


def bin_position(tone, d, count, band_base):
    """Q3 bin position of a band tone under hypothesis d, rounded half up."""
    return (((band_base + tone) * frequency_scale(d, count) + 4096) >> 13) - 8 * band_base


def interpolate(power, frame, phi, tone, d, count, band_base):
    """Bilinear value of a tone between two frames and two bins.

    power(frame, bin) returns the frame byte, or 0 for a frame that is not
    held or a bin outside the band. frame and frame + 1 are weighted 8 - phi
    and phi.
    """
    position = bin_position(tone, d, count, band_base)
    low_bin = position >> 3
    psi = position & 7

    def across_bins(f):
        return (8 - psi) * power(f, low_bin) + psi * power(f, low_bin + 1)

    return (8 - phi) * across_bins(frame) + phi * across_bins(frame + 1)
