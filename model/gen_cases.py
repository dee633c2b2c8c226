#!/usr/bin/env python3
"""Writes the bench vectors in tests/cases/ from the reference model."""

import argparse
from pathlib import Path

import numpy as np

import pimd_model as model

PREROLL = 1024
VELOCITY = 1074
OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases"


# Transmit signals
# Every transmit array starts PREROLL samples before sample 0, so that a source
# delayed by L already has basis energy in receive samples 0..L-1.

def composite(seed, rms=9000.0, band=0.42, length=8192):
    """Band-limited complex noise, standing in for a multi-carrier composite."""
    rng = np.random.default_rng(seed)
    spectrum = rng.normal(size=length) + 1j * rng.normal(size=length)
    spectrum[np.abs(np.fft.fftfreq(length)) > band] = 0
    signal = np.fft.ifft(spectrum)[-(PREROLL + model.SAMPLES):]
    signal *= rms / signal.real.std()
    return quantize(signal)


def designed(sequence, block, seed):
    """Transmit whose basis follows a complex sequence (in basis LSB), each value held for block samples.

    The sequence repeats through the pre-roll and the capture, so a correlation over
    one whole period is a periodic one. The low four bits are filled at random, since
    capture drops them.
    """
    period = np.repeat(sequence, block)
    index = (np.arange(PREROLL + model.SAMPLES) - PREROLL) % len(period)
    magnitude = np.maximum(np.abs(period), 1e-9)
    x = np.rint(period / magnitude ** (2 / 3) * 2.0 ** (22 / 3))[index]
    top = np.clip(np.stack([x.real, x.imag], axis=1), -2048, 2047).astype(np.int64)
    rng = np.random.default_rng(seed)
    low = rng.integers(0, 16, size=(len(period), 2))[index]
    return top * 16 + low


def flat_sequence(length, seed):
    """Noise-like unit-rms sequence whose periodic autocorrelation is zero off the peak."""
    rng = np.random.default_rng(seed)
    sequence = np.fft.ifft(np.exp(2j * np.pi * rng.random(length)))
    return sequence / np.sqrt(np.mean(np.abs(sequence) ** 2))


def zadoff_chu(length, root=1):
    n = np.arange(length)
    return np.exp(-1j * np.pi * root * n * n / length)


def quantize(signal):
    pair = np.stack([np.real(signal), np.imag(signal)], axis=1)
    return np.clip(np.rint(pair), -32768, 32767).astype(np.int64)


# Receive signal

def receive(tx, sources, noise_rms, seed, period=None):
    """Sum of 16 * amplitude * basis delayed by each lag, plus complex noise.

    An amplitude of 1.0 maps a basis value b to a receive value of 16 b, which reads
    back as 32768 in a source's amplitude word. With period set, the noise repeats too.
    """
    full = model.basis(tx)
    full = full[:, 0] + 1j * full[:, 1]
    signal = np.zeros(model.SAMPLES, dtype=complex)
    for lag, amplitude in sources:
        signal += 16 * amplitude * full[PREROLL - lag:PREROLL - lag + model.SAMPLES]
    rng = np.random.default_rng(seed)
    length = period or model.SAMPLES
    noise = noise_rms * (rng.normal(size=length) + 1j * rng.normal(size=length))
    signal += np.resize(noise, model.SAMPLES)
    return signal


def samples_of(tx, rx):
    return np.concatenate([tx[PREROLL:], quantize(rx)], axis=1)


# Cases
# Each builder returns the samples, the measurements and a one-line description,
# after checking with the model that the case shows what it is meant to show.

def lags_of(measurement):
    return [source.lag for source in measurement.sources]


def first_round(measurement):
    return {result.centre: result for result in measurement.rounds[0].results}


def workload_samples():
    tx = composite(seed=11)
    sources = [(37, 0.45 + 0.1j), (214, -0.15 + 0.2j), (409, 0.12 - 0.1j)]
    return samples_of(tx, receive(tx, sources, noise_rms=40, seed=12))


def case_workload():
    samples = workload_samples()
    run = model.measure(model.capture(samples), model.Settings(400, 2000, 1, VELOCITY))
    assert lags_of(run) == [37, 214, 409] and all(source.subtracted for source in run.sources)
    assert run.estimated_cycles() < 150000
    text = ("Workload: three sources at lags 37, 214 and 409 in band-limited noise, "
            "with every memory read back after the measurement.")
    return dict(samples=samples, runs=[run], text=text, memories=True)


def case_equal_powers():
    # Transmit and receive repeat every 64 samples, so coarse lags 16 apart give
    # exactly equal powers. Three sources give three levels of 8 hits each, and
    # the weakest level is pushed out of the file by later inserts.
    tx = designed(1000 * zadoff_chu(16), block=4, seed=21)
    sources = [(12, 0.6 + 0.1j), (28, 0.25 - 0.1j), (48, -0.2 + 0.35j)]
    rx = receive(tx, sources, noise_rms=30, seed=22, period=64)
    samples = samples_of(tx, rx)
    run = model.measure(model.capture(samples), model.Settings(100000, 10000000, 1, VELOCITY))
    powers = [int(run.coarse.power[lag]) for lag in run.hits]
    assert len(run.hits) == 24 and len(set(powers)) == 3
    assert [entry.lag % 64 for entry in run.entries] == [12] * 8 + [48] * 8
    assert len({result.power for result in run.rounds[0].results[:8]}) == 1
    assert lags_of(run) == [12] and run.sources[0].entry == 0
    text = ("Equal powers: period-64 signals give 24 coarse hits in three groups of 8 "
            "exactly equal powers. The lag fields read back keep the insert order with "
            "ties below and the weakest group dropped, and entry 0 wins the tie of the "
            "first fine round.")
    return dict(samples=samples, runs=[run], text=text)


def case_all_hits():
    # The source changes sign at receive sample 2600, so the accumulator of coarse
    # lag 50 saturates on the way up and then falls back. A 32-bit accumulator that
    # saturates at every addition ends on another value than a wider one would.
    tx = designed(1990 * zadoff_chu(768), block=4, seed=31)
    rx = receive(tx, [(200, 0.97)], noise_rms=0, seed=32)
    rx[2600:] *= -1
    rx += receive(tx, [], noise_rms=300, seed=32)
    samples = samples_of(tx, rx)
    cap = model.capture(samples)
    run = model.measure(cap, model.Settings(0, 0xFFFFFFFF, 1, VELOCITY))
    assert len(run.hits) == 128 and run.overflow
    assert len(run.rounds) == 1 and not run.sources

    stream = model.r12(cap.decimated_receive[50:50 + model.COARSE_LENGTH])
    window = cap.decimated_basis[:model.COARSE_LENGTH]
    wide = np.cumsum((stream * window).sum(axis=1))
    assert wide.max() > model.INT32_MAX and wide[-1] != run.coarse.acc_i[50]
    text = ("All hits: coarse threshold 0 makes every lag a hit (128 list words), the "
            "accumulator of lag 50 saturates and falls back (overflow bit), and the "
            "fine threshold ends the search after one round.")
    return dict(samples=samples, runs=[run], text=text)


def case_order_differs():
    tx = composite(seed=41)
    sources = [(160, 0.4), (322, -0.3 + 0.52j)]
    samples = samples_of(tx, receive(tx, sources, noise_rms=40, seed=42))
    run = model.measure(model.capture(samples), model.Settings(2500, 5000, 1, VELOCITY))
    assert run.inserted[0].lag == run.entries[0].lag == 160
    assert lags_of(run) == [322, 160] and run.sources[0].entry != 0
    text = ("Order differs: a source at 160 leads the coarse order, but a 1.5 times "
            "stronger one at 322 (4l+2, split over two coarse lags) is found first.")
    return dict(samples=samples, runs=[run], text=text)


def case_tiny_basis():
    tx = composite(seed=81)
    quiet = slice(PREROLL, PREROLL + model.DEPTH)
    tx[quiet] = np.rint(tx[quiet] * 0.3).astype(np.int64)
    rng = np.random.default_rng(83)
    interferer = 8000 * (rng.normal(size=model.SAMPLES) + 1j * rng.normal(size=model.SAMPLES))
    rx = receive(tx, [(200, 0.5 + 0.2j)], noise_rms=40, seed=82) + interferer
    samples = samples_of(tx, rx)
    settings = model.Settings(1050, 0, 100000, VELOCITY)
    run = model.measure(model.capture(samples), settings)
    source = run.sources[0]
    best = run.rounds[0].best
    quotients = [model.divide(best.acc_i, source.energy), model.divide(best.acc_q, source.energy)]
    assert len(run.sources) == 1 and not source.subtracted and run.low_energy
    assert source.energy < settings.energy_floor and 32767 in map(abs, quotients)
    assert any(entry.power for entry in run.entries)
    text = ("Tiny basis: a source at 200 under a full-scale interferer, with the transmit "
            "near silent over full-rate samples 0 to 1023. The best fine peak is a chance "
            f"correlation at {source.lag} with window energy {source.energy}, whose "
            "quotient would saturate. It is reported below the energy floor, not "
            "subtracted, and the search ends with entries still live.")
    return dict(samples=samples, runs=[run], text=text)


def case_weak_beside_strong():
    tx = composite(seed=51)
    sources = [(240, 0.6 - 0.3j), (249, 0.12 + 0.12j)]
    samples = samples_of(tx, receive(tx, sources, noise_rms=1500, seed=52))
    cap = model.capture(samples)
    run = model.measure(cap, model.Settings(280, 2000, 1, VELOCITY))
    assert lags_of(run) == [240, 249]
    assert run.rounds[-1].source is None and any(entry.power for entry in run.entries)

    # one threshold for both passes fails either way
    low = model.measure(cap, model.Settings(280, 280, 1, VELOCITY))
    high = model.measure(cap, model.Settings(2000, 2000, 1, VELOCITY))
    assert len(low.sources) > 2 and lags_of(high) == [240]
    text = ("Weak beside strong: sources at 240 and 249 (12 dB apart) in receive noise. "
            "The fine threshold 2000 stops the search after both, with residue entries "
            f"live. A single threshold of 280 would report {len(low.sources)} sources, "
            "and one of 2000 would miss the weak source.")
    return dict(samples=samples, runs=[run], text=text)


def case_late_and_early():
    tx = designed(600 * flat_sequence(768, seed=60), block=4, seed=61)
    strong = 0.8 * np.exp(0.7j)
    sources = [(500, strong), (20, strong * 10 ** -1.5 * np.exp(2j))]
    samples = samples_of(tx, receive(tx, sources, noise_rms=40, seed=62))
    run = model.measure(model.capture(samples), model.Settings(1000, 1000, 1, 0xFFFF))
    assert lags_of(run) == [500, 20]
    assert first_round(run)[20].power > 10 * run.sources[1].power
    text = ("Late and early: a source at lag 500 and one 30 dB weaker at lag 20. The "
            "entry at 20 sees mostly the strong source in the first round, and finds the "
            "weak one once the strong one is subtracted from receive samples 536 to 1023. "
            "The basis repeats every 3072 samples with a flat spectrum, because a source "
            "30 dB down sits at the coarse chance floor of a noise transmit.")
    return dict(samples=samples, runs=[run], text=text)


def case_window_drift():
    tx = designed(600 * flat_sequence(384, seed=70), block=8, seed=71)
    sources = [(108, 0.7 + 0.2j), (99, -0.1 + 0.22j)]
    samples = samples_of(tx, receive(tx, sources, noise_rms=40, seed=72))
    run = model.measure(model.capture(samples), model.Settings(600000, 100000, 1, VELOCITY))
    first = first_round(run)
    assert 96 not in first and first[100].lag == 104
    assert lags_of(run) == [108, 99]
    text = ("Window drift: a strong source at 108 and a weaker one at 99 that only the "
            "entry at 100 can reach. That entry peaks on the strong skirt at 104 in the "
            "first round and keeps its centre, so it finds 99 in the second.")
    return dict(samples=samples, runs=[run], text=text)


def case_split_peak():
    tx = composite(seed=91)
    samples = samples_of(tx, receive(tx, [(102, -0.35 + 0.4j)], noise_rms=40, seed=92))
    run = model.measure(model.capture(samples), model.Settings(2000, 1000, 0x04000000, VELOCITY))
    assert {centre: result.lag for centre, result in first_round(run).items()} == {100: 102, 104: 102}
    assert lags_of(run) == [102] and run.low_energy and not run.sources[0].subtracted
    text = ("Split peak: one source at 102, found by the entries at 100 and 104 with "
            "window energy below the floor, is reported once and the search ends.")
    return dict(samples=samples, runs=[run], text=text)


def case_saturating_subtract():
    # An amplitude of 1.4 - 1.4j puts both fine correlations near 1.4 times the window energy, so
    # both quotients reach 2^15 and saturate. The interferer clips the receive, and where a
    # clipped sample meets a correction of the other sign the residual write clamps.
    tx = composite(seed=101)
    rng = np.random.default_rng(103)
    interferer = 16000 * (rng.normal(size=model.SAMPLES) + 1j * rng.normal(size=model.SAMPLES))
    rx = receive(tx, [(150, 1.4 - 1.4j)], noise_rms=40, seed=102) + interferer
    samples = samples_of(tx, rx)
    settings = model.Settings(40000, 200000, 1 << 24, VELOCITY)
    run = model.measure(model.capture(samples), settings)
    assert lags_of(run) == [150] and run.sources[0].subtracted
    source = run.sources[0]
    best = run.rounds[0].best
    assert source.energy >= settings.energy_floor
    assert abs(best.acc_i) >= source.energy and abs(best.acc_q) >= source.energy
    assert (source.amp_i, source.amp_q) == (32767, -32767)

    basis = run.capture.full_basis[:model.DEPTH - source.lag]
    t_i = source.amp_i * basis[:, 0] - source.amp_q * basis[:, 1]
    t_q = source.amp_i * basis[:, 1] + source.amp_q * basis[:, 0]
    before = run.capture.full_receive[source.lag:]
    difference = before - np.stack([model.rhe(t_i, 11), model.rhe(t_q, 11)], axis=1)
    high = int((difference > 32767).sum())
    low = int((difference < -32768).sum())
    assert high > 0 and low > 0
    text = ("Saturating subtract: a source at 150 of amplitude 1.4 - 1.4j under an interferer "
            "that clips the receive. Both quotients saturate "
            f"(amplitude 32767, -32767) with window energy {source.energy} above the floor, and "
            f"the subtraction clamps {high} residual values at 32767 and {low} at -32768.")
    return dict(samples=samples, runs=[run], text=text, memories=["residual"])


def case_rerun():
    workload = case_workload()
    first = workload["runs"][0]
    again = model.rerun(first, model.Settings(55, 50000, 1, VELOCITY))
    assert len(again.hits) > model.ENTRIES and lags_of(again) == [37]
    text = ("Re-run: the workload capture measured with its own settings, then re-run "
            "with settings_rerun.hex (more than 16 hits, one source) from the restored "
            "residual.")
    return dict(samples=workload["samples"], runs=[first, again], text=text)


CASES = {
    "workload": case_workload,
    "equal_powers": case_equal_powers,
    "all_hits": case_all_hits,
    "order_differs": case_order_differs,
    "tiny_basis": case_tiny_basis,
    "weak_beside_strong": case_weak_beside_strong,
    "late_and_early": case_late_and_early,
    "window_drift": case_window_drift,
    "split_peak": case_split_peak,
    "saturating_subtract": case_saturating_subtract,
    "rerun": case_rerun,
}


# Files

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def hex_words(words):
    return [f"{word & 0xFFFFFFFF:08X}" for word in words]


def write_case(directory, case):
    directory.mkdir(parents=True, exist_ok=True)
    write_lines(directory / "case.txt", ["# Generated by model/gen_cases.py", case["text"]])
    write_lines(directory / "samples.hex",
                ["".join(f"{value:04X}" for value in row) for row in case["samples"] & 0xFFFF])

    for suffix, run in zip(["", "_rerun"], case["runs"]):
        write_lines(directory / f"settings{suffix}.hex", hex_words(run.settings.words()))
        reads = run.expected_reads() + [(0xFFFFFFFF, 0)]
        write_lines(directory / f"expected{suffix}.hex",
                    [f"{address:08X} {value:08X}" for address, value in reads])
        write_lines(directory / f"coarse_list{suffix}.hex", hex_words(run.coarse_list))

    # memories is True for all five, or a list of their names
    wanted = case.get("memories")
    if wanted:
        for name, words in case["runs"][0].memories().items():
            if wanted is True or name in wanted:
                write_lines(directory / f"{name}.hex", hex_words(words))


def summary(name, run):
    lags = ",".join(str(lag) for lag in lags_of(run)) or "-"
    return (f"{name:20s} sources {len(run.sources)} ({lags}) hits {len(run.hits)} "
            f"rounds {len(run.rounds)} cycles {run.estimated_cycles()}")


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
            print(summary(name + suffix, run))


if __name__ == "__main__":
    main()
