# Model self-test

import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import budget  # noqa: E402
import estimator_math as em  # noqa: E402
from estimator import ChainPursuit, ChainTracker, load_taps, plan_residual_sweeps  # noqa: E402
from formats import round_shift, saturate, wrap  # noqa: E402
from lane import NUM_CORRELATORS, Snapshot, TapBank, block_exponent, cancel, commit_sample, pass_cycles  # noqa: E402
from registers import TOP_REGISTERS, Estimator, Lane, image_to_slots, slots_to_image  # noqa: E402

RMS = 0.2 * 32768


def make_references(rng, samples, muted=()):
    ref_i = saturate(np.round(rng.standard_normal((samples, 4)) * RMS).astype(np.int64), 16)
    ref_q = saturate(np.round(rng.standard_normal((samples, 4)) * RMS).astype(np.int64), 16)
    for ref in muted:
        ref_i[:, ref] = 0
        ref_q[:, ref] = 0
    return ref_i, ref_q


def float_echo(ref_i, ref_q, taps, circular):
    x = ref_i + 1j * ref_q
    y = np.zeros(len(x), dtype=complex)
    for ref, delay, h in taps:
        if circular:
            y += h * np.roll(x[:, ref], delay)
        else:
            y[delay:] += h * x[:len(x) - delay, ref]
    return y


def to_receive(y, rng, noise):
    y = y + (rng.standard_normal(len(y)) + 1j * rng.standard_normal(len(y))) * noise
    return saturate(np.round(y.real).astype(np.int64), 16), saturate(np.round(y.imag).astype(np.int64), 16)


def quantize(h):
    return int(round(h.real * 32768)), int(round(h.imag * 32768))


def test_echo_cancelled_to_noise_floor():
    print("cancelling a 16-tap echo")
    rng = np.random.default_rng(11)
    samples = 4000
    ref_i, ref_q = make_references(rng, samples)
    taps = []
    for ref in range(4):
        for delay in (ref, 17 + 50 * ref, 90 + 40 * ref, 255 - ref):
            taps.append((ref, delay, rng.uniform(0.02, 0.2) * np.exp(2j * np.pi * rng.uniform())))
    noise = 3.0
    y_float = float_echo(ref_i, ref_q, taps, circular=False)
    rx_i, rx_q = to_receive(y_float, rng, noise)
    bank = TapBank.from_slots([(ref, delay) + quantize(h) for ref, delay, h in taps])
    res_i, res_q = cancel(ref_i, ref_q, rx_i, rx_q, [bank], np.zeros(samples, dtype=int))

    # floating-point residual with the exact taps
    expected = (rx_i + 1j * rx_q) - y_float
    settled = slice(256, samples)
    model = res_i[settled] + 1j * res_q[settled]
    difference = np.sqrt(np.mean(np.abs(model - expected[settled]) ** 2))
    residual = np.sqrt(np.mean(np.abs(model) ** 2) / 2)
    echo = np.sqrt(np.mean(np.abs(y_float[settled]) ** 2) / 2)
    print("echo %.0f LSB rms, residual %.2f, noise %.2f, model against float %.2f" % (echo, residual, noise, difference))
    assert difference < 1.0
    assert residual < 1.15 * noise


def test_disabled_canceller_passes_receive():
    rng = np.random.default_rng(12)
    ref_i, ref_q = make_references(rng, 64)
    rx_i, rx_q = to_receive(float_echo(ref_i, ref_q, [(0, 0, 0.5)], False), rng, 1.0)
    bank = TapBank.from_slots([(0, 0, 16384, 0)])
    res_i, res_q = cancel(ref_i, ref_q, rx_i, rx_q, [bank], np.zeros(64, dtype=int), enable=False)
    assert (res_i == rx_i).all() and (res_q == rx_q).all()


def test_commit_sample_switches_every_product():
    print("switching banks at the commit sample")
    rng = np.random.default_rng(13)
    samples = 100
    ref_i, ref_q = make_references(rng, samples)
    rx_i = np.zeros(samples, dtype=np.int64)
    rx_q = np.zeros(samples, dtype=np.int64)
    old = TapBank.from_slots([(0, 0, 8192, 0), (1, 1, 0, 8192), (2, 5, -8192, 0)])
    new = TapBank.from_slots([(0, 0, -8192, 0), (1, 1, 0, -8192), (2, 5, 8192, 0)])
    assert commit_sample(40, False) == 41
    first = commit_sample(40, True)
    assert first == 42
    select = (np.arange(samples) >= first).astype(int)
    res_i, _ = cancel(ref_i, ref_q, rx_i, rx_q, [old, new], select)
    all_old, _ = cancel(ref_i, ref_q, rx_i, rx_q, [old], np.zeros(samples, dtype=int))
    all_new, _ = cancel(ref_i, ref_q, rx_i, rx_q, [new], np.zeros(samples, dtype=int))
    assert (res_i[:first] == all_old[:first]).all()
    assert (res_i[first:] == all_new[first:]).all()


def test_block_exponent_limits():
    zero = np.zeros(512, dtype=np.int64)
    assert block_exponent(zero, zero) == 15
    for peak, shift in ((1, 14), (16383, 1), (16384, 0), (32767, 0), (-32768, 0), (200, 7)):
        values = zero.copy()
        values[100] = peak
        assert block_exponent(values, zero) == shift, peak


def periodic_case(rng, taps, noise, muted=()):
    period = 512
    ref_i, ref_q = make_references(rng, period, muted)
    y_float = float_echo(ref_i, ref_q, taps, circular=True)
    rx_i, rx_q = to_receive(y_float, rng, noise)
    looped = lambda stream: np.concatenate([stream] * 3)  # noqa: E731
    return ref_i, ref_q, rx_i, rx_q, looped


def test_correlation_matches_float_and_start():
    print("correlating against floating point")
    rng = np.random.default_rng(14)
    taps = [(2, 37, 0.5 * np.exp(0.7j)), (0, 200, 0.05j)]
    ref_i, ref_q, rx_i, rx_q, looped = periodic_case(rng, taps, 2.0)
    first = Snapshot(looped(ref_i), looped(ref_q), looped(rx_i), looped(rx_q), 512)
    later = Snapshot(looped(ref_i), looped(ref_q), looped(rx_i), looped(rx_q), 777)
    c_i, c_q = first.correlation_pass()
    d_i, d_q = later.correlation_pass()
    assert (c_i == d_i).all() and (c_q == d_q).all()

    # normalized correlation of the unquantized residual
    x = ref_i + 1j * ref_q
    y = (rx_i + 1j * rx_q) / 2
    reference = np.array([np.sum(np.conj(np.roll(x[:, c % 4], c // 4)) * y) for c in range(1024)])
    scale = 2.0 ** first.exponent / 256 / 32768
    model = c_i + 1j * c_q
    error = np.abs(model - reference * scale) / np.abs(reference * scale).max()
    print("exponent %d, peak at %d, worst error %.4f of the peak" % (first.exponent, np.argmax(np.abs(model)), error.max()))
    assert np.argmax(np.abs(model)) == 4 * 37 + 2
    assert error.max() < 0.01


def test_pursuit_finds_planted_taps():
    print("running a pursuit on three planted taps")
    rng = np.random.default_rng(15)
    taps = [(1, 12, 0.45 * np.exp(1.1j)), (3, 12, 0.2 * np.exp(-2j)), (0, 180, 0.1)]
    ref_i, ref_q, rx_i, rx_q, looped = periodic_case(rng, taps, 1.0)
    snapshot = Snapshot(looped(ref_i), looped(ref_q), looped(rx_i), looped(rx_q), 512)
    pursuit = ChainPursuit(snapshot, 5, 40, 1000)
    slots = pursuit.run()
    print("found %s, stop: %s" % ([(r, d) for r, d, _, _ in slots], pursuit.stop))
    assert sorted((r, d) for r, d, _, _ in slots) == sorted((r, d) for r, d, _ in taps)
    assert pursuit.stop == "no candidate"

    # least squares on the same atoms
    x = ref_i + 1j * ref_q
    atoms = np.array([np.roll(x[:, r], d) for r, d, _, _ in slots]).T
    solution = np.linalg.lstsq(atoms, rx_i + 1j * rx_q, rcond=None)[0]
    for (r, d, h_i, h_q), exact in zip(slots, solution):
        error = abs(complex(h_i, h_q) / 32768 - exact) * 32768
        print("tap r%d d%d error %.2f LSB" % (r, d, error))
        assert error < 3.0


def test_pursuit_skips_muted_reference():
    rng = np.random.default_rng(16)
    ref_i, ref_q, rx_i, rx_q, looped = periodic_case(rng, [(0, 0, 0.5)], 0.0, muted=(0,))
    snapshot = Snapshot(looped(ref_i), looped(ref_q), looped(rx_i), looped(rx_q), 512)
    pursuit = ChainPursuit(snapshot, 4, 0, 0)
    assert pursuit.run() == [] and pursuit.stop == "schur floor"


def test_rls_tracks_float():
    print("tracking against floating-point RLS")
    rng = np.random.default_rng(17)
    period = 1024
    ref_i, ref_q = make_references(rng, period)
    true_taps = [(r, 3 + 20 * k + r, 0.1 * np.exp(1j * (r + k))) for r in range(4) for k in range(2)]
    y = float_echo(ref_i, ref_q, true_taps, circular=True)
    rx_i, rx_q = to_receive(y, rng, 1.0)
    start = [(r, d) + quantize(h + 0.01) for r, d, h in true_taps]
    tracker = ChainTracker(start, load_taps(start, 0x40000000), 0xFF80, 0x10000)
    lam = 0xFF80 / 65536
    p_float = np.eye(len(start)) * 0x40000000 / 2 ** em.RLS_FRAC
    h_float = np.array([complex(h_i, h_q) / 32768 for _, _, h_i, h_q in start])
    x = ref_i + 1j * ref_q
    for step in range(40):
        sample = 300 + 97 * step
        u = np.array([x[(sample - d) % period, r] for r, d, _ in true_taps])
        h_model = np.array([complex(s[2], s[3]) for s in tracker.slots if s is not None])
        estimate = np.sum(h_model * u)
        acc = (complex(rx_i[sample % period], rx_q[sample % period]) * 2 ** 15 - estimate)
        residual = (int(round_shift(int(acc.real), 15)), int(round_shift(int(acc.imag), 15)))
        window_i = np.roll(ref_i, 255 - sample % period, axis=0)
        window_q = np.roll(ref_q, 255 - sample % period, axis=0)
        tracker.update(window_i, window_q, residual, 255)

        # same update in floating point from the same error
        phi = np.conj(u)
        gain = p_float @ phi / (lam + np.real(np.conj(phi) @ p_float @ phi))
        h_float = h_float + gain * complex(*residual)
        p_float = (p_float - np.outer(gain, np.conj(p_float @ phi))) / lam
    h_model = np.array([complex(s[2], s[3]) for s in tracker.slots if s is not None]) / 32768
    gap = np.abs(h_model - h_float).max() * 32768
    error = np.abs(h_model - np.array([h for _, _, h in true_taps])).max() * 32768
    print("model against float %.2f LSB, against the true taps %.1f LSB" % (gap, error))

    # Each update rounds the taps to 18 bits, and these errors add up as a random walk of about 0.3 LSB a step.
    assert gap < 8.0
    assert error < 40.0


def test_correlators_follow_the_package():
    path = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "pkg", "ec_pkg.sv")
    with open(path) as handle:
        found = re.search(r"localparam\s+int\s+NUM_CORRELATORS\s*=\s*(\d+)\s*;", handle.read())
    assert found, "no NUM_CORRELATORS in %s" % path
    print("package NUM_CORRELATORS %s, model %d" % (found[1], NUM_CORRELATORS))
    assert int(found[1]) == NUM_CORRELATORS
    assert TOP_REGISTERS["CORRELATORS"][2] == NUM_CORRELATORS


def test_registers():
    estimator = Estimator()
    assert estimator.read(0x05) == 0xFF80 and estimator.read(0x06) == 16 and estimator.read(0x00) == 0xF0
    estimator.write(0x00, 0xF1)
    assert estimator.read(0x01) & 1
    estimator.write(0x00, 0xF1)
    assert estimator.read(0x01) & 4
    fresh = Estimator()
    fresh.write(0x06, 0)
    assert fresh.read(0x06) == 16 and fresh.read(0x01) & 4
    chains = [[(0, d, 100, -100) for d in range(8)], [], [], []]
    fresh.image = slots_to_image(chains)
    fresh.write(0x00, 0x18)
    assert fresh.read(0x01) & 4 and not fresh.read(0x01) & 1
    assert image_to_slots(slots_to_image(chains))[0][:8] == chains[0]


def test_lane_registers():
    lane = Lane()
    c_i = np.arange(1024) - 512
    c_q = -np.arange(1024)
    lane.load_pass(c_i, c_q, 3)
    lane.write(0x04, 1023)
    assert lane.read(0x05) == ((-1023 & 0xFFFF) << 16 | 511)
    assert lane.read(0x04) == 0 and lane.read(0x05) == ((0 << 16) | (-512 & 0xFFFF))
    lane.in_sweep = True
    assert lane.read(0x05) == 0 and lane.read(0x04) == 2
    lane.load_bank(TapBank.from_slots([(2, 9, -5, 7)]))
    assert lane.read(0x00) == 3 | (1 << 4)
    assert lane.read(0x20 + 14) == (1 << 31) | (9 << 23) and lane.read(0x40 + 14) == (-5 & 0xFFFFFFFF)


def test_budgets(monkeypatch):
    assert pass_cycles(4) == 131072
    for correlators in range(2, 7):
        assert abs(pass_cycles(correlators) * correlators - 524288) <= 5242
    total = budget.acquisition_cycles(4)
    print("worst-case acquisition %d cycles" % total)
    assert total <= budget.LIMIT and budget.main() == 0

    # A bordering 16,000 cycles a chain slower must push the worst case over the limit.
    monkeypatch.setattr(budget, "BORDER_CYCLES", budget.BORDER_CYCLES + 16000)
    print("with slower bordering: %d cycles" % budget.acquisition_cycles(4))
    assert budget.main() == 1


def test_committed_cases_are_current(tmp_path):
    """Regenerate the quick cases and compare them with tests/cases, so that a change of the
    estimator arithmetic cannot leave stale expected results behind."""
    import filecmp

    import make_cases

    committed = make_cases.CASES
    make_cases.CASES = str(tmp_path)
    try:
        for step in (make_cases.case_latency, make_cases.case_correlation,
                     make_cases.case_pursuit, make_cases.case_muted, make_cases.case_shift):
            step()
    finally:
        make_cases.CASES = committed
    stale = []
    for case in sorted(os.listdir(tmp_path)):
        for name in sorted(os.listdir(tmp_path / case)):
            if not filecmp.cmp(tmp_path / case / name, os.path.join(committed, case, name), shallow=False):
                stale.append("%s/%s" % (case, name))
    print("regenerated %d cases, stale files: %s" % (len(os.listdir(tmp_path)), stale or "none"))
    assert not stale, "run python3 model/make_cases.py"



def test_partial_residuals_cancel_across_groups():
    # Echoes of +30,000, +30,000, +30,000 and -90,000 at distinct delays meet at one
    # sample, so the received sample stays near 0 while the third partial residual
    # passes the half-scale range. Wrap-around must end on the true residual.
    stream = 255 + 512
    ref_i = np.zeros((stream, 4), dtype=np.int64)
    ref_q = np.zeros((stream, 4), dtype=np.int64)
    rx_i = np.zeros(stream, dtype=np.int64)
    rx_q = np.zeros(stream, dtype=np.int64)
    sample0 = 255
    hit = 100
    delays = [3, 17, 40, 90]
    samples = [20000, 20000, 20000, -30000]
    gains = [3 << 14, 3 << 14, 3 << 14, 3 << 15]
    for ref in range(4):
        ref_i[sample0 + hit - delays[ref], ref] = samples[ref]
    rx_i[sample0 + hit] = 300
    rx_i[sample0 + hit + 1] = -300
    snapshot = Snapshot(ref_i, ref_q, rx_i, rx_q, sample0)
    partials = []
    for ref in range(4):
        snapshot.residual_sweep(delays[ref], [(ref, gains[ref], 0)], ref == 0, ref == 3)
        partials.append(int(snapshot.r_i[hit]))
    print("stored partials at the sample:", partials)
    assert partials[2] > 0, "the third partial must have wrapped"
    assert partials[3] == 150
    assert int(snapshot.r_i[hit + 1]) == -150
    # The exponent follows the true residual (peak 150 at half scale), not a partial one.
    assert snapshot.exponent == block_exponent(np.array([150]), np.array([0]))


def test_chained_sweep_rounds_once():
    # Two one-tap groups 3 apart: the chained sweep must equal one accumulation with one
    # rounding, and separate sweeps must differ from it on some samples by one LSB at most.
    rng = np.random.default_rng(11)
    stream = 255 + 512
    ref_i = rng.integers(-20000, 20000, (stream, 4))
    ref_q = rng.integers(-20000, 20000, (stream, 4))
    rx_i = rng.integers(-20000, 20000, stream)
    rx_q = rng.integers(-20000, 20000, stream)
    low = (1, 2345, -678)
    high = (2, -4321, 987)
    chained = Snapshot(ref_i, ref_q, rx_i, rx_q, 255)
    chained.residual_sweep(40, [low], True, True, chained=(43,) + high)
    a_i, a_q = chained.atom(low[0], 40)
    b_i, b_q = chained.atom(high[0], 43)
    acc_i = (chained.y_i << 15) - (low[1] * a_i - low[2] * a_q) - (high[1] * b_i - high[2] * b_q)
    assert np.array_equal(chained.r_i, wrap(round_shift(acc_i, 16), 16))
    separate = Snapshot(ref_i, ref_q, rx_i, rx_q, 255)
    separate.residual_sweep(40, [low], True, False)
    separate.residual_sweep(43, [high[0:3]], False, True)
    difference = np.abs(separate.r_i - chained.r_i)
    print("samples that the left-out rounding changes: %d of 512" % np.count_nonzero(difference))
    assert difference.max() == 1 and np.count_nonzero(difference) > 0


def test_residual_sweep_plan():
    def groups(*sizes_at):
        return [(delay, [(ref, 0, 0) for ref in range(size)]) for delay, size in sizes_at]

    def shape(plan):
        return [(delay, len(taps), None if chained is None else chained[0]) for delay, taps, chained in plan]

    # one-tap groups pair in delay order at every N, and an odd one is left alone
    for correlators in (2, 4):
        assert shape(plan_residual_sweeps(groups((3, 1), (4, 1), (100, 1), (255, 1), (256, 1)), correlators)) == \
            [(3, 1, 4), (100, 1, 255), (256, 1, None)]
    # at N = 4 a group of two takes a one-tap group along, a next group of two is never chained
    assert shape(plan_residual_sweeps(groups((5, 2), (6, 1), (7, 1), (9, 2)), correlators=4)) == \
        [(5, 2, 6), (7, 1, None), (9, 2, None)]
    # at N = 2 a group of two fills the sweep, so the one-tap groups after it pair with each other
    assert shape(plan_residual_sweeps(groups((5, 2), (6, 1), (7, 1), (9, 2)), correlators=2)) == \
        [(5, 2, None), (6, 1, 7), (9, 2, None)]
    # no correlator is left after four taps, and at N = 2 a split group chains its last part
    assert shape(plan_residual_sweeps(groups((5, 4), (6, 1)), correlators=4)) == [(5, 4, None), (6, 1, None)]
    assert shape(plan_residual_sweeps(groups((5, 3), (6, 1)), correlators=2)) == [(5, 2, None), (5, 1, 6)]
    # the worst case of k one-tap groups takes ceil(k / 2) sweeps at N = 4
    assert [sweeps for sweeps, _ in budget.residual_sweeps(16, 4)] == [(k + 1) // 2 for k in range(1, 16)]

