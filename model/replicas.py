# Replica table of the chirp-tag detector

import math

import numpy as np

import ctd_model

SAMPLE_RATE = 625000
NOMINAL_LENGTH = 500
TIME_BANDWIDTH = 257
SCALES = [0.98 + 0.008 * d for d in range(ctd_model.DILATIONS)]

WORD = 1 << 32


# Chirp of one replica in turns: theta(u) = alpha * u^2 + beta * u, 0 <= u < length. A length other than
# the dilation's keeps its bandwidth and spreads the sweep over the given samples.
def chirp_parameters(slope, dilation, length=None):
    scale = SCALES[dilation]
    if length is None:
        length = round(NOMINAL_LENGTH * scale)
    bandwidth = TIME_BANDWIDTH / NOMINAL_LENGTH / scale
    sign = 1 if slope == 0 else -1
    alpha = sign * bandwidth / (2 * length)

    # Pull the start frequency so that beta^2 / (4 alpha) - sign / 8 is a whole
    # number of turns. The spectral phase has no constant term, so this keeps
    # the correlation peak real and lets a real reciprocal cancel the chirp.
    turns = round(bandwidth * bandwidth / 4 / (4 * abs(alpha)) - 1 / 8)
    beta = -sign * math.sqrt(4 * abs(alpha) * (turns + 1 / 8))
    return alpha, beta, length


def word(value):
    return int(value) % WORD


def float_word(value):
    exp = math.floor(math.log2(value))
    mant = round(value * 2.0 ** (15 - exp))
    if mant == 1 << 16:
        mant, exp = 1 << 15, exp + 1
    return ((exp & 0xFF) << 16) | mant


def chirp_spectrum(entry):
    chirp_re, chirp_im = ctd_model.replica_chirp(entry)
    chirp = np.zeros(ctd_model.WINDOW, dtype=np.complex128)
    chirp[: len(chirp_re)] = chirp_re + 1j * chirp_im
    return np.fft.fft(chirp)


# Correlation gain of the replica against its own regenerated chirp
def matched_gain(entry):
    h_re, h_im = ctd_model.replica_spectrum(entry)
    return np.sum(chirp_spectrum(entry) * (h_re + 1j * h_im))


def entry(slope, dilation, length=None):
    alpha, beta, length = chirp_parameters(slope, dilation, length)

    # Stationary phase: the replica phase is (nu - beta)^2 / (4 alpha) in turns, nu = f / 1024
    a = 1 / (4 * alpha * 1024 * 1024)
    b = -beta / (2 * alpha * 1024)
    start = 1024 * beta
    stop = 1024 * (beta + 2 * alpha * length)
    lo = math.ceil(min(start, stop))
    hi = math.floor(max(start, stop))

    words = [
        word(round(a * WORD)),
        word(round(b * WORD)),
        word(round(alpha * WORD)),
        word(round(beta * WORD)),
        (lo & 0x3FF) | ((hi & 0x3FF) << 16),
        length,
        0,
    ]

    # Reciprocal: recip = 2^30 / Re(sum_k G(k) H(k)), where G is the 1024-point
    # DFT of the regenerated chirp g(n) (integer cos16 and sin16 values) and H the
    # integer replica bins, so that the canceller's subtraction
    # c * 2^e * recip * g(n) / 2^15 equals the received chirp.
    words[6] = float_word(2.0 ** 30 / matched_gain(words).real)
    return words


def table():
    return [entry(r // ctd_model.DILATIONS, r % ctd_model.DILATIONS) for r in range(ctd_model.REPLICAS)]


def main():
    for r, words in enumerate(table()):
        gain = matched_gain(words)
        print("replica %2d: %s  gain %.1f phase %.2f deg" % (
            r, " ".join("%08x" % w for w in words), abs(gain) / 2 ** 30, math.degrees(np.angle(gain))))


if __name__ == "__main__":
    main()
