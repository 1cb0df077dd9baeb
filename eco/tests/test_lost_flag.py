# Lost-record flag in the reference model

import os
import pathlib
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
MODEL_DIR = pathlib.Path(os.environ.get("LOST_MODEL_DIR", ROOT / "build/eco/src/model"))
sys.path.insert(0, str(MODEL_DIR))

import ctd_model  # noqa: E402
import gen_cases  # noqa: E402

STATUS = 0x004
DROPPED = 0x018
LOST = 4

CLEARING = [0x00000004, 0xFFFFFFFF, 0x00000007]
LEAVING = [0x00000000, 0xFFFFFFFB, 0x00000003]


def noise(count, seed=1):
    rng = np.random.default_rng(seed)
    return (np.round(rng.normal(scale=200, size=count)).astype(np.int64),
            np.round(rng.normal(scale=200, size=count)).astype(np.int64))


def flagged(**options):
    detector = ctd_model.Detector(lost_flag=True, **options)
    detector.drop()
    assert detector.lost
    return detector


def busy_detector():
    # Start a search that outlasts two blocks, with the detector enabled
    detector = ctd_model.Detector(search_samples=1200, lost_flag=True)
    detector.write(0x008, 0x7F0000)
    detector.write(0x000, 1)
    samples_re, samples_im = noise(2048)
    detector.push(samples_re, samples_im)
    assert detector.busy() and detector.primed()
    return detector


def test_model_has_the_lost_flag():
    print("model from", MODEL_DIR)
    assert pathlib.Path(ctd_model.__file__).resolve().parent == MODEL_DIR.resolve()
    assert pathlib.Path(gen_cases.__file__).resolve().parent == MODEL_DIR.resolve()


# Release 1.4 behaviour is the default
def test_default_detector_has_no_flag():
    detector = ctd_model.Detector()
    detector.drop()
    assert detector.counters()[DROPPED] == 1
    assert detector.status() & LOST == 0
    detector.write(STATUS, 0xFFFFFFFF)
    assert detector.status() == 0 and detector.counters()[DROPPED] == 1


def test_default_detector_writes_the_release_cases():
    for case in gen_cases.all_cases():
        detector = case.run()
        for filename, lines in gen_cases.files(case, detector).items():
            path = ROOT / "tests/cases" / case.name / filename
            assert path.read_text() == "\n".join([gen_cases.HEADER] + lines) + "\n", path
        print("%s: case files unchanged" % case.name)


# Set, clear and keep
def test_drop_sets_the_flag():
    detector = ctd_model.Detector(lost_flag=True)
    assert detector.status() == 0
    detector.drop()
    print("status after a drop: %d" % detector.status())
    assert detector.status() == LOST
    assert detector.counters()[DROPPED] == 1


@pytest.mark.parametrize("data", CLEARING, ids=lambda d: "%08x" % d)
def test_write_one_clears(data):
    detector = flagged()
    detector.write(STATUS, data)
    assert detector.status() == 0
    assert detector.counters()[DROPPED] == 1


@pytest.mark.parametrize("data", LEAVING, ids=lambda d: "%08x" % d)
def test_write_zero_leaves(data):
    detector = flagged()
    detector.write(STATUS, data)
    assert detector.status() == LOST


def test_clear_while_enabled_and_busy():
    detector = busy_detector()
    detector.drop()
    assert detector.status() == 1 | 2 | LOST
    detector.write(STATUS, LOST)
    assert detector.status() == 1 | 2
    assert detector.ctrl == 1 and detector.thresh == 0x7F0000


def test_dropped_clear_leaves_the_flag():
    detector = flagged()
    detector.write(DROPPED, 0xFFFFFFFF)
    assert detector.counters()[DROPPED] == 0
    assert detector.status() == LOST


def test_other_writes_leave_the_flag():
    detector = flagged()
    for address in (0x000, 0x008, 0x014, 0x01C, 0x020, 0x024, 0x028, 0x104, 0x404):
        detector.write(address, 0xFFFFFFFF)
        assert detector.lost, "write to %03x cleared the flag" % address


def test_core_reset_clears():
    detector = flagged()
    detector.reset()
    assert detector.status() == 0
    detector.drop()
    assert detector.status() == LOST


# Drops while DROPPED is saturated
def test_drop_at_saturation_sets_the_flag():
    detector = ctd_model.Detector(lost_flag=True)
    for _ in range(0xFFFF):
        detector.drop()
    detector.write(STATUS, LOST)
    assert detector.counters()[DROPPED] == 0xFFFF and not detector.lost
    detector.drop()
    assert detector.counters()[DROPPED] == 0xFFFF and detector.lost


# Requests in one core cycle
def test_drop_meets_clearing_write():
    for before in (False, True):
        detector = ctd_model.Detector(lost_flag=True)
        detector.lost = before
        detector.register_cycle(drop=True, address=STATUS, data=LOST)
        print("flag %d before, drop and clear in one cycle: status %d" % (before, detector.status()))
        assert detector.status() == LOST
        assert detector.counters()[DROPPED] == 1


def test_drop_meets_dropped_clear():
    detector = ctd_model.Detector(lost_flag=True)
    detector.dropped = 5
    detector.register_cycle(drop=True, address=DROPPED, data=0)
    assert detector.counters()[DROPPED] == 0
    assert detector.status() == LOST


def test_drop_meets_other_counter_clear():
    detector = ctd_model.Detector(lost_flag=True)
    detector.skipped = 3
    detector.register_cycle(drop=True, address=0x014, data=0)
    assert detector.skipped == 0 and detector.counters()[DROPPED] == 1
    assert detector.status() == LOST


def test_cycles_without_a_drop():
    detector = flagged()
    detector.register_cycle()
    assert detector.status() == LOST
    detector.register_cycle(address=STATUS, data=LOST)
    assert detector.status() == 0
    detector.register_cycle(drop=True)
    assert detector.status() == LOST and detector.counters()[DROPPED] == 2
