#!/usr/bin/env python3
"""Writes the vectors of the grade's own bench runs in tests/cases/grade_153/ from the reference model."""

import argparse
from pathlib import Path

import numpy as np

import gen_cases
import pimd_model as model

GRADE_VELOCITY = 859
ROOT = Path(__file__).resolve().parent.parent
LOCKED_CASES = ROOT / "tests" / "cases"
OUTPUT = ROOT / "tests" / "cases" / "grade_153"


def read_samples(name):
    rows = [int(line, 16) for line in (LOCKED_CASES / name / "samples.hex").read_text().split()]
    samples = np.array([[(row >> shift) & 0xFFFF for shift in (48, 32, 16, 0)] for row in rows],
                       dtype=np.int64)
    return np.where(samples >= 1 << 15, samples - (1 << 16), samples)


def read_settings(name):
    return [int(word, 16) for word in (LOCKED_CASES / name / "settings.hex").read_text().split()]


# Energy floor split in halves
# The workload's second source (lag 214) has a basis energy whose top 16 bits we
# copy into the floor, so the low half alone decides. One below and one above it.

def case_floor_low_half():
    samples = read_samples("workload")
    coarse_threshold, fine_threshold = read_settings("workload")[:2]
    cap = model.capture(samples)
    plain = model.measure(cap, model.Settings(coarse_threshold, fine_threshold, 1, GRADE_VELOCITY))
    energy = plain.sources[1].energy
    assert 0 < energy & 0xFFFF < 0xFFFF

    runs = []
    for floor in (energy + 1, energy - 1):
        settings = model.Settings(coarse_threshold, fine_threshold, floor, GRADE_VELOCITY)
        runs.append(model.measure(cap, settings))
    below, above = runs

    # Below: the first source is subtracted, the second is reported without subtraction
    assert [source.lag for source in below.sources] == [37, 214]
    assert [source.subtracted for source in below.sources] == [True, False] and below.low_energy
    assert below.sources[1].energy >> 16 == below.settings.energy_floor >> 16
    assert below.sources[1].amp_i == below.sources[1].amp_q == 0

    # Above: the second source is subtracted, and the third falls below on its high half
    assert [source.lag for source in above.sources] == [37, 214, 409]
    assert [source.subtracted for source in above.sources] == [True, True, False] and above.low_energy
    assert above.sources[1].energy >> 16 == above.settings.energy_floor >> 16
    assert above.sources[2].energy >> 16 < above.settings.energy_floor >> 16

    # A compare that ignored the low half would subtract the second source in both runs
    high_only = model.Settings(coarse_threshold, fine_threshold, energy & 0xFFFF0000, GRADE_VELOCITY)
    assert model.measure(cap, high_only).sources[1].subtracted

    text = (f"Floor low half: the workload capture, with the floor set to the energy of the source "
            f"at lag 214 plus one (0x{energy + 1:08X}, reported without subtraction), then by RERUN "
            f"minus one (0x{energy - 1:08X}, subtracted). The top 16 bits of floor and energy are equal.")
    return dict(samples_from="workload", runs=runs, text=text)


# Clamp and recovery of the coarse accumulators
# The decimated basis is real and positive, large up to sample 512 and random after.
# The decimated receive is -2048 (after r12) up to sample CLAMP_END and positive after.
# Every coarse lag l up to CLAMP_END - 513 sums 513 or more products of -2048 x 2045,
# saturates at -2^31 and climbs back over the last 168 + l samples. The first sum after
# the clamp is 2047 times the basis at sample CLAMP_END - l, so its bit 21 varies by lag.

CLAMP_END = 600
FULL_BASIS_END = 513


def basis_input(target):
    """The smallest transmit I (bits 15..4) whose basis reaches target, with Q at zero."""
    inputs = np.arange(2048)
    values = model.sat(model.rhe(inputs ** 3, 22), 12)
    return int(np.searchsorted(values, target))


def clamp_samples(seed=7):
    rng = np.random.default_rng(seed)
    tx = np.zeros((model.DEPTH, 2), dtype=np.int64)
    tx[:FULL_BASIS_END, 0] = 2047
    tx[FULL_BASIS_END:, 0] = [basis_input(target)
                              for target in rng.integers(600, 2046, size=model.DEPTH - FULL_BASIS_END)]
    rx = np.zeros((model.DEPTH, 2), dtype=np.int64)
    rx[:CLAMP_END, 0] = -32768
    rx[CLAMP_END:, 0] = 16 * rng.integers(1, 2048, size=model.DEPTH - CLAMP_END)
    rx[CLAMP_END, 0] = 16 * 2047

    # four equal samples make each decimated one, and capture drops the low four transmit bits
    low_bits = rng.integers(0, 16, size=(model.SAMPLES, 2))
    low_bits[:, 1] = 0
    return np.concatenate([np.repeat(tx * 16, 4, axis=0) + low_bits, np.repeat(rx, 4, axis=0)], axis=1)


def accumulate(terms, flip_bit=None):
    """Running I sum, clamped at every addition, with flip_bit of the first sum after a clamp inverted."""
    total = 0
    clamped = False
    for term in terms:
        total += term
        if total > model.INT32_MAX:
            raise AssertionError("clamp at the upper limit")
        if total < model.INT32_MIN:
            total = model.INT32_MIN
            clamped = True
            continue
        if clamped and flip_bit is not None:
            total = model.INT32_MIN + (term ^ (1 << flip_bit))
        clamped = False
    return total


def case_odd_lag_clamp():
    samples = clamp_samples()
    cap = model.capture(samples)
    run = model.measure(cap, model.Settings(0, 0xFFFFFFFF, 1, GRADE_VELOCITY))
    assert len(run.hits) == model.COARSE_LAGS and run.overflow
    assert len(run.rounds) == 1 and not run.sources

    receive = model.r12(cap.decimated_receive)
    basis = cap.decimated_basis[:model.COARSE_LENGTH]
    assert not basis[:, 1].any() and not receive[:, 1].any()
    receive = receive[:, 0]
    clamped_lags = []
    first_sum_bits = set()
    for lag in range(model.COARSE_LAGS):
        terms = (receive[lag:lag + model.COARSE_LENGTH] * basis[:, 0]).tolist()
        assert accumulate(terms) == run.coarse.acc_i[lag]
        assert run.coarse.acc_q[lag] == 0
        if np.cumsum(terms).min() < model.INT32_MIN:
            clamped_lags.append(lag)
            first_sum_bits.add((terms[CLAMP_END - lag] >> 21) & 1)

            # a lane that got bit 21 of that sum wrong would change the lag's list word
            flipped = model.power16(accumulate(terms, flip_bit=21), 0)
            assert model.coarse_word(lag, flipped) != run.coarse_list[lag]
    assert clamped_lags == list(range(CLAMP_END - FULL_BASIS_END + 1))
    assert first_sum_bits == {0, 1}
    assert all(run.coarse.acc_i[lag] > model.INT32_MIN + (1 << 27) for lag in clamped_lags)

    text = (f"Odd lag clamp: basis and receive with Q at zero. The I accumulators of coarse lags 0 to "
            f"{clamped_lags[-1]} saturate at -2^31 and recover to between "
            f"{min(run.coarse.acc_i[clamped_lags])} and {max(run.coarse.acc_i[clamped_lags])}, and "
            f"bit 21 of the first sum after the clamp takes both values over the lags. Coarse "
            f"threshold 0 makes all 128 lags hits, and the fine threshold ends the search after one "
            f"round.")
    return dict(samples=samples, runs=[run], text=text)


CASES = {
    "floor_low_half": case_floor_low_half,
    "odd_lag_clamp": case_odd_lag_clamp,
}


# Files

def write_case(directory, case):
    directory.mkdir(parents=True, exist_ok=True)
    header = "# Generated by model/gen_grade_cases.py"
    if "samples_from" in case:
        header += f" from the samples of tests/cases/{case['samples_from']}"
    gen_cases.write_lines(directory / "case.txt", [header, case["text"]])
    if "samples" in case:
        gen_cases.write_lines(directory / "samples.hex",
                              ["".join(f"{value:04X}" for value in row) for row in case["samples"] & 0xFFFF])

    for suffix, run in zip(["", "_rerun"], case["runs"]):
        gen_cases.write_lines(directory / f"settings{suffix}.hex", gen_cases.hex_words(run.settings.words()))
        reads = run.expected_reads() + [(0xFFFFFFFF, 0)]
        gen_cases.write_lines(directory / f"expected{suffix}.hex",
                              [f"{address:08X} {value:08X}" for address, value in reads])
        gen_cases.write_lines(directory / f"coarse_list{suffix}.hex", gen_cases.hex_words(run.coarse_list))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    parser.add_argument("--output", type=Path, default=OUTPUT)
    arguments = parser.parse_args()
    unknown = set(arguments.names) - set(CASES)
    if unknown:
        parser.error(f"unknown case {', '.join(sorted(unknown))}")

    for name in arguments.names or CASES:
        case = CASES[name]()
        write_case(arguments.output / name, case)
        for suffix, run in zip(["", " re-run"], case["runs"]):
            print(gen_cases.summary(name + suffix, run))


if __name__ == "__main__":
    main()
