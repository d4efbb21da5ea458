import filecmp
import os
import sys

import pytest

from accuracy import LIMIT, line_accuracy
from line_design import SAMPLE_RATE, design_line
from make_cases import main as make_cases_main
from mbf_model import (
    POINTER_MAX, RATE_MAX, BeamEntry, ModelError, WindowReport, adc_sample, check_signed,
    check_window, element_position, interpolate, lfsr_seed, lfsr_step, load_state, pointer_trace, run_case,
    spread, step,
)

CASES = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")


# STIMULUS
def test_stimulus_constant_seeds():
    assert adc_sample(5, 17, 1) == 2047
    assert adc_sample(-3, 0, 2) == -2048


def test_stimulus_wraps_negative_index():
    assert adc_sample(-1, 9, 77) == adc_sample(0xFFFFFFFF, 9, 77)
    values = {adc_sample(s, 3, 1234) for s in range(4096)}
    assert min(values) >= -2048 and max(values) <= 2047 and len(values) > 1000


# TABLE AND ENGINE
def test_entry_layout():
    entry = BeamEntry(seed=0xBEEF, sx=-1, sy=5, k0=-512, k1=511, k2=-128)
    word = entry.pack()
    assert word & 0xFFFF == 0xBEEF
    assert (word >> 16) & 0x3FF == 0x3FF
    assert (word >> 56) & 0xFF == 0x80
    assert BeamEntry.unpack(word) == entry
    with pytest.raises(ModelError):
        BeamEntry(sx=512).pack()


def test_element_map():
    assert element_position(0, 0, 0) == (-31, -31)
    assert element_position(7, 3, 31) == (31, 31)
    assert element_position(2, 3, 31) == (-1, -1)
    r2 = {x * x + y * y for d in range(8) for p in range(4) for e in range(32)
          for x, y in [element_position(d, p, e)]}
    assert min(r2) == 2 and max(r2) == 1922


def test_focus_weight():
    # d2 is 1920 at the centre and 0 at the corners
    state = load_state(BeamEntry(k0=1, k1=-1, k2=1), 2, 3, 31)
    assert (state.pointer, state.rate, state.change) == (1920 * 2**12, -1920 * 2, 1920)
    for die, p, e in ((0, 0, 0), (1, 3, 3), (6, 0, 28), (7, 3, 31)):
        state = load_state(BeamEntry(k0=511, k1=-512, k2=127), die, p, e)
        assert (state.pointer, state.rate, state.change) == (0, 0, 0) and not state.load_clamped


def test_load_extremes():
    for die in range(8):
        for p in range(4):
            for e in range(32):
                for k1, k2 in ((-512, -128), (511, 127)):
                    state = load_state(BeamEntry(sx=-512, sy=-512, k0=511, k1=k1, k2=k2), die, p, e)
                    assert abs(state.rate) < RATE_MAX
    for p in range(4):
        for e in range(32):
            state = load_state(BeamEntry(sx=-512), 0, p, e)
            assert state.pointer == POINTER_MAX and state.load_clamped
    state = load_state(BeamEntry(k0=-1), 2, 3, 31)
    assert state.pointer == 0 and state.load_clamped


def test_designed_line_never_clamps():
    entry = design_line(0, 0, 10e-3, 346)
    assert entry.k0 >= 0 and entry.k1 <= 0 and entry.k2 >= 0
    for die in range(8):
        for p in range(4):
            for e in range(32):
                state = load_state(entry, die, p, e)
                pointers, saturated = pointer_trace(state, 345)
                assert not state.load_clamped and not any(saturated)


def test_step_bounds():
    assert step(POINTER_MAX - 5, 5, 0) == (POINTER_MAX, 5, False)
    assert step(POINTER_MAX - 5, 6, 0) == (POINTER_MAX, 6, True)
    assert step(3, -4, 0) == (0, -4, True)
    assert step(100, RATE_MAX - 1, 1) == (100 + RATE_MAX - 1, RATE_MAX, False)
    assert step(2**25, -RATE_MAX, -1) == (2**25 - RATE_MAX, -RATE_MAX, True)


# DATAPATH
def test_number_ranges():
    assert interpolate(-2048, 2047, 7) == 8 * -2048 + 7 * 4095
    assert interpolate(-2048, -2048, 3) == -16384
    check_signed(2**20, 22, "coded")
    with pytest.raises(ModelError):
        check_signed(2**18, 19, "sum")


def test_lfsr_step():
    state = 1
    for count in range(1, 70000):
        state = lfsr_step(state)
        if state == 1:
            break
    assert count == 65535


def test_lfsr_seeding():
    assert [spread(j) for j in range(3)] == [0, 0x9E37, 0x3C6E]
    assert lfsr_seed(0, 0) == 0x8000
    for j in range(8):
        assert lfsr_seed(spread(j), j) == 0x8000
        assert lfsr_seed(spread(j) ^ 0x1234, j) == 0x1234
    for seed in range(1 << 16):
        states = {lfsr_seed(seed, j) for j in range(8)}
        assert 0 not in states and len(states) == 8, seed


def equal_code_samples(states, count=64):
    equal = 0
    for _ in range(count):
        bits = {state & 1 for state in states}
        equal += len(bits) == 1
        states = [lfsr_step(state) for state in states]
    return equal


def test_codes_rarely_agree():
    replacing = {spread(j) for j in range(8)}
    for seed in range(1 << 16):
        count = equal_code_samples([lfsr_seed(seed, j) for j in range(8)])
        # a replaced zero state is not linear in the seed, so it may add a few
        assert count <= (3 if seed in replacing else 1), seed


def test_code_check_fails_on_plain_xor():
    # seed ^ j leaves the eight states equal above bit 2, so samples 3 to 15 agree
    plain = [((0x2C5A ^ j) or 0x8000) for j in range(8)]
    assert equal_code_samples(plain) > 1


# WINDOW CHECK
def test_window_accepts_rate_bound():
    integers = [40 - i // 8 for i in range(201)]
    for group in (0, 1):
        check_window(integers, 70, group, WindowReport())


def test_window_fails_on_fast_pointer():
    # Pint falling by one every sample needs twice the fetch rate the window holds.
    integers = [50 - i for i in range(41)]
    failures = 0
    for group in (0, 1):
        try:
            check_window(integers, 70, group, WindowReport())
        except ModelError:
            failures += 1
    assert failures == 1


def test_window_fails_on_jump():
    integers = [30] * 10 + [28] * 10
    with pytest.raises(ModelError):
        check_window(integers, 70, 1, WindowReport())


# SEQUENCE
def test_start_floor_and_zero_length():
    table = [BeamEntry(seed=9, sx=-30, k0=-3)]
    raised = run_case(table, 1, 0, 12, 0, 0, 55)
    floor = run_case(table, 1, 0, 70, 1, 0, 55)
    assert raised.error == 4 and floor.error == 0
    assert len(raised.lines[0].coded) == 1
    assert raised.lines[0].coded == floor.lines[0].coded


# ACCURACY CHECK
def test_accuracy_check_fails_on_wrong_slope():
    depth = 5.0
    good = design_line(15, 0, depth, 8)
    bad = BeamEntry(sx=good.sx + 12, sy=good.sy, k0=good.k0, k1=good.k1, k2=good.k2)
    good = line_accuracy(good, 15, 0, depth, 8)
    bad = line_accuracy(bad, 15, 0, depth, 8)
    assert good["total"] / SAMPLE_RATE <= LIMIT
    assert bad["total"] / SAMPLE_RATE > LIMIT


# GENERATED CASES
def test_cases_match_generator(tmp_path):
    argv = sys.argv
    sys.argv = ["make_cases.py", "--out", str(tmp_path)]
    try:
        make_cases_main()
    finally:
        sys.argv = argv
    names = sorted(os.listdir(tmp_path))
    assert names == sorted(name for name in os.listdir(CASES) if os.path.isdir(os.path.join(CASES, name)))
    for name in names:
        files = sorted(os.listdir(tmp_path / name))
        match, mismatch, errors = filecmp.cmpfiles(tmp_path / name, os.path.join(CASES, name), files, shallow=False)
        assert not mismatch and not errors, (name, mismatch, errors)
