"""Model cases for the 153.6 MHz grade: the accumulator clamp and the distance scale."""

from pathlib import Path

import numpy as np
import pytest

import gen_cases
import pimd_model as model
from pimd_model import Settings

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
TOP = model.INT32_MAX
BOTTOM = model.INT32_MIN


# Accumulator clamp (review finding G-3)
# A clamp that resolved a cycle late would end the first two rows at 2^31 - 10 and
# -(2^31 - 10) with the overflow bit clear.

@pytest.mark.parametrize("start, steps, value, overflow", [
    ((1 << 31) - 10, [20, -20], (1 << 31) - 21, True),
    (-(1 << 31) + 10, [-20, 20], -(1 << 31) + 20, True),
    ((1 << 31) - 10, [9, -20], (1 << 31) - 21, False),
    (-(1 << 31) + 10, [-10, 20], -(1 << 31) + 20, False),
])
def test_clamp_resolves_with_its_addition(start, steps, value, overflow):
    sums, flag = model.saturating_sum(np.array([[start] + steps], dtype=np.int64))
    assert sums[0] == value
    assert flag is overflow


# The windows of the lane's unit bench, as runs of (count, receive, basis). Each brings
# an accumulator to 10 inside a limit, and the last two samples cross it and come back.
LANE_WINDOWS = {
    "I high and Q low clamp": (
        [(1, (10, 0), (-1, -1)), (512, (-2048, 0), (-2048, -2048)),
         (1, (20, 0), (1, 1)), (1, (-20, 0), (1, 1))],
        (TOP - 20, BOTTOM + 20, True)),
    "I low and Q high clamp": (
        [(1, (-1024, 0), (1024, 1024)), (1, (10, 0), (1, 1)), (512, (-2048, 0), (2047, 2047)),
         (1, (-20, 0), (1, 1)), (1, (20, 0), (1, 1))],
        (BOTTOM + 20, TOP - 20, True)),
    "I alone clamps": (
        [(1, (10, 0), (-1, 0)), (512, (-2048, 0), (-2048, 0)),
         (1, (20, 0), (1, 0)), (1, (-20, 0), (1, 0))],
        (TOP - 20, 0, True)),
    "I alone reaches 2^31 - 1": (
        [(1, (10, 0), (-1, 0)), (512, (-2048, 0), (-2048, 0)),
         (1, (9, 0), (1, 0)), (1, (-20, 0), (1, 0))],
        (TOP - 20, 0, False)),
    "Q alone clamps": (
        [(1, (0, -1024), (1024, 0)), (1, (0, 10), (1, 0)), (512, (0, -2048), (2047, 0)),
         (1, (0, -20), (1, 0)), (1, (0, 20), (1, 0))],
        (0, BOTTOM + 20, True)),
    "Q alone reaches -2^31": (
        [(1, (0, -1024), (1024, 0)), (1, (0, 10), (1, 0)), (512, (0, -2048), (2047, 0)),
         (1, (0, -10), (1, 0)), (1, (0, 20), (1, 0))],
        (0, BOTTOM + 20, False)),
}


def window(runs):
    receive = np.concatenate([np.tile(sample, (count, 1)) for count, sample, _ in runs])
    basis = np.concatenate([np.tile(sample, (count, 1)) for count, _, sample in runs])
    return receive.astype(np.int64)[None], basis.astype(np.int64)


@pytest.mark.parametrize("name", LANE_WINDOWS)
def test_lane_bench_windows(name):
    runs, expected = LANE_WINDOWS[name]
    receive, basis = window(runs)
    acc_i, acc_q, overflow = model.correlate(receive, basis)
    assert (int(acc_i[0]), int(acc_q[0]), overflow) == expected

    # every lag of the window stands 10 inside its limit before the last two samples
    before_i, before_q, before_overflow = model.correlate(receive[:, :-2], basis[:-2])
    assert {abs(int(before_i[0])), abs(int(before_q[0]))} - {0} == {(1 << 31) - 10}
    assert not before_overflow


# Distance at 153.6 MHz (review finding G-4)
# One sample of round-trip delay on a feeder of velocity factor 0.88 is 0.88 c T / 2.
# VELOCITY holds it in millimetres.

VELOCITY_FACTOR = 0.88
LIGHT_M_PER_S = 299_792_458
GRADE_VELOCITY = 859


def metres_per_lag(clock_hz):
    return VELOCITY_FACTOR * LIGHT_M_PER_S / clock_hz / 2


def test_velocity_constants():
    assert round(1000 * metres_per_lag(122.88e6)) == 1073
    assert round(1000 * metres_per_lag(153.6e6)) == GRADE_VELOCITY
    assert round(1000 * metres_per_lag(1 / 6.510e-9)) == GRADE_VELOCITY


def test_span_of_512_samples():
    assert 549 < 512 * metres_per_lag(122.88e6) < 550
    assert 439 < 512 * metres_per_lag(153.6e6) < 440
    assert 512 * GRADE_VELOCITY < 1 << 26


def test_source_at_lag_511():
    tx = gen_cases.composite(seed=5)
    rx = gen_cases.receive(tx, [(511, 0.3 + 0.2j)], noise_rms=40, seed=6)
    run = model.measure(model.capture(gen_cases.samples_of(tx, rx)), Settings(600, 600, 1, GRADE_VELOCITY))
    assert run.hits == [127]
    assert [source.lag for source in run.sources] == [511]

    distance = run.sources[0].distance
    assert distance == run.source_words(0)[2] == 438_949
    assert abs(distance / 1000 - 511 * metres_per_lag(153.6e6)) < 0.5


def read_case(name):
    directory = CASES / name
    rows = [int(line, 16) for line in (directory / "samples.hex").read_text().split()]
    samples = np.array([[(row >> shift) & 0xFFFF for shift in (48, 32, 16, 0)] for row in rows],
                       dtype=np.int64)
    samples = np.where(samples >= 1 << 15, samples - (1 << 16), samples)
    settings = [int(word, 16) for word in (directory / "settings.hex").read_text().split()]
    words = [int(word, 16) for word in (directory / "expected.hex").read_text().split()]
    reads = list(zip(words[0::2], words[1::2]))
    assert reads[-1] == (0xFFFFFFFF, 0)
    return samples, settings, reads[:-1]


# The grade's testbench measures these cases with the grade's velocity and takes every
# other result word from the case's expected file.
@pytest.mark.parametrize("name, distances", [
    ("late_and_early", [429_500, 17_180]),
    ("workload", [31_783, 183_826, 351_331]),
])
def test_case_at_grade_velocity(name, distances):
    samples, settings, case_reads = read_case(name)
    run = model.measure(model.capture(samples), Settings(*settings[:3], GRADE_VELOCITY))
    assert [source.distance for source in run.sources] == distances
    assert [source.distance for source in run.sources] == [source.lag * GRADE_VELOCITY for source in run.sources]

    distance_words = {0x108 + 16 * k for k in range(len(run.sources))}
    reads = run.expected_reads()
    assert [address for address, _ in reads] == [address for address, _ in case_reads]
    for (address, value), (_, case_value) in zip(reads, case_reads):
        if address in distance_words:
            lag = run.source_words((address - 0x108) // 16)[0] & 0x3FF
            assert (value, case_value) == (lag * GRADE_VELOCITY, lag * settings[3])
        else:
            assert value == case_value, hex(address)
