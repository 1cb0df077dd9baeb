# Checks of the detector reference model

import json
import math
import pathlib
import re
import sys
import time

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import ctd_model  # noqa: E402
import gen_cases  # noqa: E402
import replicas  # noqa: E402

TABLE = replicas.table()
HALF_STEP = math.pi / 1024 * 1.01


def configure(interval=256, count_n=4, tolerance=4, idtab=None, thresh=gen_cases.THRESH, table=TABLE):
    detector = ctd_model.Detector()
    for r, words in enumerate(table):
        for w, value in enumerate(words):
            detector.write(0x100 + 32 * r + 4 * w, value)
    detector.write(0x008, thresh)
    detector.write(0x00C, interval)
    detector.write(0x010, count_n | (tolerance << 8))
    for i, value in enumerate(idtab or []):
        detector.write(0x400 + 4 * i, value)
    detector.write(0x000, 3)
    return detector


def quantize(signal):
    re = np.clip(np.round(signal.real), -32768, 32767).astype(np.int64)
    im = np.clip(np.round(signal.imag), -32768, 32767).astype(np.int64)
    return re, im


def detections(detector):
    return [gen_cases.decode(record) for record in detector.records if record >> 62 == 1]


def random_window(seed, sigma):
    rng = np.random.default_rng(seed)
    return quantize(sigma * (rng.normal(size=1024) + 1j * rng.normal(size=1024)))


# Sine and taper tables
def test_sine_table_is_rounded_sine():
    assert len(ctd_model.OCTANT_SIN) == 129 and len(ctd_model.OCTANT_COS) == 129
    for p in range(1024):
        exact = 32767 * math.sin(2 * math.pi * p / 1024)
        assert abs(abs(exact - math.floor(exact)) - 0.5) > 1e-6
        assert ctd_model.SIN16[p] == ctd_model.round_half_away(exact)
        assert ctd_model.COS16[p] == ctd_model.round_half_away(32767 * math.cos(2 * math.pi * p / 1024))


def test_taper_rises_to_full_scale():
    assert len(ctd_model.TAPER) == 32
    assert all(0 < a < b for a, b in zip(ctd_model.TAPER, ctd_model.TAPER[1:]))
    assert ctd_model.TAPER[-1] < 32767


# Arithmetic primitives
def test_rounding_and_floats():
    assert ctd_model.rnd(5, 1) == 3 and ctd_model.rnd(-5, 1) == -2 and ctd_model.rnd(7, 0) == 7
    assert ctd_model.flt(0) == (0, 0)
    assert ctd_model.flt(1) == (0, 0x8000)
    assert ctd_model.flt(3 << 20) == (21, 0xC000)
    assert ctd_model.fmul((0, 0x8000), (0, 0x8000)) == (0, 0x8000)
    assert ctd_model.fmul((3, 0xC000), (-2, 0xC000)) == (2, 0x9000)
    assert ctd_model.fmul((5, 0x8000), (0, 0)) == (0, 0)
    assert ctd_model.fkey((0, 0)) < ctd_model.fkey((-100, 0x8000)) < ctd_model.fkey((0, 0x8000))

    # Keys are {exponent + 512, mantissa}, and a zero mantissa is key 0 whatever the exponent
    assert ctd_model.fkey((0, 0x8000)) == (512 << 16) | 0x8000
    assert ctd_model.fkey((-3, 0x9ABC)) == (509 << 16) | 0x9ABC
    assert ctd_model.fkey((7, 0)) == 0
    assert ctd_model.fkey(ctd_model.fmul((4, 1), (2, 1))) == 0
    keys, _, _ = ctd_model.score_keys(np.array([0, 1, 3]), np.array([0, 0, 4]), 2, (-1, 0x8000))
    assert keys.tolist() == [0, (515 << 16) | 0x8000, (519 << 16) | 0xC800]


# Transforms against numpy
@pytest.mark.parametrize("seed,sigma", [(1, 30), (2, 3000), (3, 20000)])
def test_forward_matches_fft(seed, sigma):
    re, im = random_window(seed, sigma)
    peak = int(max(np.abs(re).max(), np.abs(im).max()))
    spec_re, spec_im, spec_peak, exponent = ctd_model.forward(re, im, peak)
    got = np.empty(1024, dtype=np.complex128)
    got[ctd_model.DIGITREV5] = spec_re + 1j * spec_im
    error = np.abs(got - np.fft.fft(re + 1j * im) / 2.0 ** exponent)
    print("forward sigma %d: e_f %d, error rms %.2f max %.2f LSB" % (
        sigma, exponent, np.sqrt(np.mean(error ** 2)), error.max()))
    assert spec_peak == max(np.abs(spec_re).max(), np.abs(spec_im).max())
    assert np.sqrt(np.mean(error ** 2)) < 8
    assert error.max() < 48


@pytest.mark.parametrize("seed,sigma,r", [(4, 30, 0), (5, 3000, 7), (6, 20000, 11)])
def test_inverse_matches_correlation(seed, sigma, r):
    re, im = random_window(seed, sigma)
    peak = int(max(np.abs(re).max(), np.abs(im).max()))
    spec_re, spec_im, spec_peak, fwd_exp = ctd_model.forward(re, im, peak)
    h_re, h_im = ctd_model.replica_spectrum(TABLE[r])
    lag_re, lag_im, inv_exp = ctd_model.inverse(spec_re, spec_im, spec_peak, h_re, h_im)
    exact = np.fft.ifft(np.fft.fft(re + 1j * im) * (h_re + 1j * h_im)) * 1024 / 2 ** 15
    got = (lag_re + 1j * lag_im) * 2.0 ** (fwd_exp + inv_exp)
    ratio = np.sqrt(np.mean(np.abs(got - exact) ** 2) / np.mean(np.abs(exact) ** 2))
    print("inverse r %d: e %d, relative error %.4f" % (r, fwd_exp + inv_exp, ratio))
    assert ratio < 0.01


# Replica table
def test_replica_gain_is_real():
    for r, words in enumerate(TABLE):
        gain = replicas.matched_gain(words)
        exp, mant = ctd_model.fword(words[6])
        recip = mant * 2.0 ** (exp - 15)
        assert len(words) == 8 and 0 <= words[7] < 1024, r
        assert abs(np.angle(gain)) < HALF_STEP, r
        assert abs(recip * abs(gain) / 2 ** 30 - 1) < 1e-4, r
        assert ctd_model.signed(words[4], 10) < ctd_model.signed(words[4] >> 16, 10)
        assert 480 <= words[5] <= 512


# Release 1.6 tables keep seven words. The gain would give their up chirps PHASE 2 and their down chirps 0,
# and leaving PHASE at 0 costs 4 sin^2(2 pi / 1024) of an up chirp's energy.
def test_release_1_6_table_needs_no_phase():
    pulled = replicas.table(pulled=True)
    derived = [replicas.phase_word(replicas.matched_gain(words)) for words in pulled]
    print("PHASE derived for the release 1.6 table: %s" % derived)
    assert all(len(words) == 7 for words in pulled)
    assert derived == [2] * 6 + [0] * 6

    # At TB 257 and the nominal lengths the pull moves no start frequency
    assert [words[:6] for words in pulled] == [words[:6] for words in TABLE]


# Start phase of the regenerated chirp
def test_phase_word_written_and_locked():
    detector = ctd_model.Detector()
    detector.write(0x11C, 0xFFFFFDA5)
    detector.write(0x27C, 5)
    assert detector.table[0][7] == 0x1A5 and detector.table[11][7] == 5

    detector.write(0x000, 1)
    detector.write(0x11C, 7)
    assert detector.table[0][7] == 0x1A5
    detector.write(0x000, 0)
    detector.write(0x11C, 7)
    assert detector.table[0][7] == 7


def test_phase_word_rotates_regenerated_chirp():
    index_of = {(int(c), int(s)): p for p, (c, s) in enumerate(zip(ctd_model.COS16, ctd_model.SIN16))}
    words = list(TABLE[9])
    words[7] = 0
    base_re, base_im = ctd_model.replica_chirp(words)
    assert [list(x) for x in ctd_model.replica_chirp(words[:7])] == [list(base_re), list(base_im)]
    base = np.array([index_of[(int(c), int(s))] for c, s in zip(base_re, base_im)])
    for phase in (1, 300, 512, 1023):
        words[7] = phase
        chirp_re, chirp_im = ctd_model.replica_chirp(words)
        assert list(chirp_re) == list(ctd_model.COS16[(base + phase) % 1024]), phase
        assert list(chirp_im) == list(ctd_model.SIN16[(base + phase) % 1024]), phase


def lone_chirp_left(table, time_bandwidth, r, seed):
    rng = np.random.default_rng(seed)
    signal = gen_cases.chirp(1024, 200, r, 6000, rng.uniform(0, 2 * math.pi), None, time_bandwidth)
    detector = configure(table=table)
    detector.push(*quantize(signal))
    before, after = detector.trace[0]["energy"]
    assert [(c["r"], c["tau"]) for c in detector.trace[0]["first"]] == [(r, 200)]
    return after / before


# A time-bandwidth product other than 1 modulo 8 leaves a constant phase that only PHASE removes. Without it,
# the chirp is regenerated PHASE steps off and 4 sin^2(pi PHASE / 1024) of its energy is left.
@pytest.mark.parametrize("time_bandwidth", [220, 250, 253, 257])
def test_phase_cancels_any_time_bandwidth(time_bandwidth):
    table = replicas.table(time_bandwidth)
    for r in (0, 8):
        with_phase = lone_chirp_left(table, time_bandwidth, r, 50 + r)
        without = lone_chirp_left([words[:7] for words in table], time_bandwidth, r, 50 + r)
        expected = 4 * math.sin(math.pi * table[r][7] / 1024) ** 2
        print("TB %d replica %d: PHASE %d, energy left %.2e, without PHASE %.4f (expected %.4f)" % (
            time_bandwidth, r, table[r][7], with_phase, without, expected))
        assert with_phase < 1e-4
        assert abs(without - expected) < 0.03 * expected + 2e-5
        assert without > 0.5 or time_bandwidth % 8 == 1


# PHASE from the matched gain against the closed form, for chirps of any sweep, centre and length
def test_phase_from_gain_and_closed_form_agree():
    rng = np.random.default_rng(17)
    apart = 0
    trials = 400
    for trial in range(trials):
        length = int(rng.integers(480, 513))
        bandwidth = rng.uniform(0.3, 0.6)
        centre = rng.uniform(bandwidth / 2 - 0.45, 0.45 - bandwidth / 2)
        sign = 1 if trial % 2 == 0 else -1
        words = replicas.chirp_entry(sign * bandwidth / (2 * length), centre - sign * bandwidth / 2, length)
        gain = replicas.matched_gain(words)
        exp, mant = ctd_model.fword(words[6])
        assert abs(np.angle(gain)) < HALF_STEP, trial
        assert abs(mant * 2.0 ** (exp - 15) * abs(gain) / 2 ** 30 - 1) < 2 ** -16, trial

        # The closed form gives the gain's value or one step from it
        step = (words[7] - replicas.closed_form_phase(words) + 512) % 1024 - 512
        assert abs(step) <= 1, trial
        apart += step != 0
    print("%d chirps: closed form one step from the gain for %d" % (trials, apart))
    assert apart < trials // 5


# Detection of lone chirps
@pytest.mark.parametrize("r", range(12))
def test_lone_chirp_one_record_at_its_time(r):
    rng = np.random.default_rng(20 + r)
    start = 37 * r + 60
    signal = gen_cases.chirp(1536, start, r, 3000, rng.uniform(0, 2 * math.pi))
    signal += 100 * (rng.normal(size=1536) + 1j * rng.normal(size=1536))
    detector = configure()
    detector.push(*quantize(signal))
    found = detections(detector)
    print("replica %d at %d: %s" % (r, start, [(f["r"], f["t"]) for f in found]))
    assert [(f["r"], f["t"], f["search"]) for f in found] == [(r, start, 0)]


def test_chirps_at_minus_7_db_detected():
    rng = np.random.default_rng(40)
    sigma = 1000
    amplitude = math.sqrt(2 * sigma * sigma * 10 ** -0.7)
    for r in range(12):
        start = int(rng.integers(0, 500))
        signal = gen_cases.chirp(1536, start, r, amplitude, rng.uniform(0, 2 * math.pi))
        signal += sigma * (rng.normal(size=1536) + 1j * rng.normal(size=1536))
        detector = configure()
        detector.push(*quantize(signal))
        assert [(f["r"], f["t"]) for f in detections(detector)] == [(r, start)], r


def test_noise_gives_no_record():
    rng = np.random.default_rng(41)
    total = 8 * 512
    detector = configure()
    detector.push(*quantize(1000 * (rng.normal(size=total) + 1j * rng.normal(size=total))))
    assert detector.blocks == 8 and len(detector.trace) == 7
    assert detector.records == []


# Canceller and re-search
def test_canceller_removes_matched_chirp():
    rng = np.random.default_rng(42)
    for r in (2, 9):
        detector = configure()
        detector.push(*quantize(gen_cases.chirp(1024, 200, r, 6000, rng.uniform(0, 2 * math.pi))))
        before, after = detector.trace[0]["energy"]
        print("replica %d: energy left %.2e" % (r, after / before))
        assert after < 1e-3 * before


def carried_case(search_samples):
    rng = np.random.default_rng(44)
    signal = gen_cases.chirp(2048, 490, 2, 6000, rng.uniform(0, 2 * math.pi))
    signal += 40 * (rng.normal(size=2048) + 1j * rng.normal(size=2048))
    detector = configure()
    detector.search_samples = search_samples
    samples_re, samples_im = quantize(signal)
    return detector, samples_re, samples_im


def test_carried_guards_cleared_when_idle_and_disabled():
    detector, samples_re, samples_im = carried_case(0)
    detector.push(samples_re[:1024], samples_im[:1024])
    assert [(c["r"], c["tau"]) for c in detector.carried] == [(2, -22)]
    detector.write(0, 2)
    assert detector.carried == []

    # A disable while the search runs clears the guards only once the search has ended
    detector, samples_re, samples_im = carried_case(300)
    detector.push(samples_re[:1024], samples_im[:1024])
    detector.write(0, 2)
    detector.write(0x008, 0)
    assert detector.thresh == gen_cases.THRESH
    detector.push(samples_re[1024:1200], samples_im[1024:1200])
    assert detector.busy() and len(detector.carried) == 1
    detector.write(0, 3)
    detector.push(samples_re[1200:1400], samples_im[1200:1400])
    assert not detector.busy() and len(detector.carried) == 1
    detector.write(0, 2)
    assert detector.carried == []


def test_carried_guards_cleared_by_skipped_block():
    detector, samples_re, samples_im = carried_case(600)
    detector.push(samples_re[:1024], samples_im[:1024])
    assert len(detector.carried) == 1
    detector.push(samples_re[1024:1536], samples_im[1024:1536])
    assert detector.skipped == 1 and detector.counters()[0x014] == 1
    assert len(detector.trace) == 1 and detector.carried == []
    detector.push(samples_re[1536:], samples_im[1536:])
    print("skipped %d, searches %d" % (detector.skipped, len(detector.trace)))
    assert detector.skipped == 1 and len(detector.trace) == 2


def test_research_finds_weak_chirp():
    rng = np.random.default_rng(43)
    signal = gen_cases.chirp(1536, 120, 8, 8000, rng.uniform(0, 2 * math.pi))
    signal += gen_cases.chirp(1536, 330, 1, 800, rng.uniform(0, 2 * math.pi))
    signal += 40 * (rng.normal(size=1536) + 1j * rng.normal(size=1536))
    detector = configure()
    detector.push(*quantize(signal))
    assert [(f["r"], f["t"], f["search"]) for f in detections(detector)] == [(8, 120, 0), (1, 330, 1)]


def test_canceller_keeps_rounded_gain():
    detector = configure()
    detector.table[0][6] = (0xF2 << 16) | 0xFFFF
    detector.ring_re[:] = 0
    detector.ring_im[:] = 0

    # Start the chirp at phase 0, where g(0) = 32767
    detector.table[0][7] = 0

    # G.re = 16384 * 0xFFFF rounds up to 32768 at k = 15, and sh = 15 subtracts the chirp itself
    detector.cancel(0, [{"r": 0, "tau": 0, "i": 16384, "q": 0, "e": 14}])
    chirp_re, chirp_im = ctd_model.replica_chirp(detector.table[0])
    length = len(chirp_re)
    assert detector.ring_re[0] == -32767
    assert list(detector.ring_re[:length]) == list(-chirp_re)
    assert list(detector.ring_im[:length]) == list(-chirp_im)
    assert not detector.ring_re[length:].any() and not detector.ring_im[length:].any()


def test_canceller_sample_count():
    detector = configure()
    detector.ring_re[:] = 0
    detector.ring_im[:] = 0
    candidate = {"r": 3, "tau": 500, "i": 20000, "q": -7000, "e": 10}

    # L = 0 changes nothing
    detector.table[3][5] = 0
    detector.cancel(0, [candidate])
    assert not detector.ring_re.any() and not detector.ring_im.any()

    # L = 1023 stops at the end of the window, 524 samples after lag 500
    detector.table[3][5] = 1023
    detector.cancel(0, [candidate])
    changed = np.nonzero(detector.ring_re | detector.ring_im)[0]
    print("L 1023 at lag 500: samples %d to %d changed" % (changed.min(), changed.max()))
    assert changed.min() >= 500 and changed.max() == 1023
    assert not detector.ring_re[1024:].any() and not detector.ring_im[1024:].any()


# Peak picker list rules
def peak(r, tau, key):
    return {"r": r, "tau": tau, "key": key}


def taus(entries):
    return [entry["tau"] for entry in entries]


def test_picker_guards_and_list_order():
    entries = []
    ctd_model.offer(entries, [], peak(0, 100, 50))
    ctd_model.offer(entries, [], peak(5, 128, 40))
    assert taus(entries) == [100]
    ctd_model.offer(entries, [], peak(5, 129, 40))
    ctd_model.offer(entries, [], peak(6, 100, 10))
    ctd_model.offer(entries, [], peak(1, 300, 10))
    assert taus(entries) == [100, 129, 100, 300]

    # Full list: the last of the equal weakest entries is replaced in place
    ctd_model.offer(entries, [], peak(3, 200, 20))
    assert taus(entries) == [100, 129, 100, 200]

    # Guard entries suppress whatever their score
    ctd_model.offer(entries, [peak(3, -4, 0)], peak(4, 8, 99))
    assert taus(entries) == [100, 129, 100, 200]

    # A stronger peak removes every weaker entry within its guard, the list closes up and the peak goes last
    ctd_model.offer(entries, [], peak(0, 104, 60))
    assert taus(entries) == [100, 200, 104]
    ctd_model.offer(entries, [], peak(7, 400, 10))
    assert taus(entries) == [100, 200, 104, 400]
    ctd_model.offer(entries, [], peak(2, 450, 15))
    assert taus(entries) == [100, 200, 104, 450]
    ctd_model.offer(entries, [], peak(9, 300, 15))
    assert taus(entries) == [300, 200, 104, 450]


def test_picker_event_order():
    order = sorted(range(520), key=ctd_model.event_order)
    assert order[:6] == [0, 1, 257, 513, 2, 258]
    assert order[19:24] == [7, 263, 519, 8, 264]
    assert order[-5:] == [510, 255, 511, 256, 512]

    # Lag 256 is taken last, when 248 is there to drop it, so it never suppresses 264
    for peaks, expected in (([(248, 3), (256, 2), (264, 1)], [264, 248]),
                            ([(507, 3), (512, 2), (517, 1)], [517, 507])):
        entries = []
        for tau, key in sorted(peaks, key=lambda p: ctd_model.event_order(p[0])):
            ctd_model.offer(entries, [], peak(0, tau, key))
        assert taus(entries) == expected


# ID decoder
def feed(detector, hits):
    for t, r in hits:
        detector.detect({"tau": t, "r": r, "search": 0, "score_exp": 0, "score_mant": 0x8000}, 0)


def test_decoder_ids_failures_and_expiry():
    idtab = [0] * 16
    idtab[3] = 0x8000F005
    idtab[9] = 0x80000000
    detector = configure(interval=300, count_n=4, tolerance=2, idtab=idtab)
    feed(detector, [(1000, 0), (1301, 7), (1599, 1), (1900, 7)])
    feed(detector, [(5000, 2), (5302, 8), (5604, 8), (5906, 2)])
    feed(detector, [(9000, 3), (9303, 3), (9700, 3), (10000, 3), (10300, 3)])
    records = [gen_cases.decode(r) for r in detector.records]
    ids = [(f["index"], f["t"], f["code"], f["dil"], f["count"]) for f in records if f["kind"] == "id"]
    assert ids == [(3, 1000, 0b0101, 0, 4)]
    assert [f["kind"] for f in records[:5]] == ["det"] * 4 + ["id"]
    assert detector.dec_fail == 1
    assert sum(track is not None for track in detector.tracks) == 1

    # A count outside 4 to 16 is taken as 16
    detector.write(0, 0)
    detector.write(0x010, 20 | (2 << 8))
    detector.write(0, 3)
    feed(detector, [(20000 + 300 * n, 0) for n in range(16)])
    last = gen_cases.decode(detector.records[-1])
    assert (last["kind"], last["index"], last["count"], last["code"], last["t"]) == ("id", 9, 16, 0, 20000)


def test_decoder_count_wrap_and_untracked():
    idtab = [0x80000000] + [0] * 15
    detector = configure(interval=300, count_n=8, tolerance=2, idtab=idtab)

    # Lowering N past a track's count frees the track, so the next chirps start their own
    feed(detector, [(1000 + 300 * n, 0) for n in range(5)])
    detector.write(0, 0)
    detector.write(0x010, 4 | (2 << 8))
    detector.write(0, 3)
    assert detector.tracks == [None] * ctd_model.TRACKS
    feed(detector, [(2500 + 300 * n, 0) for n in range(4)])
    last = gen_cases.decode(detector.records[-1])
    assert (last["kind"], last["count"], last["t"]) == ("id", 4, 2500)

    # Times wrap at 2^32, so a track runs across the wrap
    detector.write(0, 0)
    detector.write(0x010, 8 | (2 << 8))
    detector.write(0, 3)
    for n in range(4):
        detector.detect({"tau": 0, "r": 1, "search": 0, "score_exp": 0, "score_mant": 0x8000},
                        (0xFFFFFF00 + 300 * n) & 0xFFFFFFFF)
    track = detector.tracks[0]
    assert (track["count"], track["first_t"], track["last_t"]) == (4, 0xFFFFFF00, 0x284)

    # With every track busy a detection is not tracked, and single still sends its record
    feed(detector, [(10000, 3), (10100, 3), (10150, 3), (10175, 3)])
    assert [track["first_t"] for track in detector.tracks] == [10000, 10100, 10150, 10175]
    count = len(detector.records)
    feed(detector, [(10200, 3)])
    assert len(detector.records) == count + 1
    assert gen_cases.decode(detector.records[-1])["t"] == 10200
    assert [track["last_t"] for track in detector.tracks] == [10000, 10100, 10150, 10175]


def test_decoder_settings_free_tracks():
    detector = configure(interval=300, count_n=8, tolerance=2)
    feed(detector, [(1000, 0), (1300, 0), (1400, 10)])
    assert sum(track is not None for track in detector.tracks) == 2

    # Refused while enabled, accepted while disabled
    detector.write(0x00C, 300)
    detector.write(0x010, 8 | (2 << 8))
    assert sum(track is not None for track in detector.tracks) == 2
    detector.write(0, 2)
    detector.write(0x008, 0)
    assert sum(track is not None for track in detector.tracks) == 2
    detector.write(0x00C, 300)
    assert detector.tracks == [None] * ctd_model.TRACKS

    detector.write(0, 3)
    feed(detector, [(6000, 1)])
    detector.write(0, 2)
    detector.write(0x010, 8 | (2 << 8))
    assert detector.tracks == [None] * ctd_model.TRACKS


def test_fifo_drops_when_full_at_cycle_start():
    fifo = ctd_model.RecordFifo()
    for n in range(8):
        assert fifo.cycle(n, ready=False) is None
    assert fifo.dropped == 0

    # A record that meets eight held ones is dropped, also when one leaves in that cycle
    assert fifo.cycle(8, ready=True) == 0
    assert fifo.dropped == 1 and fifo.held == [1, 2, 3, 4, 5, 6, 7]
    assert fifo.cycle(9, ready=False) is None
    assert fifo.dropped == 1 and fifo.held == [1, 2, 3, 4, 5, 6, 7, 9]
    assert [fifo.cycle(None, ready=True) for _ in range(9)] == [1, 2, 3, 4, 5, 6, 7, 9, None]


def test_detection_record_fields():
    detector = configure()
    detector.detect({"tau": 5, "r": 10, "search": 1, "score_exp": -3, "score_mant": 0x9ABC}, 0x12345670)
    assert detector.records[0] == (1 << 62) | (1 << 61) | (1 << 60) | (4 << 57) | (0x7D << 48) | (0x9ABC << 32) | 0x12345675


# Testbench cases
@pytest.mark.parametrize("case", gen_cases.all_cases() + gen_cases.phase_cases(), ids=lambda c: c.name)
def test_case_behaves_as_built(case):
    started = time.time()
    detector = case.run()
    elapsed = time.time() - started
    print("%s: %d records in %.2f s" % (case.name, len(detector.records), elapsed))
    assert gen_cases.check(case, detector) == []
    assert elapsed < 30


def test_case_files_are_current():
    for case in gen_cases.all_cases() + gen_cases.phase_cases():
        detector = case.run()
        for filename, lines in gen_cases.files(case, detector).items():
            path = gen_cases.CASES_DIR / case.name / filename
            assert path.exists(), path
            assert path.read_text() == "\n".join([gen_cases.HEADER] + lines) + "\n", path


def test_case_indexes_are_current(capsys):
    stale = gen_cases.write_set(gen_cases.all_cases(), gen_cases.CASES_DIR, "index.txt", True)
    stale |= gen_cases.write_set(gen_cases.phase_cases(), gen_cases.CASES_DIR, gen_cases.PHASE_INDEX, True)
    assert not stale, capsys.readouterr().out


# With PHASE the strong chirp leaves about the weak one's energy (1% of E_w). Without the PHASE writes it is
# subtracted half a turn off, E_w grows fourfold and the re-search finds nothing.
def test_cancel_tb253_needs_phase():
    case = gen_cases.phase_cases()[0]
    detector = case.run()
    before, after = detector.trace[0]["energy"]
    found = [(f["r"], f["t"], f["search"]) for f in detections(detector)]
    print("with PHASE: E_w %.3e -> %.3e, %s" % (before, after, found))
    assert found == [(0, 100, 0), (8, 300, 1)]
    assert after < 0.011 * before

    registers = case.registers
    case.registers = lambda: [(a, d) for a, d in registers() if not (0x100 <= a < 0x280 and a & 0x1F == 0x1C)]
    faulty = case.run()
    before, after = faulty.trace[0]["energy"]
    found = [(f["r"], f["t"], f["search"]) for f in detections(faulty)]
    print("without PHASE: E_w %.3e -> %.3e, %s" % (before, after, found))
    assert found == [(0, 100, 0)]
    assert after > 3 * before


# The fourth list write goes to slot 3. Four first-search candidates in replica order were appended in
# four inverses, so the last of them is that write.
def test_low_exponent_case_shows_slot_3_exponent(monkeypatch):
    case = [case for case in gen_cases.all_cases() if case.name == "low_exponent"][0]
    detector = case.run()
    first = detector.trace[0]["first"]
    print("first search: %s" % ", ".join("r=%d tau=%d e=%d" % (c["r"], c["tau"], c["e"]) for c in first))
    assert len(first) == 4
    assert [c["r"] for c in first] == sorted({c["r"] for c in first})
    assert not first[3]["e"] & 8

    # Cancel the slot 3 candidate with exponent bit 3 set, and expect other records
    cancel = ctd_model.Detector.cancel

    def cancel_with_bit_3(self, start, candidates):
        changed = list(candidates)
        if len(changed) == 4:
            changed[3] = dict(changed[3], e=changed[3]["e"] | 8)
        cancel(self, start, changed)

    monkeypatch.setattr(ctd_model.Detector, "cancel", cancel_with_bit_3)
    faulty = case.run()
    print("records: %d, with bit 3 set: %d" % (len(detector.records), len(faulty.records)))
    assert faulty.records != detector.records


# Every case is played by some run of the sign-off bench, by name in a run's +cases= or in the bench source
def test_every_case_is_run_by_the_bench():
    root = gen_cases.CASES_DIR.parent.parent
    bench = json.loads((root / "design.json").read_text())["bench"]
    listed = set()
    for plusargs in bench["plusargs"]:
        for word in plusargs.split():
            if word.startswith("+cases="):
                listed.update(word[len("+cases="):].split(","))
    named = set()
    for path in bench["files"]:
        named.update(re.findall(r'"(\w+)"', (root / path).read_text()))
    names = {case.name for case in gen_cases.all_cases() + gen_cases.phase_cases()}
    print("cases in runs: %s" % ", ".join(sorted(listed)))
    print("cases in the bench source: %s" % ", ".join(sorted(names & named)))
    assert listed <= names, "runs name unknown cases %s" % sorted(listed - names)
    assert names <= listed | named, "no bench run plays %s" % sorted(names - listed - named)
