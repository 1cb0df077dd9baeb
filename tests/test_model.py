# Checks of the detector reference model

import math
import pathlib
import sys
import time

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import ctd_model  # noqa: E402
import gen_cases  # noqa: E402
import replicas  # noqa: E402

TABLE = replicas.table()


def configure(interval=256, count_n=4, tolerance=4, idtab=None, thresh=gen_cases.THRESH):
    detector = ctd_model.Detector()
    for r, words in enumerate(TABLE):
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
        assert abs(math.degrees(np.angle(gain))) < 2, r
        assert abs(recip * gain.real / 2 ** 30 - 1) < 1e-4, r
        assert ctd_model.signed(words[4], 10) < ctd_model.signed(words[4] >> 16, 10)
        assert 480 <= words[5] <= 512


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


def test_research_finds_weak_chirp():
    rng = np.random.default_rng(43)
    signal = gen_cases.chirp(1536, 120, 8, 8000, rng.uniform(0, 2 * math.pi))
    signal += gen_cases.chirp(1536, 330, 1, 800, rng.uniform(0, 2 * math.pi))
    signal += 40 * (rng.normal(size=1536) + 1j * rng.normal(size=1536))
    detector = configure()
    detector.push(*quantize(signal))
    assert [(f["r"], f["t"], f["search"]) for f in detections(detector)] == [(8, 120, 0), (1, 330, 1)]


def test_canceller_saturates_rounded_gain():
    detector = configure()
    detector.table[0][6] = (0xF2 << 16) | 0xFFFF
    detector.ring_re[:] = 0
    detector.ring_im[:] = 0

    # G.re = 16384 * 0xFFFF rounds up to 32768 at k = 15 and is held at 32767, so sh = 15
    detector.cancel(0, [{"r": 0, "tau": 0, "i": 16384, "q": 0, "e": 14}])
    chirp_re, chirp_im = ctd_model.replica_chirp(detector.table[0])
    assert detector.ring_re[0] == -32766
    assert list(detector.ring_re[:64]) == list(ctd_model.sat16(-ctd_model.rnd(32767 * chirp_re[:64], 15)))
    assert list(detector.ring_im[:64]) == list(ctd_model.sat16(-ctd_model.rnd(32767 * chirp_im[:64], 15)))


# Peak picker list rules
def peak(r, tau, key):
    return {"r": r, "tau": tau, "key": key}


def taus(slots):
    return [entry and entry["tau"] for entry in slots]


def test_picker_guards_and_slots():
    slots = [None] * 4
    ctd_model.offer(slots, [], peak(0, 100, 50))
    ctd_model.offer(slots, [], peak(5, 128, 40))
    assert taus(slots) == [100, None, None, None]
    ctd_model.offer(slots, [], peak(5, 129, 40))
    ctd_model.offer(slots, [], peak(6, 100, 10))
    ctd_model.offer(slots, [], peak(1, 300, 10))
    assert taus(slots) == [100, 129, 100, 300]

    # Full list: the last of the equal weakest entries is replaced
    ctd_model.offer(slots, [], peak(3, 200, 20))
    assert taus(slots) == [100, 129, 100, 200]

    # Guard entries suppress whatever their score
    ctd_model.offer(slots, [peak(3, -4, 0)], peak(4, 8, 99))
    assert taus(slots) == [100, 129, 100, 200]

    # A stronger peak removes every weaker entry within its guard and takes the lowest free slot
    ctd_model.offer(slots, [], peak(0, 104, 60))
    assert taus(slots) == [104, None, 100, 200]
    assert sorted(range(520), key=ctd_model.event_order)[:4] == [0, 256, 512, 1]
    assert sorted(range(520), key=ctd_model.event_order)[-2:] == [255, 511]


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


def test_detection_record_fields():
    detector = configure()
    detector.detect({"tau": 5, "r": 10, "search": 1, "score_exp": -3, "score_mant": 0x9ABC}, 0x12345670)
    assert detector.records[0] == (1 << 62) | (1 << 61) | (1 << 60) | (4 << 57) | (0x7D << 48) | (0x9ABC << 32) | 0x12345675


# Testbench cases
@pytest.mark.parametrize("case", gen_cases.all_cases(), ids=lambda c: c.name)
def test_case_behaves_as_built(case):
    started = time.time()
    detector = case.run()
    elapsed = time.time() - started
    print("%s: %d records in %.2f s" % (case.name, len(detector.records), elapsed))
    assert gen_cases.check(case, detector) == []
    assert elapsed < 30


def test_case_files_are_current():
    for case in gen_cases.all_cases():
        detector = case.run()
        for filename, lines in gen_cases.files(case, detector).items():
            path = gen_cases.CASES_DIR / case.name / filename
            assert path.exists(), path
            assert path.read_text() == "\n".join([gen_cases.HEADER] + lines) + "\n", path
