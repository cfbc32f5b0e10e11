# Estimator model

import estimator_math as em

from lane import DELAY_WINDOW, NUM_CORRELATORS, NUM_REFS, TapBank, regressor

MAX_SLOTS = 16


def corr_words(c_i, c_q, exponent):
    """CORR_WORD messages of one pass, in arrival order."""
    words = []
    for delay in range(DELAY_WINDOW):
        pairs = [(int(c_i[4 * delay + ref]), int(c_q[4 * delay + ref])) for ref in range(NUM_REFS)]
        words.append((delay, exponent, pairs))
    return words


def delay_groups(support, taps):
    """Residual sweep groups: delays ascending, references ascending within a delay."""
    groups = {}
    for (ref, delay), (h_i, h_q) in zip(support, taps):
        groups.setdefault(delay, []).append((ref, h_i, h_q))
    return [(delay, sorted(groups[delay])) for delay in sorted(groups)]


def plan_residual_sweeps(groups, correlators=NUM_CORRELATORS):
    """Residual sweeps of one recompute as (delay, taps, chained), groups taken in ascending delay.

    A group of more than min(N, 4) taps is split into sweeps of the lowest references. The
    sweep that finishes a group also carries the next group when that group holds exactly
    one tap and a correlator is left over, and the pair then counts as done.
    """
    per_sweep = min(correlators, NUM_REFS)
    sweeps = []
    index = 0
    while index < len(groups):
        delay, group = groups[index]
        chunks = [group[start:start + per_sweep] for start in range(0, len(group), per_sweep)]
        for chunk in chunks[:-1]:
            sweeps.append((delay, chunk, None))
        chained = None
        if index + 1 < len(groups) and len(groups[index + 1][1]) == 1 and len(chunks[-1]) < per_sweep:
            next_delay, next_group = groups[index + 1]
            chained = (next_delay,) + tuple(next_group[0])
            index += 1
        sweeps.append((delay, chunks[-1], chained))
        index += 1
    return sweeps


def residual_sweeps(snapshot, support, taps, correlators=NUM_CORRELATORS):
    """Recompute the residual snapshot from y, two delay groups a sweep where they pair."""
    sweeps = plan_residual_sweeps(delay_groups(support, taps), correlators)
    for index, (delay, group, chained) in enumerate(sweeps):
        snapshot.residual_sweep(delay, group, first=index == 0, last=index == len(sweeps) - 1,
                                chained=chained)
    return len(sweeps)


class ChainPursuit:
    """Matching pursuit of one chain on its lane's snapshot."""

    def __init__(self, snapshot, max_taps, peak_floor, schur_floor, correlators=NUM_CORRELATORS):
        self.snapshot = snapshot
        self.max_taps = min(max(max_taps, 1), MAX_SLOTS)
        self.peak_floor = peak_floor
        self.schur_floor = schur_floor
        self.correlators = correlators
        self.support = []
        self.z_words = []
        self.taps = []
        self.triangle = {}
        self.stop = None
        self.history = []

    def iterate(self):
        """One iteration; returns False once the pursuit has ended."""
        snapshot = self.snapshot
        c_i, c_q = snapshot.correlation_pass()
        peak = em.select_peak(corr_words(c_i, c_q, snapshot.exponent), self.support, self.peak_floor)
        if peak is None:
            self.stop = "no candidate"
            return False
        ref = peak % NUM_REFS
        delay = peak // NUM_REFS

        # atom and Gram sweeps
        energy, z_i, z_q = snapshot.atom_sweep(ref, delay)
        gram = snapshot.gram_sweep((ref, delay), self.support)

        # bordering and projection
        accepted, schur = em.border(self.triangle, len(self.support), energy, gram, self.schur_floor)
        metric = int(c_i[peak]) ** 2 + int(c_q[peak]) ** 2
        self.history.append({"peak": peak, "exponent": snapshot.exponent, "metric": metric,
                             "energy": energy, "schur": schur, "accepted": accepted})
        if not accepted:
            self.stop = "schur floor"
            return False
        self.support.append((ref, delay))
        self.z_words.append((z_i, z_q))
        self.taps = em.project(self.triangle, self.z_words, len(self.support))
        if len(self.support) >= self.max_taps:
            self.stop = "max taps"
            return False

        # residual for the next pass
        residual_sweeps(snapshot, self.support, self.taps, self.correlators)
        return True

    def run(self):
        while self.iterate():
            pass
        return self.slots()

    def slots(self):
        """Slots in pursuit order: (ref, delay, h_i, h_q)."""
        return [(ref, delay, h_i, h_q) for (ref, delay), (h_i, h_q) in zip(self.support, self.taps)]


def check_slots(slots):
    """The LOAD_TAPS rule: at most seven taps a reference, no repeated (ref, delay)."""
    per_ref = [0] * NUM_REFS
    seen = set()
    for ref, delay, _, _ in slots:
        per_ref[ref] += 1
        if per_ref[ref] > em.MAX_TAPS_PER_REF or (ref, delay) in seen:
            return False
        seen.add((ref, delay))
    return True


class ChainTracker:
    """Support-restricted RLS of one chain over all 16 slots (None where a slot is invalid)."""

    def __init__(self, slots, triangle, lambda_reg, energy_floor):
        self.slots = list(slots) + [None] * (MAX_SLOTS - len(slots))
        self.triangle = dict(triangle)
        for col in range(MAX_SLOTS):
            for row in range(col + 1):
                self.triangle.setdefault(em.tri_addr(row, col), (0, 0))
        self.lambda_reg = lambda_reg
        self.energy_floor = energy_floor
        self.updates = 0
        self.skipped = 0

    def valid_slots(self):
        return [slot for slot in self.slots if slot is not None]

    def bank(self):
        return TapBank.from_slots(self.valid_slots())

    def update(self, ref_i, ref_q, residual, sample):
        """One RLS update from the regressor and residual of one sample."""
        bank = self.bank()
        lane_values = regressor(ref_i, ref_q, bank, sample)
        lane_order = [(ref, delay) for ref, delay, _, _ in bank.valid_taps()]
        values = []
        refs = []
        taps = []
        for slot in self.slots:
            if slot is None:
                values.append((0, 0))
                refs.append(None)
                taps.append((0, 0))
            else:
                ref, delay, h_i, h_q = slot
                values.append(lane_values[lane_order.index((ref, delay))])
                refs.append(ref)
                taps.append((h_i, h_q))
        gamma, _ = em.rls_update(self.triangle, taps, values, residual, refs, MAX_SLOTS,
                                 self.lambda_reg, self.energy_floor)
        if gamma is None:
            self.skipped += 1
        else:
            for index, slot in enumerate(self.slots):
                if slot is not None:
                    self.slots[index] = (slot[0], slot[1]) + tuple(taps[index])
        self.updates += 1
        return gamma


def load_taps(slots, init_p):
    """LOAD_TAPS: P = INIT_P on the valid slots, slots given as 16 entries or None."""
    valid = [index < len(slots) and slots[index] is not None for index in range(MAX_SLOTS)]
    return em.load_identity(init_p, valid)
