# Chirp-tag detector reference model

import math

import numpy as np

RING = 2048
SEGMENT = 256
WINDOW = 1024
BLOCK = 512
LAGS = 520
VALID_LAGS = 512
LIST_LENGTH = 4
REPLICAS = 12
DILATIONS = 6
TRACKS = 4
CARRY_FROM = 512 - 8 - 20
FIFO_DEPTH = 8

# Compare keys {exponent + 512, mantissa} of 10 and 16 bits
ZERO_KEY = 0
KEY_BIAS = 512
KEY_EXP_MASK = 0x3FF

MASK32 = 0xFFFFFFFF


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return int(magnitude if value >= 0 else -magnitude)


def rnd(x, shift):
    if shift <= 0:
        return x
    return (x + (1 << (shift - 1))) >> shift


def sat16(x):
    return np.clip(x, -32768, 32767)


def sat32(x):
    return np.clip(x, -(1 << 31), (1 << 31) - 1)


def bitlen(value):
    return int(value).bit_length()


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Octant tables
# The octant holds both columns (sine and cosine of 0 to 45 degrees), because a
# sine column alone cannot give the cosine of an octant angle.
OCTANT_SIN = [round_half_away(32767 * math.sin(2 * math.pi * i / 1024)) for i in range(129)]
OCTANT_COS = [round_half_away(32767 * math.cos(2 * math.pi * i / 1024)) for i in range(129)]


def _quarter_sin(r):
    return OCTANT_SIN[r] if r <= 128 else OCTANT_COS[256 - r]


def sin16(p):
    p &= 1023
    quadrant, r = p >> 8, p & 255
    if quadrant == 0:
        return _quarter_sin(r)
    if quadrant == 1:
        return _quarter_sin(256 - r)
    if quadrant == 2:
        return -_quarter_sin(r)
    return -_quarter_sin(256 - r)


def cos16(p):
    return sin16(p + 256)


SIN16 = np.array([sin16(p) for p in range(1024)], dtype=np.int64)
COS16 = np.array([cos16(p) for p in range(1024)], dtype=np.int64)

TAPER = [round_half_away(32767 * 0.5 * (1 - math.cos(math.pi * (d + 0.5) / 32))) for d in range(32)]


def cmul(a, b, c, d):
    re = sat16(rnd(a * c - b * d, 15))
    im = sat16(rnd(a * d + b * c, 15))
    return re, im


def peak_of(re, im):
    return int(max(np.abs(re).max(), np.abs(im).max()))


def preshift(peak):
    return max(0, bitlen(peak) - 12)


def digitrev(value, digits):
    result = 0
    for _ in range(digits):
        result = (result << 2) | (value & 3)
        value >>= 2
    return result


DIGITREV5 = np.array([digitrev(a, 5) for a in range(1024)], dtype=np.int64)


# Forward transform, radix-4 DIF in place
def forward(window_re, window_im, window_peak):
    re = np.asarray(window_re, dtype=np.int64)
    im = np.asarray(window_im, dtype=np.int64)
    peak = window_peak
    exponent = 0
    for p in range(5):
        quarter = 256 >> (2 * p)
        shift = preshift(peak)
        exponent += shift
        xr = rnd(re, shift).reshape(-1, 4, quarter)
        xi = rnd(im, shift).reshape(-1, 4, quarter)

        ar, ai = xr[:, 0] + xr[:, 2], xi[:, 0] + xi[:, 2]
        br, bi = xr[:, 0] - xr[:, 2], xi[:, 0] - xi[:, 2]
        cr, ci = xr[:, 1] + xr[:, 3], xi[:, 1] + xi[:, 3]
        dr, di = xr[:, 1] - xr[:, 3], xi[:, 1] - xi[:, 3]
        outputs = [
            (ar + cr, ai + ci),
            (br + di, bi - dr),
            (ar - cr, ai - ci),
            (br - di, bi + dr),
        ]
        outputs = [(sat16(yr), sat16(yi)) for yr, yi in outputs]

        # Twiddle through the lanes, n = 0 included; the last pass has none
        if p < 4:
            n = np.arange(quarter)
            for m in (1, 2, 3):
                index = (m * n * (4 ** p)) % 1024
                outputs[m] = cmul(outputs[m][0], outputs[m][1], COS16[index], -SIN16[index])

        re = np.stack([yr for yr, _ in outputs], axis=1).reshape(1024)
        im = np.stack([yi for _, yi in outputs], axis=1).reshape(1024)
        peak = peak_of(re, im)
    return re, im, peak, exponent


# Inverse transform r, radix-4 DIT in place on the digit-reversed spectrum
def inverse(spec_re, spec_im, spec_peak, h_re, h_im):
    re, im = spec_re, spec_im
    peak = spec_peak
    exponent = 0
    h_re_addr = h_re[DIGITREV5].reshape(-1, 4, 1)
    h_im_addr = h_im[DIGITREV5].reshape(-1, 4, 1)
    for p in range(5):
        quarter = 4 ** p
        span = 4 * quarter
        shift = preshift(peak)
        exponent += shift
        xr = rnd(re, shift).reshape(-1, 4, quarter)
        xi = rnd(im, shift).reshape(-1, 4, quarter)

        # Product pass multiplies all four inputs by the replica
        if p == 0:
            vr, vi = cmul(xr, xi, h_re_addr, h_im_addr)
            v = [(vr[:, q], vi[:, q]) for q in range(4)]
        else:
            n = np.arange(quarter)
            v = [(xr[:, 0], xi[:, 0])]
            for q in (1, 2, 3):
                index = q * n * (1024 // span)
                v.append(cmul(xr[:, q], xi[:, q], COS16[index], SIN16[index]))

        ar, ai = v[0][0] + v[2][0], v[0][1] + v[2][1]
        br, bi = v[0][0] - v[2][0], v[0][1] - v[2][1]
        cr, ci = v[1][0] + v[3][0], v[1][1] + v[3][1]
        dr, di = v[1][0] - v[3][0], v[1][1] - v[3][1]
        outputs = [
            (ar + cr, ai + ci),
            (br - di, bi + dr),
            (ar - cr, ai - ci),
            (br + di, bi - dr),
        ]
        re = sat16(np.stack([yr for yr, _ in outputs], axis=1).reshape(1024))
        im = sat16(np.stack([yi for _, yi in outputs], axis=1).reshape(1024))
        if p < 4:
            peak = peak_of(re, im)
    return re, im, exponent


# Replica oscillator, frequency mode
def signed_bins():
    k = np.arange(1024, dtype=np.int64)
    return np.where(k < 512, k, k - 1024)


def replica_spectrum(entry):
    a, b = entry[0], entry[1]
    lo = signed(entry[4], 10)
    hi = signed(entry[4] >> 16, 10)
    f = signed_bins()
    phase = (a * f * f + b * f) & MASK32
    index = phase >> 22
    inside = (f >= lo) & (f <= hi)
    distance = np.minimum(f - lo, hi - f)
    taper_table = np.array(TAPER, dtype=np.int64)
    taper = np.where(distance >= 32, 32767, taper_table[np.clip(distance, 0, 31)])
    taper = np.where(inside, taper, 0)
    return rnd(taper * COS16[index], 15), rnd(taper * SIN16[index], 15)


# Replica oscillator, time mode
# The accumulator starts at {PHASE, 22'b0}. An entry of seven words, as release 1.6 had, starts at 0.
def replica_chirp(entry):
    alpha, beta = entry[2], entry[3]
    length = entry[5] & 0x3FF
    offset = entry[7] & 0x3FF if len(entry) > 7 else 0
    n = np.arange(length, dtype=np.int64)
    theta = ((offset << 22) + (alpha & MASK32) * n * n + (beta & MASK32) * n) & MASK32
    index = theta >> 22
    return COS16[index], SIN16[index]


# Scores
def flt(value):
    value = int(value)
    if value == 0:
        return (0, 0)
    x = value.bit_length() - 1
    mant = value >> (x - 15) if x >= 15 else value << (15 - x)
    return (x, mant)


def fmul(first, second):
    e1, m1 = first
    e2, m2 = second
    if m1 == 0 or m2 == 0:
        return (0, 0)
    product = m1 * m2
    if product >> 31:
        return (e1 + e2 + 1, (product >> 16) & 0xFFFF)
    return (e1 + e2, (product >> 15) & 0xFFFF)


def fkey(value):
    exp, mant = value
    if mant == 0:
        return ZERO_KEY
    return (((exp + KEY_BIAS) & KEY_EXP_MASK) << 16) | mant


def fword(word):
    return (signed(word >> 16, 8), word & 0xFFFF)


def score_keys(lag_re, lag_im, exponent, recip):
    power = lag_re * lag_re + lag_im * lag_im
    width = np.frexp(power.astype(np.float64))[1].astype(np.int64)
    x = width - 1
    mant = np.where(x >= 15, power >> np.maximum(x - 15, 0), power << np.maximum(15 - x, 0))
    r_exp, r_mant = recip
    product = mant * r_mant
    high = (product >> 31) & 1
    score_mant = np.where(high == 1, product >> 16, product >> 15) & 0xFFFF
    score_exp = x + r_exp + high + 2 * exponent
    keys = np.where(score_mant == 0, ZERO_KEY, (((score_exp + KEY_BIAS) & KEY_EXP_MASK) << 16) | score_mant)
    return keys, score_exp, score_mant


# Peak picker list rules
def guard_width(first_replica, second_replica):
    return 8 + 4 * abs(first_replica % DILATIONS - second_replica % DILATIONS)


def near(first, second):
    if first["r"] // DILATIONS != second["r"] // DILATIONS:
        return False
    return abs(first["tau"] - second["tau"]) <= guard_width(first["r"], second["r"])


def offer(entries, guards, peak):
    for guard in guards:
        if near(guard, peak):
            return
    for entry in entries:
        if near(entry, peak) and entry["key"] >= peak["key"]:
            return

    # Close up the list over the removed entries, append at its end
    entries[:] = [entry for entry in entries if not near(entry, peak)]
    if len(entries) < LIST_LENGTH:
        entries.append(peak)
        return

    weakest = 0
    for index, entry in enumerate(entries):
        if entry["key"] <= entries[weakest]["key"]:
            weakest = index
    if peak["key"] > entries[weakest]["key"]:
        entries[weakest] = peak


# Lags 256 and 512 wait for their left neighbours 255 and 511, which come with the last butterfly
def event_order(tau):
    if tau in (256, 512):
        return (256, tau // 256)
    return (tau % 256, tau // 256)


# Detection FIFO, one core cycle a call
class RecordFifo:
    def __init__(self):
        self.held = []
        self.dropped = 0

    def cycle(self, record=None, ready=False):
        full = len(self.held) >= FIFO_DEPTH
        leaving = self.held.pop(0) if self.held and ready else None
        if record is not None:
            if full:
                self.dropped += 1
            else:
                self.held.append(record)
        return leaving


class Detector:
    def __init__(self, search_samples=0):
        self.search_samples = search_samples
        self.ctrl = 0
        self.thresh = 0
        self.interval = 0
        self.dec_cfg = 0
        self.table = [[0] * 8 for _ in range(REPLICAS)]
        self.idtab = [0] * 16
        self.reset()

    def reset(self):
        self.ring_re = np.zeros(RING, dtype=np.int64)
        self.ring_im = np.zeros(RING, dtype=np.int64)
        self.seg_energy = [0] * 8
        self.seg_peak = [0] * 8
        self.written = 0
        self.blocks = 0
        self.skipped = 0
        self.dropped = 0
        self.dec_fail = 0
        self.carried = []
        self.busy_until = 0
        self.tracks = [None] * TRACKS
        self.records = []
        self.trace = []

    # A search runs while fewer than search_samples samples have been written since it started
    def busy(self):
        return self.written < self.busy_until

    def clear_when_idle(self):
        if not self.ctrl & 1 and not self.busy():
            self.carried = []

    # Register writes
    def write(self, address, data):
        address &= 0xFFC
        data &= MASK32
        if address == 0x000:
            self.ctrl = data & 3
            self.clear_when_idle()
            return

        # Clear a counter on any write to it, locked or not
        if address == 0x014:
            self.skipped = 0
            return
        if address == 0x018:
            self.dropped = 0
            return
        if address == 0x01C:
            self.dec_fail = 0
            return

        if self.ctrl & 1 or self.busy():
            return
        if address == 0x008:
            self.thresh = data & 0xFFFFFF
        elif address == 0x00C:
            self.interval = data & 0xFFFFF
            self.tracks = [None] * TRACKS
        elif address == 0x010:
            self.dec_cfg = data & 0xFF1F
            self.tracks = [None] * TRACKS
        elif 0x100 <= address < 0x280 and (address & 0x1F) == 28:
            self.table[(address - 0x100) >> 5][7] = data & 0x3FF
        elif 0x100 <= address < 0x280:
            self.table[(address - 0x100) >> 5][(address & 0x1F) >> 2] = data
        elif 0x400 <= address < 0x440:
            self.idtab[(address - 0x400) >> 2] = data & 0x8000FFFF

    def counters(self):
        return {
            0x014: min(self.skipped, 0xFFFF),
            0x018: min(self.dropped, 0xFFFF),
            0x01C: min(self.dec_fail, 0xFFFF),
            0x028: self.blocks & 0xFFFF,
        }

    # Buffer writer
    def push(self, samples_re, samples_im):
        for value_re, value_im in zip(samples_re, samples_im):
            value_re, value_im = int(value_re), int(value_im)
            index = self.written % RING
            segment = index // SEGMENT
            self.ring_re[index] = value_re
            self.ring_im[index] = value_im
            energy = value_re * value_re + value_im * value_im
            magnitude = max(abs(value_re), abs(value_im))
            if index % SEGMENT == 0:
                self.seg_energy[segment] = energy
                self.seg_peak[segment] = magnitude
            else:
                self.seg_energy[segment] += energy
                self.seg_peak[segment] = max(self.seg_peak[segment], magnitude)
            self.written += 1
            self.clear_when_idle()

            # Search at once, and skip the blocks that complete before the search would end
            if self.written % BLOCK == 0:
                self.blocks += 1
                if self.busy():
                    self.skipped += 1
                    self.carried = []
                elif self.ctrl & 1 and self.written >= WINDOW:
                    self.busy_until = self.written + self.search_samples
                    self.search()
        return self.records

    # One block's search
    def search(self):
        start = (self.written - WINDOW) % RING
        t_start = (self.written - WINDOW) & MASK32

        energy = [self.window_energy(start)]
        first = self.run_search(start, self.carried, 0)
        self.cancel(start, first)
        energy.append(self.window_energy(start))
        second = self.run_search(start, self.carried + first, 1)

        found = sorted(first + second, key=lambda c: (c["tau"], c["search"], c["r"]))
        self.trace.append({"t_start": t_start, "first": first, "second": second, "energy": energy})
        for candidate in found:
            self.detect(candidate, t_start)
        self.carried = [{"r": c["r"], "tau": c["tau"] - BLOCK} for c in found if c["tau"] >= CARRY_FROM]

    def window_segments(self, start):
        first_segment = start // SEGMENT
        return [(first_segment + i) % 8 for i in range(4)]

    def window_energy(self, start):
        return sum(self.seg_energy[s] for s in self.window_segments(start))

    def run_search(self, start, guards, search_pass):
        window_peak = max(self.seg_peak[s] for s in self.window_segments(start))
        threshold = fkey(fmul(flt(self.window_energy(start)), fword(self.thresh)))

        index = (start + np.arange(WINDOW)) % RING
        spec_re, spec_im, spec_peak, fwd_exp = forward(self.ring_re[index], self.ring_im[index], window_peak)

        entries = []
        for r in range(REPLICAS):
            entry = self.table[r]
            h_re, h_im = replica_spectrum(entry)
            lag_re, lag_im, inv_exp = inverse(spec_re, spec_im, spec_peak, h_re, h_im)
            exponent = fwd_exp + inv_exp
            lag_re, lag_im = lag_re[:LAGS], lag_im[:LAGS]
            keys, score_exp, score_mant = score_keys(lag_re, lag_im, exponent, fword(entry[6]))
            left = np.concatenate(([ZERO_KEY], keys[:-1]))
            right = np.concatenate((keys[1:], [ZERO_KEY]))
            peaks = np.nonzero((keys > threshold) & (keys >= left) & (keys > right))[0]
            for tau in sorted(peaks.tolist(), key=event_order):
                offer(entries, guards, {
                    "r": r,
                    "tau": tau,
                    "key": int(keys[tau]),
                    "score_exp": int(score_exp[tau]),
                    "score_mant": int(score_mant[tau]),
                    "i": int(lag_re[tau]),
                    "q": int(lag_im[tau]),
                    "e": exponent,
                    "search": search_pass,
                })
        return [entry for entry in entries if entry["tau"] < VALID_LAGS]

    # Canceller
    def cancel(self, start, candidates):
        for candidate in candidates:
            entry = self.table[candidate["r"]]
            r_exp, r_mant = fword(entry[6])
            g_re = candidate["i"] * r_mant
            g_im = candidate["q"] * r_mant
            k = max(0, bitlen(max(abs(g_re), abs(g_im))) - 15)

            # Keep the rounded gain at 17 bits, since rounding can reach +32768
            g_re = rnd(g_re, k)
            g_im = rnd(g_im, k)
            shift = 30 - candidate["e"] - r_exp - k

            chirp_re, chirp_im = replica_chirp(entry)
            count = min(len(chirp_re), WINDOW - candidate["tau"])
            if count <= 0:
                continue
            chirp_re, chirp_im = chirp_re[:count], chirp_im[:count]
            prod_re = g_re * chirp_re - g_im * chirp_im
            prod_im = g_re * chirp_im + g_im * chirp_re

            # Products stay within 2^31, so a shift past 40 rounds to 0 as well as 40 does
            if shift > 0:
                right = min(shift, 40)
                sub_re, sub_im = rnd(prod_re, right), rnd(prod_im, right)
            else:
                left = min(-shift, 32)
                sub_re, sub_im = sat32(prod_re << left), sat32(prod_im << left)

            index = (start + candidate["tau"] + np.arange(count)) % RING
            old_re, old_im = self.ring_re[index], self.ring_im[index]
            new_re, new_im = sat16(old_re - sub_re), sat16(old_im - sub_im)
            self.ring_re[index] = new_re
            self.ring_im[index] = new_im

            segment = index // SEGMENT
            change = (new_re * new_re + new_im * new_im) - (old_re * old_re + old_im * old_im)
            magnitude = np.maximum(np.abs(new_re), np.abs(new_im))
            for s in np.unique(segment).tolist():
                here = segment == s
                self.seg_energy[s] += int(change[here].sum())
                self.seg_peak[s] = max(self.seg_peak[s], int(magnitude[here].max()))

    # ID decoder
    def detect(self, candidate, t_start):
        t = (t_start + candidate["tau"]) & MASK32
        slope = candidate["r"] // DILATIONS
        dilation = candidate["r"] % DILATIONS
        if self.ctrl & 2:
            self.records.append(
                (1 << 62)
                | (candidate["search"] << 61)
                | (slope << 60)
                | (dilation << 57)
                | ((candidate["score_exp"] & 0x7F) << 48)
                | (candidate["score_mant"] << 32)
                | t
            )

        interval = self.interval
        tolerance = (self.dec_cfg >> 8) & 0xFF
        count_n = self.dec_cfg & 0x1F
        if count_n < 4 or count_n > 16:
            count_n = 16

        for index, track in enumerate(self.tracks):
            if track is not None and ((t - track["last_t"]) & MASK32) > interval + tolerance:
                self.tracks[index] = None

        chosen = None
        for index, track in enumerate(self.tracks):
            if track is None or abs(dilation - track["dil"]) > 1:
                continue
            if abs(((t - track["last_t"]) & MASK32) - interval) <= tolerance:
                chosen = index
                break
        if chosen is not None:
            track = self.tracks[chosen]
            track["code"] = ((track["code"] << 1) | slope) & 0xFFFF
            track["count"] = (track["count"] + 1) & 0x1F
            track["last_t"] = t
        else:
            for index, track in enumerate(self.tracks):
                if track is None:
                    chosen = index
                    self.tracks[index] = {"dil": dilation, "first_t": t, "last_t": t, "count": 1, "code": slope}
                    break
        if chosen is None:
            return

        # Complete on reaching N exactly, as the 5-bit count in the decoder does
        track = self.tracks[chosen]
        if track["count"] != count_n:
            return
        code = track["code"] & ((1 << count_n) - 1)
        match = None
        for index, word in enumerate(self.idtab):
            if word >> 31 and (word & ((1 << count_n) - 1)) == code:
                match = index
                break
        if match is None:
            self.dec_fail += 1
        else:
            self.records.append(
                (2 << 62)
                | (match << 58)
                | (count_n << 53)
                | (track["dil"] << 50)
                | (code << 32)
                | track["first_t"]
            )
        self.tracks[chosen] = None
