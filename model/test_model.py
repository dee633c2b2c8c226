"""Unit and scenario tests of the reference model."""

import numpy as np
import pytest

import gen_cases
import pimd_model as model
from pimd_model import Entry, Settings, fp14, rhe, sat


# Rounding and saturation

@pytest.mark.parametrize("value, shift, expected", [
    (5, 1, 2), (7, 1, 4), (6, 2, 2), (10, 2, 2), (14, 2, 4),
    (-5, 1, -2), (-7, 1, -4), (-6, 2, -2), (-10, 2, -2), (-14, 2, -4),
    (5, 2, 1), (-3, 2, -1), (-5, 2, -1), (3, 2, 1), (0, 3, 0), (9, 0, 9),
])
def test_rhe(value, shift, expected):
    assert rhe(value, shift) == expected
    assert rhe(np.array([value], dtype=np.int64), shift)[0] == expected


def test_rhe_vector_matches_scalar():
    values = np.random.default_rng(1).integers(-(1 << 40), 1 << 40, size=2000)
    for shift in (1, 4, 11, 16, 24):
        vector = rhe(values, shift)
        assert [int(v) for v in vector] == [rhe(int(v), shift) for v in values]


@pytest.mark.parametrize("value, bits, expected", [
    (2047, 12, 2047), (2048, 12, 2047), (-2048, 12, -2048), (-2049, 12, -2048),
    (1 << 40, 32, (1 << 31) - 1), (-(1 << 40), 32, -(1 << 31)), (-5, 8, -5),
])
def test_sat(value, bits, expected):
    assert sat(value, bits) == expected
    assert sat(np.array([value], dtype=np.int64), bits)[0] == expected


def test_r12_rounds_then_saturates():
    receive = np.array([32760, 32767, -32768, 24, 40, -24, -40], dtype=np.int64)
    assert list(model.r12(receive)) == [2047, 2047, -2048, 2, 2, -2, -2]


def test_power_and_amplitude_narrowing():
    acc = np.array([32768, 98304, -98304, model.INT32_MAX, model.INT32_MIN], dtype=np.int64)
    assert list(model.power16(acc, -acc)) == [0, 8, 8] + [32767 ** 2 + 32768 ** 2] * 2
    assert model.power16(model.INT32_MIN, model.INT32_MIN) == 1 << 31
    assert [model.amplitude8(value) for value in (3 << 23, -(3 << 23), 1 << 31, -(1 << 31))] == [2, -2, 127, -128]


# Power code

@pytest.mark.parametrize("power, code", [
    (0, 0), (1, 1), (511, 511), (512, 512), (1023, 1023), (1024, 1024),
    (1025, 1024), (1027, 1026), (2046, 1535), (2047, 1536), (2048, 1536),
    (3 << 20, 6912), ((1 << 31) - 1, 11776), (1 << 31, 11776),
])
def test_fp14(power, code):
    assert fp14(power) == code


def test_fp14_monotonic_and_nonzero():
    powers = list(range(1, 1 << 16))
    for bit in range(16, 32):
        powers += [(1 << bit) + delta for delta in range(-600, 600)]
    powers += [1 << 31]
    codes = [fp14(power) for power in sorted(set(powers))]
    assert min(codes) > 0 and max(codes) < 1 << 14
    assert all(low <= high for low, high in zip(codes, codes[1:]))


# Candidate file

def test_sorted_insert_ties_go_below():
    entries = [Entry()] * model.ENTRIES
    for lag, power in [(4, 100), (8, 100), (12, 200), (16, 100), (20, 200)]:
        entries = model.sorted_insert(entries, Entry(lag=lag, power=power))
    assert [entry.lag for entry in entries[:6]] == [12, 20, 4, 8, 16, 0]
    assert entries[5].power == 0


def test_sorted_insert_more_than_16():
    entries = [Entry()] * model.ENTRIES
    for lag in range(20):
        entries = model.sorted_insert(entries, Entry(lag=lag, power=300))
    assert [entry.lag for entry in entries] == list(range(16))

    entries = model.sorted_insert(entries, Entry(lag=99, power=301))
    assert [entry.lag for entry in entries] == [99] + list(range(15))
    entries = model.sorted_insert(entries, Entry(lag=98, power=299))
    assert [entry.lag for entry in entries] == [99] + list(range(15))


def test_entry_word():
    entry = Entry(lag=515, power=0x2ABC, amp_i=-2, amp_q=127)
    assert entry.word() == (515 << 30) | (0x2ABC << 16) | (0x7F << 8) | 0xFE


# Capture front

@pytest.mark.parametrize("tx, expected", [
    ((1000 * 16, 0), (238, 0)),
    ((128 * 16 + 15, 0), (0, 0)),
    ((-128 * 16, 0), (0, 0)),
    ((256 * 16, 0), (4, 0)),
    ((161 * 16, 0), (1, 0)),
    ((-32768, -32768), (-2048, -2048)),
    ((32767, 32767), (2047, 2047)),
    ((-1, 0), (0, 0)),
])
def test_basis(tx, expected):
    assert tuple(model.basis(np.array([tx]))[0]) == expected


def test_decimate():
    values = np.array([[1, 2, 3, 4], [1, 2, 3, 5], [3, 3, 3, 5], [-3, -3, -3, -5],
                       [32767] * 4, [-32768] * 4], dtype=np.int64)
    pairs = np.stack([values.ravel(), -values.ravel()], axis=1)
    assert list(model.decimate(pairs, 16)[:, 0]) == [2, 3, 4, -4, 32767, -32768]
    assert list(model.decimate(pairs, 16)[:, 1]) == [-2, -3, -4, 4, -32767, 32767]


# Accumulators and division

def test_saturating_sum_per_addition():
    up_and_down = [1 << 30] * 3 + [-(1 << 30)] * 2
    terms = np.array([up_and_down, [5, -7, 11, 0, 1]], dtype=np.int64)
    sums, overflow = model.saturating_sum(terms)
    assert list(sums) == [model.INT32_MAX - (1 << 31), 10] and overflow
    assert model.saturating_sum(terms[1:])[1] is False


def test_saturating_sum_random_rows():
    rng = np.random.default_rng(2)
    terms = rng.integers(-(1 << 23), 1 << 23, size=(40, 768)) + (1 << 22) * rng.integers(-1, 2, size=(40, 1))
    sums, overflow = model.saturating_sum(terms)
    expected = []
    for row in terms.tolist():
        total = 0
        for term in row:
            total = min(max(total + term, model.INT32_MIN), model.INT32_MAX)
        expected.append(total)
    assert list(sums) == expected and overflow


@pytest.mark.parametrize("acc, energy, amplitude", [
    (3, 65536, 2), (5, 65536, 2), (-3, 65536, -2), (-5, 65536, -2),
    (1, 3, 10923), (32767, 32768, 32767), (65535, 65536, 32767),
    (1 << 20, 1, 32767), (-(1 << 31), 1, -32767), (0, 17, 0),
])
def test_divide(acc, energy, amplitude):
    assert model.divide(acc, energy) == amplitude


def test_subtract_saturates_and_keeps_early_samples():
    full_basis = np.zeros((model.DEPTH, 2), dtype=np.int64)
    full_basis[:, 0] = 2047
    residual = np.zeros((model.DEPTH, 2), dtype=np.int64)
    residual[:, 0] = -30000
    after = model.subtract(residual, full_basis, 10, 32767, 0)
    assert (after[:10, 0] == -30000).all() and (after[10:, 0] == -32768).all()
    assert (after[:, 1] == 0).all()

    after = model.subtract(residual, full_basis, 0, 0, -1000)
    assert (after[:, 1] == 1000).all()


# Fine pass ties

def flat_memories(centre_value=1600, basis_value=100):
    full_basis = np.zeros((model.DEPTH, 2), dtype=np.int64)
    full_basis[:, 0] = basis_value
    residual = np.zeros((model.DEPTH, 2), dtype=np.int64)
    residual[:, 0] = centre_value
    return full_basis, residual


def test_fine_lowest_lag_wins_ties():
    full_basis, residual = flat_memories()
    assert model.fine_entry(residual, full_basis, 0, 40).lag == 36
    result = model.fine_entry(residual, full_basis, 0, 0)
    assert (result.lag, result.lags, result.start) == (0, 5, 540)
    assert result.acc_i == 480 * 100 * 100


def test_fine_round_earlier_entry_wins_and_centre_kept():
    full_basis, residual = flat_memories()
    entries = [Entry(), Entry(lag=40, power=900), Entry(lag=80, power=800)] + [Entry()] * 13
    entries, results, best = model.fine_round(entries, residual, full_basis)
    assert [result.index for result in results] == [1, 2] and best.index == 1
    assert (entries[1].lag, entries[1].power) == (40, fp14(best.power))
    assert (entries[1].amp_i, entries[1].amp_q) == (0, 0) and entries[0].power == 0


# Whole measurements

def planted(lag, amplitude, seed=5):
    tx = gen_cases.composite(seed=seed)
    rx = gen_cases.receive(tx, [(lag, amplitude)], noise_rms=40, seed=seed + 1)
    return model.capture(gen_cases.samples_of(tx, rx))


def test_planted_source():
    cap = planted(133, 0.3 + 0.2j)
    run = model.measure(cap, Settings(1500, 3000, 1, 1074))
    assert run.hits == [33] and run.coarse_list[0] >> 25 == 33 and run.inserted[0].lag == 132
    assert len(run.sources) == 1
    source = run.sources[0]
    assert run.entries[source.entry] == Entry(lag=132)
    assert (source.lag, source.subtracted, source.distance) == (133, True, 133 * 1074)
    assert abs(source.amp_i - 0.3 * 32768) < 400 and abs(source.amp_q - 0.2 * 32768) < 400
    before = np.abs(cap.full_receive[536:].astype(float)).mean()
    after = np.abs(run.residual[536:].astype(float)).mean()
    assert after < 40 and before > 15 * after
    assert run.status() == model.DONE | 1 << 4 | 1 << 8 | len(run.hits) << 16
    assert run.source_words(0)[0] == 133 | 1 << 16 | 1 << 31
    assert run.source_words(0)[1] == (source.amp_i & 0xFFFF) | source.amp_q << 16
    assert run.source_words(1) == [0, 0, 0, 0]

    # both thresholds are exclusive
    peak = int(run.coarse.power[33])
    assert 33 not in model.measure(cap, Settings(peak, 3000, 1, 1074)).hits
    assert not model.measure(cap, Settings(1500, source.power, 1, 1074)).sources


def test_energy_floor_reports_and_ends():
    # a source between two coarse lags leaves a second live entry that would find it again
    cap = planted(134, -0.3 + 0.2j)
    run = model.measure(cap, Settings(1000, 3000, 1 << 31, 1074))
    assert len(run.hits) == 2 and [result.lag for result in run.rounds[0].results] == [134, 134]
    assert [(source.lag, source.subtracted) for source in run.sources] == [(134, False)]
    assert run.low_energy and run.status() & 1 << 6 and len(run.rounds) == 1
    assert (run.residual == cap.full_receive).all()
    assert run.source_words(0)[:2] == [134 | 1 << 31, 0]


def test_overflow_status():
    samples = np.zeros((model.SAMPLES, 4), dtype=np.int64)
    samples[:, 0] = 32767
    samples[:, 2] = 32767
    run = model.measure(model.capture(samples), Settings(0, 0xFFFFFFFF))
    assert run.coarse.acc_i[0] == model.INT32_MAX and run.overflow
    assert run.status() == model.DONE | 1 << 4 | 1 << 5 | 128 << 16


def test_rerun_restores_residual():
    cap = model.capture(gen_cases.workload_samples())
    first = model.measure(cap, Settings(400, 2000, 1, 1074))
    assert len(first.sources) == 3

    # the clear zeroes whole entries, so a re-run leaves no trace of the first file
    again = model.rerun(first, first.settings)
    assert again.sources == first.sources and (again.residual == first.residual).all()
    assert again.entries == first.entries

    settings = Settings(55, 50000, 1, 1074)
    changed = model.rerun(first, settings)
    fresh = model.measure(cap, settings)
    assert len(changed.hits) > model.ENTRIES and changed.sources == fresh.sources
    assert changed.expected_reads() == fresh.expected_reads()
    assert [source.lag for source in changed.sources] == [37]


def test_expected_reads_layout():
    run = model.measure(planted(133, 0.3 + 0.2j), Settings(1500, 3000, 1, 1074))
    addresses = [address for address, _ in run.expected_reads()]
    assert addresses[0] == 0x008
    assert addresses[1:33] == list(range(0x100, 0x180, 4))
    assert addresses[33:] == list(range(0x200, 0x280, 4))
    run.entries[0] = Entry(lag=515, power=0x2ABC, amp_i=-2, amp_q=127)
    assert run.candidate_words(0) == [0x2ABC0203, 0x7FFE]
    assert run.expected_reads()[33:35] == [(0x200, 0x2ABC0203), (0x204, 0x7FFE)]


def test_memory_words_and_coarse_word():
    samples = np.array([[-1, 2], [5, -32768]], dtype=np.int64)
    assert model.memory_words(samples) == [0x0002FFFF, 0x80000005]
    assert model.coarse_word(127, 1 << 31) == (127 << 25) | (1 << 24)
    assert model.coarse_word(5, 320) == (5 << 25) | 2
    assert model.coarse_word(5, 448) == (5 << 25) | 4
