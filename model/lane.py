# Lane model

import numpy as np

from formats import round_shift, saturate, saturate_unsigned, wrap

NUM_REFS = 4
ENTRIES_PER_REF = 7
DELAY_WINDOW = 256
WINDOW = 512
SNAPSHOT_LEAD = 255
SNAPSHOT_WORDS = 767
NUM_CANDIDATES = NUM_REFS * DELAY_WINDOW

# correlators a lane, NUM_CORRELATORS of the RTL package
NUM_CORRELATORS = 2


class TapBank:
    """One bank of the live canceller: 4 references x 7 entries."""

    def __init__(self):
        self.entries = [[(False, 0, 0, 0) for _ in range(ENTRIES_PER_REF)] for _ in range(NUM_REFS)]

    def copy(self):
        bank = TapBank()
        bank.entries = [list(row) for row in self.entries]
        return bank

    def write(self, ref, entry, valid, delay, h_i, h_q):
        self.entries[ref][entry] = (bool(valid), delay & 0xFF, saturate(h_i, 18), saturate(h_q, 18))

    def valid_taps(self):
        """Valid taps in lane order (reference-major, entry-minor)."""
        taps = []
        for ref in range(NUM_REFS):
            for entry in range(ENTRIES_PER_REF):
                valid, delay, h_i, h_q = self.entries[ref][entry]
                if valid:
                    taps.append((ref, delay, h_i, h_q))
        return taps

    @staticmethod
    def from_slots(slots):
        """Fill a bank from estimator slots (ref, delay, h_i, h_q), entry = rank within the reference."""
        bank = TapBank()
        rank = [0] * NUM_REFS
        for ref, delay, h_i, h_q in slots:
            if rank[ref] >= ENTRIES_PER_REF:
                raise ValueError("more than seven taps on reference %d" % ref)
            bank.write(ref, rank[ref], True, delay, h_i, h_q)
            rank[ref] += 1
        return bank


def commit_sample(samples_before_commit, next_reads_begun):
    """First sample that uses a committed bank.

    samples_before_commit is the SAMPLES count when the commit reaches the lane. The next
    sample's delay-2 products are read ahead, so it keeps the old bank once they have begun.
    """
    if next_reads_begun:
        return samples_before_commit + 2
    return samples_before_commit + 1


def delayed(stream, delay):
    """stream[n - delay] with zeros before the first sample."""
    if delay == 0:
        return stream
    out = np.zeros_like(stream)
    out[delay:] = stream[:-delay]
    return out


def cancel(ref_i, ref_q, rx_i, rx_q, banks, bank_of_sample, enable=True):
    """Live canceller of one chain.

    ref_i, ref_q: arrays [samples, 4]; rx_i, rx_q: arrays [samples]; banks: list of TapBank;
    bank_of_sample: array of bank indices, one per sample. History before the first sample is
    taken as zero, whereas the hardware's history SRAM is undefined there.
    """
    samples = len(rx_i)
    if not enable:
        return rx_i.astype(np.int64).copy(), rx_q.astype(np.int64).copy()
    acc_i = rx_i.astype(np.int64) << 15
    acc_q = rx_q.astype(np.int64) << 15
    bank_of_sample = np.asarray(bank_of_sample)
    for index, bank in enumerate(banks):
        use = bank_of_sample == index
        if not use.any():
            continue
        for ref, delay, h_i, h_q in bank.valid_taps():
            x_i = delayed(ref_i[:, ref].astype(np.int64), delay)
            x_q = delayed(ref_q[:, ref].astype(np.int64), delay)
            acc_i[use] -= (h_i * x_i - h_q * x_q)[use]
            acc_q[use] -= (h_i * x_q + h_q * x_i)[use]
    assert len(acc_i) == samples
    return saturate(round_shift(acc_i, 15), 16), saturate(round_shift(acc_q, 15), 16)


def block_exponent(r_i, r_q):
    """Largest s with (m << s) <= 32767, 15 for a silent window, 0 when m is 32768."""
    peak = int(max(np.abs(r_i).max(), np.abs(r_q).max()))
    if peak == 0:
        return 15
    shift = 0
    while shift < 15 and (peak << (shift + 1)) <= 32767:
        shift += 1
    return shift


class Snapshot:
    """A lane's acquisition state: received and residual snapshots, reference window, exponent."""

    def __init__(self, ref_i, ref_q, rx_i, rx_q, sample0):
        if sample0 < SNAPSHOT_LEAD:
            raise ValueError("capture needs 255 samples of reference history")
        first = sample0 - SNAPSHOT_LEAD
        self.ref_i = ref_i[first:first + SNAPSHOT_WORDS].astype(np.int64)
        self.ref_q = ref_q[first:first + SNAPSHOT_WORDS].astype(np.int64)
        self.y_i = rx_i[sample0:sample0 + WINDOW].astype(np.int64)
        self.y_q = rx_q[sample0:sample0 + WINDOW].astype(np.int64)
        if len(self.ref_i) != SNAPSHOT_WORDS or len(self.y_i) != WINDOW:
            raise ValueError("stream too short for a capture")
        self.r_i = wrap(round_shift(self.y_i, 1), 16)
        self.r_q = wrap(round_shift(self.y_q, 1), 16)
        self.exponent = block_exponent(self.r_i, self.r_q)

    def atom(self, ref, delay):
        """a[n] = x_ref[n - delay] for n = 0..511."""
        start = SNAPSHOT_LEAD - delay
        return self.ref_i[start:start + WINDOW, ref], self.ref_q[start:start + WINDOW, ref]

    # correlator input

    def correlator_input(self):
        shift = self.exponent
        r8_i = saturate(round_shift(self.r_i << shift, 8), 8)
        r8_q = saturate(round_shift(self.r_q << shift, 8), 8)
        return r8_i, r8_q

    # correlation pass

    def correlation_pass(self):
        """c16 of every candidate 4d + r, as arrays [1024] of I and Q."""
        r8_i, r8_q = self.correlator_input()
        c_i = np.zeros(NUM_CANDIDATES, dtype=np.int64)
        c_q = np.zeros(NUM_CANDIDATES, dtype=np.int64)
        for delay in range(DELAY_WINDOW):
            for ref in range(NUM_REFS):
                a_i, a_q = self.atom(ref, delay)
                acc_i = int(np.dot(a_i, r8_i) + np.dot(a_q, r8_q))
                acc_q = int(np.dot(a_i, r8_q) - np.dot(a_q, r8_i))
                candidate = 4 * delay + ref
                c_i[candidate] = saturate(round_shift(acc_i, 15), 16)
                c_q[candidate] = saturate(round_shift(acc_q, 15), 16)
        return c_i, c_q

    # atom sweep

    def atom_sweep(self, ref, delay):
        """Energy and new entry of z for the atom (ref, delay)."""
        a_i, a_q = self.atom(ref, delay)
        energy = int(np.dot(a_i, a_i) + np.dot(a_q, a_q))
        z_i = int(np.dot(a_i, self.y_i) + np.dot(a_q, self.y_q))
        z_q = int(np.dot(a_i, self.y_q) - np.dot(a_q, self.y_i))
        # Shift without rounding, as the lane's correlators do.
        energy = saturate_unsigned(energy >> 9, 32)
        return energy, saturate(z_i >> 9, 32), saturate(z_q >> 9, 32)

    # Gram sweep

    def gram_sweep(self, new_atom, old_atoms):
        """g = a_old^H a_new for each old atom, in command order."""
        n_i, n_q = self.atom(*new_atom)
        results = []
        for old in old_atoms:
            o_i, o_q = self.atom(*old)
            g_i = int(np.dot(o_i, n_i) + np.dot(o_q, n_q))
            g_q = int(np.dot(o_i, n_q) - np.dot(o_q, n_i))
            results.append((saturate(g_i >> 9, 32), saturate(g_q >> 9, 32)))
        return results

    # residual sweep

    def residual_sweep(self, delay, taps, first, last, chained=None):
        """taps: list of (ref, h_i, h_q) at this delay, references ascending.

        chained: (delay, ref, h_i, h_q) of a one-tap group at a larger delay that shares the
        sweep, or None. Both groups enter one accumulation before the single rounding.
        """
        if first:
            acc_i = self.y_i << 15
            acc_q = self.y_q << 15
        else:
            acc_i = self.r_i << 16
            acc_q = self.r_q << 16
        terms = [(ref, delay, h_i, h_q) for ref, h_i, h_q in taps]
        if chained is not None:
            chained_delay, chained_ref, chained_i, chained_q = chained
            if chained_delay <= delay:
                raise ValueError("a chained group must lie above the sweep's own delay")
            terms.append((chained_ref, chained_delay, chained_i, chained_q))
        for ref, tap_delay, h_i, h_q in terms:
            a_i, a_q = self.atom(ref, tap_delay)
            acc_i = acc_i - (h_i * a_i - h_q * a_q)
            acc_q = acc_q - (h_i * a_q + h_q * a_i)
        self.r_i = wrap(round_shift(acc_i, 16), 16)
        self.r_q = wrap(round_shift(acc_q, 16), 16)
        if last:
            self.exponent = block_exponent(self.r_i, self.r_q)
        return self.exponent


def regressor(ref_i, ref_q, bank, sample):
    """Regressor of one sample: u_j = x_ref[n - d] of every valid tap in lane order."""
    values = []
    for ref, delay, _, _ in bank.valid_taps():
        index = sample - delay
        if index < 0:
            values.append((0, 0))
        else:
            values.append((int(ref_i[index, ref]), int(ref_q[index, ref])))
    return values


def pass_cycles(correlators):
    """Broadcast words of one correlation pass with N correlators."""
    total = 0
    sub_passes = -(-NUM_CANDIDATES // correlators)
    for sub in range(sub_passes):
        low = (sub * correlators) // 4
        high = min((sub * correlators + correlators - 1) // 4, DELAY_WINDOW - 1)
        total += WINDOW + (high - low)
    return total
