# Counter clear in the reference model

import os
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]
MODEL_DIR = pathlib.Path(os.environ.get("COUNTER_MODEL_DIR", ROOT / "model"))
sys.path.insert(0, str(MODEL_DIR))

import ctd_model  # noqa: E402

COUNTERS = {0x014: "skipped", 0x018: "dropped", 0x01C: "dec_fail"}


def noise(count, seed=1):
    rng = np.random.default_rng(seed)
    return (np.round(rng.normal(scale=200, size=count)).astype(np.int64),
            np.round(rng.normal(scale=200, size=count)).astype(np.int64))


def busy_detector():
    # Start a search that outlasts two blocks, so that blocks are skipped
    detector = ctd_model.Detector(search_samples=1200)
    detector.write(0x008, 0x7F0000)
    detector.write(0x000, 1)
    samples_re, samples_im = noise(2048)
    detector.push(samples_re, samples_im)
    assert detector.busy() and detector.skipped == 2
    return detector


def test_model_has_the_counter_clear():
    print("model from", MODEL_DIR)
    assert pathlib.Path(ctd_model.__file__).resolve().parent == MODEL_DIR.resolve()


def test_write_clears_each_counter_while_enabled_and_busy():
    for address, name in COUNTERS.items():
        detector = busy_detector()
        detector.dropped = 7
        detector.dec_fail = 9
        before = {other: getattr(detector, other) for other in COUNTERS.values()}
        detector.write(address, 0x12345678)
        after = {other: getattr(detector, other) for other in COUNTERS.values()}
        print("write %03x: %s -> %s" % (address, before, after))
        assert after[name] == 0
        assert all(after[other] == before[other] for other in COUNTERS.values() if other != name)
        assert detector.counters()[address] == 0


def test_counter_counts_again_after_clear():
    detector = busy_detector()
    detector.write(0x014, 0)
    samples_re, samples_im = noise(1024, seed=2)
    detector.push(samples_re, samples_im)
    assert detector.skipped == 1


def test_saturated_counter_cleared():
    detector = ctd_model.Detector()
    detector.dec_fail = 70000
    assert detector.counters()[0x01C] == 0xFFFF
    detector.write(0x01C, 0xFFFFFFFF)
    assert detector.counters()[0x01C] == 0


def test_other_writes_unchanged():
    detector = busy_detector()
    blocks = detector.blocks
    for address in (0x004, 0x020, 0x024, 0x028):
        detector.write(address, 0xFFFFFFFF)
    assert detector.blocks == blocks and detector.skipped == 2

    # Locked registers stay locked while enabled
    detector.write(0x008, 0x123)
    assert detector.thresh == 0x7F0000
