# Replica table of the chirp-tag detector

import argparse
import math

import numpy as np

import ctd_model

SAMPLE_RATE = 625000
NOMINAL_LENGTH = 500
TIME_BANDWIDTH = 257
SCALES = [0.98 + 0.008 * d for d in range(ctd_model.DILATIONS)]

WORD = 1 << 32


# Chirp of one replica in turns: theta(u) = alpha * u^2 + beta * u, 0 <= u < length, swept symmetrically
# about 0 Hz unless pulled. A length other than the dilation's keeps its bandwidth and spreads the sweep over the given samples.
def chirp_parameters(slope, dilation, length=None, time_bandwidth=TIME_BANDWIDTH, pulled=False):
    scale = SCALES[dilation]
    if length is None:
        length = round(NOMINAL_LENGTH * scale)
    bandwidth = time_bandwidth / NOMINAL_LENGTH / scale
    sign = 1 if slope == 0 else -1
    alpha = sign * bandwidth / (2 * length)
    beta = -sign * bandwidth / 2

    # Release 1.6 tables pulled the start frequency so that beta^2 / (4 alpha) - sign / 8 was a whole number
    # of turns, because the time oscillator had no start phase. Their cases are kept with these chirps.
    if pulled:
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


# PHASE that turns a gain real and positive, in steps of 1/1024 turn
def phase_word(gain):
    return round(-1024 * np.angle(gain) / (2 * math.pi)) % 1024


# PHASE by stationary phase from entry words 2 and 3. The spectrum of the chirp carries the constant phase
# -beta^2 / (4 alpha) + sign / 8 turns, which the replica lacks. The two sine lookups each truncate their
# index, which turns the gain back by one step in all, and the ends of the chirp turn it against the sweep by
# -0.3 to 1.4 steps, depending on where the band edges of word 4 lie against the sweep; the form takes 0.85.
# It gives the value from the gain or one step from it.
def closed_form_phase(words):
    alpha = ctd_model.signed(words[2], 32) / WORD
    beta = ctd_model.signed(words[3], 32) / WORD
    sign = 1 if alpha > 0 else -1
    return round(1024 * (beta * beta / (4 * alpha) - sign / 8) + 1 + 0.85 * sign) % 1024


# Words 6 and 7 from the others. PHASE turns the matched gain real and positive, and the reciprocal
# 2^30 / |gain| then makes the canceller's subtraction c * 2^e * recip * g(n) / 2^15 equal the received
# chirp. A pulled entry keeps the seven words of release 1.6, its reciprocal from the real part of the gain.
def match(words, pulled=False):
    words = list(words[:6]) + [0]
    if not pulled:
        words.append(0)
        words[7] = phase_word(matched_gain(words))
    gain = matched_gain(words)
    words[6] = float_word(2.0 ** 30 / (gain.real if pulled else abs(gain)))
    return words


# Entry of a chirp theta(u) = alpha * u^2 + beta * u in turns, 0 <= u < length
def chirp_entry(alpha, beta, length, pulled=False):
    # Stationary phase: the replica phase is (nu - beta)^2 / (4 alpha) turns less its constant term, nu = f / 1024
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
    ]
    return match(words, pulled)


def entry(slope, dilation, length=None, time_bandwidth=TIME_BANDWIDTH, pulled=False):
    alpha, beta, length = chirp_parameters(slope, dilation, length, time_bandwidth, pulled)
    return chirp_entry(alpha, beta, length, pulled)


def table(time_bandwidth=TIME_BANDWIDTH, pulled=False):
    return [entry(r // ctd_model.DILATIONS, r % ctd_model.DILATIONS, None, time_bandwidth, pulled)
            for r in range(ctd_model.REPLICAS)]


def main():
    parser = argparse.ArgumentParser(description="Print the replica table.")
    parser.add_argument("--time-bandwidth", type=int, default=TIME_BANDWIDTH)
    parser.add_argument("--pulled", action="store_true", help="release 1.6 table, start frequencies pulled")
    args = parser.parse_args()

    for r, words in enumerate(table(args.time_bandwidth, args.pulled)):
        gain = matched_gain(words)
        closed = "" if args.pulled else " closed form %d" % closed_form_phase(words)
        print("replica %2d: %s  gain %.1f phase %.2f deg%s" % (
            r, " ".join("%08x" % w for w in words), abs(gain) / 2 ** 30, math.degrees(np.angle(gain)), closed))


if __name__ == "__main__":
    main()
