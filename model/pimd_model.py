"""Bit-exact reference model of the Pterosaur-PIMD delay search."""

from dataclasses import dataclass, replace

import numpy as np

SAMPLES = 4096
DEPTH = 1024
COARSE_LAGS = 128
COARSE_LENGTH = 768
FINE_LENGTH = 480
FINE_SPAN = 4
FINE_ORIGIN = 540
MAX_LAG = 515
ENTRIES = 16
MAX_SOURCES = 8
LANES = 4

INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1

IDLE, ARMED, CAPTURE, COARSE, FINE, SUBTRACT, DONE, RESTORE = range(8)


# Number formats

def rhe(x, shift):
    """x / 2**shift rounded half to even, for Python ints or int64 arrays."""
    if shift == 0:
        return x
    half = 1 << (shift - 1)
    quotient = x >> shift
    remainder = x - (quotient << shift)
    if isinstance(x, np.ndarray):
        odd = (quotient & 1) == 1
        return quotient + ((remainder > half) | ((remainder == half) & odd))
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(x, np.ndarray):
        return np.clip(x, low, high)
    return min(max(x, low), high)


def r12(receive):
    return sat(rhe(receive, 4), 12)


def power16(acc_i, acc_q):
    a_i = sat(rhe(acc_i, 16), 16)
    a_q = sat(rhe(acc_q, 16), 16)
    return a_i * a_i + a_q * a_q


def amplitude8(acc):
    return sat(rhe(acc, 24), 8)


def fp14(power):
    """Power code: 5-bit exponent and 9-bit mantissa, rounded half to even."""
    power = int(power)
    if power < 512:
        return power

    # A mantissa that rounds up to 1024 carries into the exponent field by itself.
    shift = power.bit_length() - 10
    return shift * 512 + rhe(power, shift)


# Capture front
# Complex sequences are int64 arrays of shape (n, 2), column 0 is I and column 1 is Q.

def basis(tx):
    """Third-order basis from 16-bit transmit samples, using bits 15..4."""
    x = np.asarray(tx, dtype=np.int64) >> 4
    power = x[:, :1] * x[:, :1] + x[:, 1:] * x[:, 1:]
    return sat(rhe(x * power, 22), 12)


def decimate(values, bits):
    sums = values.reshape(-1, 4, 2).sum(axis=1)
    return sat(rhe(sums, 2), bits)


@dataclass
class Capture:
    full_basis: np.ndarray
    full_receive: np.ndarray
    decimated_basis: np.ndarray
    decimated_receive: np.ndarray


def capture(samples):
    """samples: (4096, 4) signed 16-bit tx_i, tx_q, rx_i, rx_q."""
    samples = np.asarray(samples, dtype=np.int64)
    assert samples.shape == (SAMPLES, 4)
    full = basis(samples[:, 0:2])
    receive = samples[:, 2:4]
    return Capture(full_basis=full[:DEPTH].copy(),
                   full_receive=receive[:DEPTH].copy(),
                   decimated_basis=decimate(full, 12),
                   decimated_receive=decimate(receive, 16))


# Correlation

def saturating_sum(terms):
    """Row sums through a 32-bit accumulator that saturates at every addition.

    A row whose running sum never leaves the 32-bit range is summed as a vector.
    Any other row is replayed term by term, and it also sets the overflow flag.
    """
    partial = np.cumsum(terms, axis=1)
    inside = ((partial >= INT32_MIN) & (partial <= INT32_MAX)).all(axis=1)
    sums = partial[:, -1].copy()
    for row in np.flatnonzero(~inside):
        total = 0
        for term in terms[row].tolist():
            total = sat(total + term, 32)
        sums[row] = total
    return sums, bool((~inside).any())


def correlate(receive, window):
    """receive: (lags, n, 2) r12 samples, window: (n, 2) basis. Returns acc_i, acc_q, overflow."""
    r_i, r_q = receive[..., 0], receive[..., 1]
    b_i, b_q = window[:, 0], window[:, 1]
    acc_i, overflow_i = saturating_sum(r_i * b_i + r_q * b_q)
    acc_q, overflow_q = saturating_sum(r_q * b_i - r_i * b_q)
    return acc_i, acc_q, overflow_i or overflow_q


# Coarse pass

@dataclass
class CoarseResult:
    acc_i: np.ndarray
    acc_q: np.ndarray
    power: np.ndarray
    overflow: bool


def coarse_pass(cap):
    receive = r12(cap.decimated_receive)
    index = np.arange(COARSE_LAGS)[:, None] + np.arange(COARSE_LENGTH)[None, :]
    acc_i, acc_q, overflow = correlate(receive[index], cap.decimated_basis[:COARSE_LENGTH])
    return CoarseResult(acc_i, acc_q, power16(acc_i, acc_q), overflow)


def coarse_word(lag, power):
    return (lag << 25) | min(rhe(power, 7), (1 << 25) - 1)


# Candidate file

@dataclass(frozen=True)
class Entry:
    lag: int = 0
    power: int = 0
    amp_i: int = 0
    amp_q: int = 0

    def word(self):
        return ((self.lag << 30) | (self.power << 16)
                | ((self.amp_q & 0xFF) << 8) | (self.amp_i & 0xFF))


def sorted_insert(entries, new):
    """W0: the new entry goes below every stored entry of equal or higher power."""
    position = sum(1 for entry in entries if entry.power >= new.power)
    if position >= ENTRIES:
        return list(entries)
    return list(entries[:position]) + [new] + list(entries[position:ENTRIES - 1])


# Fine pass

@dataclass
class FineResult:
    index: int
    centre: int
    start: int
    lag: int
    power: int
    acc_i: int
    acc_q: int
    lags: int
    overflow: bool


def fine_lags(centre):
    return range(max(centre - FINE_SPAN, 0), min(centre + FINE_SPAN, MAX_LAG) + 1)


def fine_entry(residual, full_basis, index, centre):
    lags = np.array(fine_lags(centre))
    start = FINE_ORIGIN - centre
    window = full_basis[start:start + FINE_LENGTH]
    positions = start + lags[:, None] + np.arange(FINE_LENGTH)[None, :]
    acc_i, acc_q, overflow = correlate(r12(residual[positions]), window)
    power = power16(acc_i, acc_q)

    # argmax keeps the first, so ties go to the lowest lag
    best = int(np.argmax(power))
    return FineResult(index=index, centre=centre, start=start, lag=int(lags[best]),
                      power=int(power[best]), acc_i=int(acc_i[best]), acc_q=int(acc_q[best]),
                      lags=len(lags), overflow=overflow)


def fine_round(entries, residual, full_basis):
    """One round over the live entries. Returns the updated file, every result and the best peak."""
    entries = list(entries)
    results = []
    best = None
    for index, entry in enumerate(entries):
        if entry.power == 0:
            continue
        result = fine_entry(residual, full_basis, index, entry.lag)
        results.append(result)

        # W1 keeps the coarse centre in the lag field
        entries[index] = replace(entry, power=fp14(result.power),
                                 amp_i=amplitude8(result.acc_i), amp_q=amplitude8(result.acc_q))

        if best is None or result.power > best.power:
            best = result
    return entries, results, best


# Subtraction

def basis_energy(full_basis, start):
    window = full_basis[start:start + FINE_LENGTH]
    return int((window * window).sum())


def divide(acc, energy):
    """Signed amplitude in receive units with 11 fractional bits, limited to +-32767."""
    quotient, remainder = divmod(abs(acc) << 15, energy)
    if 2 * remainder > energy or (2 * remainder == energy and quotient & 1):
        quotient += 1
    quotient = min(quotient, 32767)
    return -quotient if acc < 0 else quotient


def subtract(residual, full_basis, lag, amp_i, amp_q):
    residual = residual.copy()
    b_i = full_basis[:DEPTH - lag, 0]
    b_q = full_basis[:DEPTH - lag, 1]
    t_i = amp_i * b_i - amp_q * b_q
    t_q = amp_i * b_q + amp_q * b_i
    residual[lag:, 0] = sat(residual[lag:, 0] - rhe(t_i, 11), 16)
    residual[lag:, 1] = sat(residual[lag:, 1] - rhe(t_q, 11), 16)
    return residual


# Measurement

@dataclass
class Settings:
    coarse_threshold: int
    fine_threshold: int
    energy_floor: int = 1
    velocity: int = 0

    def words(self):
        return [self.coarse_threshold, self.fine_threshold, self.energy_floor, self.velocity]


@dataclass
class Source:
    lag: int
    amp_i: int
    amp_q: int
    distance: int
    power: int
    subtracted: bool
    energy: int
    entry: int


@dataclass
class Round:
    results: list
    best: FineResult
    source: Source = None


@dataclass
class Measurement:
    capture: Capture
    settings: Settings
    coarse: CoarseResult
    hits: list
    coarse_list: list
    inserted: list
    entries: list
    sources: list
    rounds: list
    residual: np.ndarray
    overflow: bool
    low_energy: bool
    state: int = DONE
    capture_valid: bool = True

    def status(self):
        busy = self.state not in (IDLE, DONE)
        return (self.state | busy << 3 | self.capture_valid << 4 | self.overflow << 5
                | self.low_energy << 6 | len(self.sources) << 8 | len(self.hits) << 16)

    def source_words(self, k):
        if k >= len(self.sources):
            return [0, 0, 0, 0]
        source = self.sources[k]
        return [source.lag | source.subtracted << 16 | 1 << 31,
                (source.amp_i & 0xFFFF) | (source.amp_q & 0xFFFF) << 16,
                source.distance,
                source.power]

    def candidate_words(self, i):
        entry = self.entries[i]
        return [entry.lag | entry.power << 16, (entry.amp_i & 0xFF) | (entry.amp_q & 0xFF) << 8]

    def expected_reads(self):
        """(address, value) pairs: STATUS, every SOURCE word, both words of every CANDIDATE."""
        reads = [(0x008, self.status())]
        for k in range(MAX_SOURCES):
            for word, value in enumerate(self.source_words(k)):
                reads.append((0x100 + 16 * k + 4 * word, value))
        for i in range(ENTRIES):
            for word, value in enumerate(self.candidate_words(i)):
                reads.append((0x200 + 8 * i + 4 * word, value))
        return reads

    def memories(self):
        """MEM_DATA words of the five sample memories after the measurement."""
        return {
            "full_basis": memory_words(self.capture.full_basis),
            "full_receive": memory_words(self.capture.full_receive),
            "residual": memory_words(self.residual),
            "decimated_basis": memory_words(self.capture.decimated_basis),
            "decimated_receive": memory_words(self.capture.decimated_receive),
        }

    def estimated_cycles(self, lanes=LANES):
        """Rough clk_core cycles from the start of the coarse pass to DONE."""
        coarse = -(-COARSE_LAGS // lanes) * COARSE_LENGTH + lanes - 1
        fine = sum(-(-result.lags // lanes) * (FINE_LENGTH + lanes - 1)
                   for round_ in self.rounds for result in round_.results)
        return coarse + fine + 1100 * len(self.sources)


def memory_words(samples):
    """MEM_DATA words of a sample memory in index order (sample n at index n)."""
    return [int(i) & 0xFFFF | (int(q) & 0xFFFF) << 16 for i, q in samples]


def measure(cap, settings):
    """One measurement from a stored capture, starting with a fresh residual and an empty file.

    The clear at START and RERUN zeroes every field of every entry.
    """
    entries = [Entry()] * ENTRIES
    residual = cap.full_receive.copy()

    # coarse pass, hits in lag order
    coarse = coarse_pass(cap)
    hits = [lag for lag in range(COARSE_LAGS) if coarse.power[lag] > settings.coarse_threshold]
    coarse_list = []
    inserted = []
    for lag in hits:
        power = int(coarse.power[lag])
        coarse_list.append(coarse_word(lag, power))
        new = Entry(lag=4 * lag, power=fp14(power),
                    amp_i=amplitude8(int(coarse.acc_i[lag])), amp_q=amplitude8(int(coarse.acc_q[lag])))
        inserted.append(new)
        entries = sorted_insert(entries, new)
    overflow = coarse.overflow

    # fine rounds and subtraction
    sources = []
    rounds = []
    low_energy = False
    while len(sources) < MAX_SOURCES and any(entry.power for entry in entries):
        entries, results, best = fine_round(entries, residual, cap.full_basis)
        round_ = Round(results=results, best=best)
        rounds.append(round_)
        overflow = overflow or any(result.overflow for result in results)
        if best.power <= settings.fine_threshold:
            break

        energy = basis_energy(cap.full_basis, best.start)
        low_energy = energy < settings.energy_floor or energy == 0
        if low_energy:
            amp_i = amp_q = 0
        else:
            amp_i = divide(best.acc_i, energy)
            amp_q = divide(best.acc_q, energy)
            residual = subtract(residual, cap.full_basis, best.lag, amp_i, amp_q)
        entries[best.index] = replace(entries[best.index], power=0, amp_i=0, amp_q=0)
        source = Source(lag=best.lag, amp_i=amp_i, amp_q=amp_q,
                        distance=(best.lag * settings.velocity) & ((1 << 26) - 1),
                        power=best.power, subtracted=not low_energy, energy=energy,
                        entry=best.index)
        sources.append(source)
        round_.source = source
        if low_energy:
            break

    return Measurement(capture=cap, settings=settings, coarse=coarse, hits=hits,
                       coarse_list=coarse_list, inserted=inserted, entries=entries,
                       sources=sources, rounds=rounds, residual=residual,
                       overflow=overflow, low_energy=low_energy)


def rerun(previous, settings):
    """RERUN: the residual is restored from the full-rate receive and the search runs again."""
    return measure(previous.capture, settings)
