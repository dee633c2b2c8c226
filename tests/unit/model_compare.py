#!/usr/bin/env python3
"""Compare the results that the peak and subtraction unit benches dump (+dump=FILE) with the model."""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import pimd_model as model  # noqa: E402


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def hex32(text):
    return signed(int(text, 16), 32)


def amplitude_word(acc_i, acc_q):
    return (model.amplitude8(acc_q) & 0xFF) << 8 | (model.amplitude8(acc_i) & 0xFF)


class Tally:
    def __init__(self):
        self.checks = 0
        self.mismatches = 0

    def check(self, condition, message):
        self.checks += 1
        if not condition:
            self.mismatches += 1
            if self.mismatches <= 20:
                print(f"mismatch: {message}")


def compare_peak(path, tally):
    entries = {}
    updates = []
    lines = 0
    for line in open(path):
        fields = line.split()
        lines += 1
        kind = fields[0]
        if kind == "coarse":
            acc_i, acc_q = hex32(fields[1]), hex32(fields[2])
            word, code, amplitude = (int(text, 16) for text in fields[3:6])
            power = model.power16(acc_i, acc_q)
            tally.check(word == model.coarse_word(word >> 25, power), f"coarse word: {line.strip()}")
            tally.check(code == model.fp14(power), f"fp14: {line.strip()}")
            tally.check(amplitude == amplitude_word(acc_i, acc_q), f"insert amplitude: {line.strip()}")
        elif kind == "retire":
            key = (int(fields[1]), int(fields[2]))
            entries.setdefault(key, []).append((int(fields[3]), hex32(fields[4]), hex32(fields[5])))
        elif kind == "update":
            updates.append((int(fields[1]), int(fields[2]), int(fields[3], 16), int(fields[4], 16)))
        elif kind == "best":
            # Entries of the round in the order of their retires, as the file visits them. The
            # write-back returns the entry's centre as its lag.
            best = (0, 0, 0, 0, 0, 0)
            best_power = -1
            for (index, centre), results in entries.items():
                powers = [model.power16(acc_i, acc_q) for _, acc_i, acc_q in results]
                pick = int(np.argmax(powers))
                lag, acc_i, acc_q = results[pick]
                expected = (index, centre, model.fp14(powers[pick]), amplitude_word(acc_i, acc_q))
                seen = updates.pop(0) if updates else None
                tally.check(seen == expected, f"W1 of entry {index}: {seen}, model {expected}")
                if powers[pick] > best_power:
                    best_power = powers[pick]
                    best = (1, index, lag, powers[pick], acc_i & 0xFFFFFFFF, acc_q & 0xFFFFFFFF)
            seen = (int(fields[1]), int(fields[2]), int(fields[3]),
                    int(fields[4], 16), int(fields[5], 16), int(fields[6], 16))
            tally.check(seen == best, f"best peak {seen}, model {best}")
            entries.clear()
        else:
            tally.check(False, f"unknown line: {line.strip()}")
    tally.check(not updates, f"{len(updates)} W1 updates without a round")
    tally.check(lines > 0, f"{path} is empty")


def unpack(word, target, index):
    for half in range(2):
        target[2 * index + half, 0] = signed(word >> (32 * half), 16)
        target[2 * index + half, 1] = signed(word >> (32 * half + 16), 16)


def compare_subtract(path, tally):
    basis = np.zeros((model.DEPTH, 2), dtype=np.int64)
    residual = np.zeros((model.DEPTH, 2), dtype=np.int64)
    expected = residual
    cases = 0
    for line in open(path):
        fields = line.split()
        kind = fields[0]
        if kind == "divide":
            numerator, divisor = hex32(fields[1]), int(fields[2], 16)
            quotient = signed(int(fields[3], 16), 16)
            tally.check(quotient == model.divide(numerator, divisor), f"divider: {line.strip()}")
        elif kind == "memory":
            index = int(fields[1])
            unpack(int(fields[2], 16), basis, index)
            unpack(int(fields[3], 16), residual, index)
        elif kind == "case":
            cases += 1
            centre, lag = int(fields[1]), int(fields[2])
            facc_i, facc_q = hex32(fields[3]), hex32(fields[4])
            floor, velocity = int(fields[5], 16), int(fields[6], 16)
            subtracted, low = int(fields[7]), int(fields[8])
            amp_i, amp_q = signed(int(fields[9], 16), 16), signed(int(fields[10], 16), 16)
            distance = int(fields[11])
            energy = model.basis_energy(basis, model.FINE_ORIGIN - centre)
            model_low = energy < floor or energy == 0
            tally.check((low, subtracted) == (int(model_low), int(not model_low)),
                        f"case {cases}: low energy {low}, model {int(model_low)}")
            model_i = 0 if model_low else model.divide(facc_i, energy)
            model_q = 0 if model_low else model.divide(facc_q, energy)
            tally.check((amp_i, amp_q) == (model_i, model_q),
                        f"case {cases}: amplitude ({amp_i}, {amp_q}), model ({model_i}, {model_q})")
            tally.check(distance == lag * velocity, f"case {cases}: distance {distance}")
            expected = residual if model_low else model.subtract(residual, basis, lag, model_i, model_q)
        elif kind == "result":
            index = int(fields[1])
            word = int(fields[2], 16)
            seen = [signed(word >> shift, 16) for shift in (0, 16, 32, 48)]
            want = [int(value) for value in expected[2 * index:2 * index + 2].reshape(-1)]
            tally.check(seen == want, f"case {cases}: residual word {index} {seen}, model {want}")
        else:
            tally.check(False, f"unknown line: {line.strip()}")
    tally.check(cases > 0, f"{path} holds no subtraction")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--peak", type=Path, help="dump of peak_unit_tb")
    parser.add_argument("--subtract", type=Path, help="dump of subtract_tb")
    args = parser.parse_args()
    if not args.peak and not args.subtract:
        parser.error("give --peak, --subtract or both")

    tally = Tally()
    if args.peak:
        compare_peak(args.peak, tally)
    if args.subtract:
        compare_subtract(args.subtract, tally)
    print(f"model_compare: {tally.checks} checks, {tally.mismatches} mismatches")
    return 1 if tally.mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
