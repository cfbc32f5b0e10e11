#!/usr/bin/env python3
# Testbench case generator

import math
import multiprocessing
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import estimator_math  # noqa: E402
from estimator import ChainPursuit, ChainTracker, check_slots, delay_groups, load_taps, plan_residual_sweeps  # noqa: E402
from formats import pack_bus, pack_iq, round_shift, saturate  # noqa: E402
from lane import NUM_CORRELATORS, Snapshot, TapBank, cancel, pass_cycles  # noqa: E402
from registers import slots_to_image, taps_found_field  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
COMMAND = "python3 model/make_cases.py"

PARAM_NAMES = ["SAMPLES", "PREROLL", "PEAK_FLOOR", "SCHUR_FLOOR", "ENERGY_FLOOR", "MAX_TAPS",
               "LAMBDA", "INIT_P", "CHAIN_MASK", "EXPONENT0", "EXPONENT1", "EXPONENT2",
               "EXPONENT3", "TAPS_FOUND", "LOOP", "TOLERANCE", "MUTED", "CYCLE_LIMIT", "UPDATES", "JUMP"]

DEFAULTS = {"PEAK_FLOOR": 0, "SCHUR_FLOOR": 0, "ENERGY_FLOOR": 0x00010000, "MAX_TAPS": 16,
            "LAMBDA": 0xFF80, "INIT_P": 0x40000000, "CHAIN_MASK": 0xF}

REF_RMS = 0.2 * 32768
HISTORY = 255

# Every pursuit runs at both counts, and the design's count must be one of them.
CORRELATORS = 4
OTHER_CORRELATORS = 2
assert NUM_CORRELATORS in (CORRELATORS, OTHER_CORRELATORS)


# file output

def write_hex(case, name, values, digits):
    folder = os.path.join(CASES, case)
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, name)
    mask = (1 << (4 * digits)) - 1
    with open(path, "w") as handle:
        handle.write("// made by %s\n" % COMMAND)
        for value in values:
            handle.write("%0*x\n" % (digits, int(value) & mask))


def write_params(case, **values):
    words = []
    for name in PARAM_NAMES:
        words.append(values.get(name, DEFAULTS.get(name, 0)))
    folder = os.path.join(CASES, case)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "params.hex"), "w") as handle:
        handle.write("// made by %s\n" % COMMAND)
        handle.write("// words: %s\n" % " ".join(PARAM_NAMES))
        for word in words:
            handle.write("%08x\n" % (int(word) & 0xFFFFFFFF))


def write_streams(case, ref_i, ref_q, rx_i, rx_q):
    samples = len(rx_i[0])
    ref_words = [pack_bus([(ref_i[n, r], ref_q[n, r]) for r in range(4)]) for n in range(samples)]
    rx_words = [pack_bus([(rx_i[c][n], rx_q[c][n]) for c in range(4)]) for n in range(samples)]
    write_hex(case, "ref.hex", ref_words, 32)
    write_hex(case, "rx.hex", rx_words, 32)


# stimulus

def references(rng, samples, muted=(), rotated=()):
    ref_i = saturate(np.round(rng.standard_normal((samples, 4)) * REF_RMS).astype(np.int64), 16)
    ref_q = saturate(np.round(rng.standard_normal((samples, 4)) * REF_RMS).astype(np.int64), 16)
    for ref in muted:
        ref_i[:, ref] = 0
        ref_q[:, ref] = 0

    # Repeat a rotated reference every quarter period times j, so its atoms at delays d and d + 128 are equal
    # up to j and every pair of their candidates ties in the peak metric.
    quarter = samples // 4
    for ref in rotated:
        base_i = np.clip(ref_i[:quarter, ref], -32767, 32767)
        base_q = np.clip(ref_q[:quarter, ref], -32767, 32767)
        for k in range(4):
            ref_i[k * quarter:(k + 1) * quarter, ref] = base_i
            ref_q[k * quarter:(k + 1) * quarter, ref] = base_q
            base_i, base_q = -base_q, base_i
    return ref_i, ref_q


def quantize_tap(value):
    return (int(saturate(round(value.real * 32768), 18)), int(saturate(round(value.imag * 32768), 18)))


def random_tap(rng, low, high):
    magnitude = rng.uniform(low, high)
    angle = rng.uniform(0, 2 * np.pi)
    return quantize_tap(magnitude * np.exp(1j * angle))


def echo(ref_i, ref_q, slots, rng, noise_rms, circular):
    """Receive stream: sum of h x_ref[n - d] (exact, Q3.15 taps) plus noise, rounded and saturated."""
    samples = len(ref_i)
    acc_i = np.zeros(samples, dtype=np.int64)
    acc_q = np.zeros(samples, dtype=np.int64)
    for ref, delay, h_i, h_q in slots:
        if circular:
            x_i = np.roll(ref_i[:, ref], delay)
            x_q = np.roll(ref_q[:, ref], delay)
        else:
            x_i = np.concatenate([np.zeros(delay, dtype=np.int64), ref_i[:samples - delay, ref]])
            x_q = np.concatenate([np.zeros(delay, dtype=np.int64), ref_q[:samples - delay, ref]])
        acc_i += h_i * x_i - h_q * x_q
        acc_q += h_i * x_q + h_q * x_i
    noise_i = np.round(rng.standard_normal(samples) * noise_rms).astype(np.int64)
    noise_q = np.round(rng.standard_normal(samples) * noise_rms).astype(np.int64)
    rx_i = saturate(round_shift(acc_i, 15) + noise_i, 16)
    rx_q = saturate(round_shift(acc_q, 15) + noise_q, 16)
    return rx_i, rx_q


def looped(stream, copies):
    return np.concatenate([stream] * copies)


def capture_all(ref_i, ref_q, rx_i, rx_q, sample0):
    """Snapshots of the four lanes from a looped stream."""
    copies = 3
    big_ref_i = looped(ref_i, copies)
    big_ref_q = looped(ref_q, copies)
    return [Snapshot(big_ref_i, big_ref_q, looped(rx_i[c], copies), looped(rx_q[c], copies), sample0)
            for c in range(4)]


# case (a): latency and canceller

def case_latency():
    rng = np.random.default_rng(1001)
    samples = 300
    ref_i, ref_q = references(rng, samples)
    loaded = []
    rx_i = []
    rx_q = []
    for chain in range(4):
        slots = []
        own = chain
        for delay in (0, 1, 2, 3, 31, 130, 255 - 17 * chain):
            slots.append((own, delay) + random_tap(rng, 0.02, 0.12))

        # Give chain 3 a strong direct echo, so the negated taps loaded below drive its residual into saturation.
        if chain == 3:
            slots[0] = (own, 0) + quantize_tap(1.5 * np.exp(0.3j))
        for ref in range(4):
            if ref == own:
                continue
            for delay in (ref, 2 + 7 * ref + chain, 60 + 40 * ref + 3 * chain):
                slots.append((ref, delay) + random_tap(rng, 0.02, 0.12))
        assert len(slots) == 16 and check_slots(slots)
        i_values, q_values = echo(ref_i, ref_q, slots, rng, 2.0, circular=False)
        rx_i.append(i_values)
        rx_q.append(q_values)

        # Load chain 3 with negated taps, so its residual doubles the echo and reaches saturation.
        if chain == 3:
            slots = [(r, d, -h_i, -h_q) for r, d, h_i, h_q in slots]
        loaded.append(slots)

    residuals = []
    for chain in range(4):
        bank = TapBank.from_slots(loaded[chain])
        res_i, res_q = cancel(ref_i, ref_q, rx_i[chain], rx_q[chain], [bank], np.zeros(samples, dtype=int))
        residuals.append((res_i, res_q))
    chain3 = np.concatenate(residuals[3])
    saturated = int(np.sum((chain3 == 32767) | (chain3 == -32768)))
    res_words = [pack_bus([(residuals[c][0][n], residuals[c][1][n]) for c in range(4)]) for n in range(samples)]

    write_streams("latency", ref_i, ref_q, rx_i, rx_q)
    write_hex("latency", "res.hex", res_words, 32)
    write_hex("latency", "taps.hex", slots_to_image(loaded), 8)
    write_params("latency", SAMPLES=samples, PREROLL=256)
    worst = max(int(np.abs(residuals[c][0]).max()) for c in range(3))
    print("latency: %d samples, largest residual of chains 0-2 %d, chain 3 saturates %d times"
          % (samples, worst, saturated))


# case (b): correlation pass

def case_correlation():
    rng = np.random.default_rng(2002)
    period = 512
    ref_i, ref_q = references(rng, period)
    channels = [
        [(0, 12, 0.5), (2, 40, 0.2), (3, 200, 0.05)],
        [(1, 0, 0.4), (1, 255, 0.3), (0, 77, 0.1)],
        [(2, 5, 0.6), (3, 6, 0.01)],
        [(3, 128, 0.3), (0, 129, 0.3), (1, 130, 0.3), (2, 131, 0.3)],
    ]
    rx_i = []
    rx_q = []
    for chain in range(4):
        slots = [(ref, delay) + quantize_tap(gain * np.exp(1j * rng.uniform(0, 2 * np.pi)))
                 for ref, delay, gain in channels[chain]]
        i_values, q_values = echo(ref_i, ref_q, slots, rng, 3.0, circular=True)
        rx_i.append(i_values)
        rx_q.append(q_values)

    # The looped stimulus makes every sample 0 give the same result, which is checked here.
    values = []
    exponents = []
    results = {}
    for sample0 in (512, 700):
        snapshots = capture_all(ref_i, ref_q, rx_i, rx_q, sample0)
        results[sample0] = [(s.exponent,) + tuple(map(tuple, s.correlation_pass())) for s in snapshots]
    assert results[512] == results[700], "correlation depends on the capture start"
    for chain in range(4):
        exponent, c_i, c_q = results[512][chain]
        exponents.append(exponent)
        for candidate in range(1024):
            values.append(pack_iq(c_i[candidate], c_q[candidate]))
        peak = int(np.argmax(np.array(c_i) ** 2 + np.array(c_q) ** 2))
        print("correlation: chain %d exponent %d peak at candidate %d (delay %d, reference %d)"
              % (chain, exponent, peak, peak // 4, peak % 4))

    write_streams("correlation", ref_i, ref_q, rx_i, rx_q)
    write_hex("correlation", "corr.hex", values, 8)
    write_params("correlation", SAMPLES=period, PREROLL=512, LOOP=1,
                 EXPONENT0=exponents[0], EXPONENT1=exponents[1], EXPONENT2=exponents[2],
                 EXPONENT3=exponents[3], CYCLE_LIMIT=pass_cycles(NUM_CORRELATORS))


# cases (c), (d) and the acquisition case: pursuit

def run_pursuit(case, seed, channels, muted, noise, max_taps, peak_floor, schur_floor, expect, rotated=(),
                pass_exponents=False):
    rng = np.random.default_rng(seed)
    period = 512
    ref_i, ref_q = references(rng, period, muted, rotated)
    rx_i = []
    rx_q = []
    planted = []
    for chain in range(4):
        slots = [(ref, delay) + quantize_tap(gain * np.exp(1j * rng.uniform(0, 2 * np.pi)))
                 for ref, delay, gain in channels[chain]]
        planted.append(slots)
        i_values, q_values = echo(ref_i, ref_q, slots, rng, noise[chain], circular=True)
        rx_i.append(i_values)
        rx_q.append(q_values)
    return pursue_case(case, ref_i, ref_q, rx_i, rx_q, planted, muted, max_taps, peak_floor, schur_floor, expect,
                       pass_exponents=pass_exponents)


def pursue_case(case, ref_i, ref_q, rx_i, rx_q, planted, muted, max_taps, peak_floor, schur_floor, expect,
                other_correlators=OTHER_CORRELATORS, pass_exponents=False):
    period = len(ref_i)

    # Run the second pursuit from another sample 0 and with another correlator count, so that
    # one comparison shows the result depends on neither.
    found = []
    pursuits = []
    for sample0, correlators in ((512, CORRELATORS), (901, other_correlators)):
        snapshots = capture_all(ref_i, ref_q, rx_i, rx_q, sample0)
        pursuits.append([ChainPursuit(s, max_taps, peak_floor, schur_floor, correlators) for s in snapshots])
    for chain in range(4):
        slots = pursuits[0][chain].run()
        again = pursuits[1][chain].run()
        assert slots == again, "pursuit depends on the capture start or on the correlator count"
        found.append(slots)
        pursuit = pursuits[0][chain]
        print("%s: chain %d found %d taps (%s), stop: %s" % (
            case, chain, len(slots), ", ".join("r%d d%d" % (r, d) for r, d, _, _ in slots), pursuit.stop))
        expect(chain, planted[chain], slots, pursuit)

    # Lane STATUS shows the exponent of the last residual written, after the pursuit has ended.
    exponents = [pursuit.snapshot.exponent for pursuit in pursuits[0]]
    assert exponents == [pursuit.snapshot.exponent for pursuit in pursuits[1]], \
        "final block exponent depends on the capture start or on the correlator count"

    write_streams(case, ref_i, ref_q, rx_i, rx_q)
    write_hex(case, "expect_taps.hex", slots_to_image(found), 8)
    if pass_exponents:
        write_pass_exponents(case, ref_i, ref_q, rx_i, rx_q, max_taps, peak_floor, schur_floor)
    muted_mask = sum(1 << ref for ref in muted)
    write_params(case, SAMPLES=period, PREROLL=512, LOOP=1, PEAK_FLOOR=peak_floor,
                 SCHUR_FLOOR=schur_floor, MAX_TAPS=max_taps, EXPONENT0=exponents[0],
                 EXPONENT1=exponents[1], EXPONENT2=exponents[2], EXPONENT3=exponents[3],
                 TAPS_FOUND=taps_found_field([len(s) for s in found]), MUTED=muted_mask,
                 CYCLE_LIMIT=2300000)
    return found, pursuits[0]


def pass_exponent_words(pursuits):
    """One word a chain: [31:28] passes of the acquisition, [4k+3:4k] the lane's exponent during pass k+1."""
    passes = max(len(p.history) + (1 if p.stop == "no candidate" else 0) for p in pursuits)
    assert passes <= 7, "too many passes for one word"
    words = []
    for pursuit in pursuits:
        exponents = [entry["exponent"] for entry in pursuit.history]
        exponents += [pursuit.snapshot.exponent] * (passes - len(exponents))
        words.append((passes << 28) | sum(exponent << (4 * index) for index, exponent in enumerate(exponents)))
    return words


def write_pass_exponents(case, ref_i, ref_q, rx_i, rx_q, max_taps, peak_floor, schur_floor):
    """Write each lane's block exponent during every pass at two, three and four correlators.

    An intermediate recompute can go wrong without changing the taps, which the projection takes from y,
    or the final exponents, so the bench reads every lane's exponent during each pass.
    """
    words = []
    for correlators in (2, 3, 4):
        snapshots = capture_all(ref_i, ref_q, rx_i, rx_q, 512)
        pursuits = [ChainPursuit(s, max_taps, peak_floor, schur_floor, correlators) for s in snapshots]
        for pursuit in pursuits:
            pursuit.run()
        words += pass_exponent_words(pursuits)
        print("%s: exponents during each pass at N = %d: %s" % (
            case, correlators, " ".join("chain %d %s" % (chain, [entry["exponent"] for entry in pursuit.history])
                                        for chain, pursuit in enumerate(pursuits))))
    write_hex(case, "pass_exponents.hex", words, 8)


def case_pursuit():
    channels = [
        [(0, 10, 0.5), (1, 40, 0.5), (0, 60, 0.007), (2, 60, 0.006), (0, 150, 0.005), (2, 200, 0.004)],
        [(3, 100, 0.5), (2, 103, 0.007), (0, 100, 0.006), (2, 100, 0.005)],
        [(2, 255, 0.4), (0, 250, 0.007), (0, 200, 0.006), (2, 36, 0.005), (0, 120, 0.004)],
        [(1, 0, 0.6), (1, 3, 0.3)],
    ]

    # Reference 1 is muted. Chain 0 also hears it, and chain 3 hears nothing else and no noise,
    # so its residual is zero, its exponent 15 and no candidate reaches the floor. Chains 0 and 2
    # take a fifth tap and stop on MAX_TAPS, and chain 1 stops on the floor after four.
    # The recompute after the fourth tap is the last of every chain, so the exponents that the
    # bench reads at the end come from it. At two correlators chain 0 sweeps delay 10, its two taps
    # at delay 60 and then delay 150, while chain 1 splits its three taps at delay 100 into
    # references 0 and 2 and then reference 3 chained with delay 103, and chain 2 chains 36 with 200
    # and 250 with 255. Lanes 1 and 2 therefore write nothing in the third sweep and must keep
    # their exponents through it. At four correlators lane 1 sits out the second sweep of the last
    # two recomputes instead.
    # Reference 3 repeats every 128 samples times j, so chain 1's first peak ties with the
    # candidate 128 delays later and the lower candidate must win.

    # Set the floor between the weakest echoes (unscaled metric 100 to 200) and the next peaks (3 or less).
    floor = 16
    max_taps = 5

    def expect(chain, planted, slots, pursuit):
        want = [(r, d) for r, d, _, _ in planted if r != 1]
        got = [(r, d) for r, d, _, _ in slots]
        assert got == want, "pursuit missed a planted echo on chain %d" % chain
        if chain in (0, 2):
            assert pursuit.stop == "max taps", "chain %d did not stop on MAX_TAPS" % chain
        else:
            assert pursuit.stop == "no candidate", "chain %d did not stop on the floor" % chain
        if chain == 1:
            near_i, near_q = pursuit.snapshot.atom(3, 100)
            far_i, far_q = pursuit.snapshot.atom(3, 228)
            assert (far_i == near_q).all() and (far_q == -near_i).all(), "chain 1's first peak has no tie"
        if chain == 2:
            assert any(not delay & 2 for _, delay in pursuit.support), "chain 2 has no tap with delay bit 1 clear"
        if chain == 3:
            assert got == [] and pursuit.snapshot.exponent == 15

    found, pursuits = run_pursuit("pursuit", 3007, channels, (1,), [1.0, 1.0, 1.0, 0.0], max_taps, floor, 0,
                                  expect, rotated=(3,), pass_exponents=True)
    report_margin("pursuit", pursuits, floor)

    # Check the residual sweeps of every recompute at both counts.
    sweeps = [residual_sweep_counts(pursuit) for pursuit in pursuits]
    print("pursuit: residual sweeps a recompute by chain at N = %d: %s" % (CORRELATORS, sweeps))
    assert sweeps == [[1, 1, 2, 2], [1, 1, 1, 1], [1, 1, 2, 2], []], "residual sweeps %s" % sweeps
    sweeps = [residual_sweep_counts(pursuit, OTHER_CORRELATORS) for pursuit in pursuits]
    print("pursuit: residual sweeps a recompute by chain at N = %d: %s" % (OTHER_CORRELATORS, sweeps))
    assert sweeps == [[1, 1, 2, 3], [1, 1, 2, 2], [1, 1, 2, 2], []], "residual sweeps %s" % sweeps
    for correlators in (OTHER_CORRELATORS, CORRELATORS):
        print_sweep_plan("pursuit", pursuits, correlators)

    # At two correlators the last recompute splits chain 1's group at delay 100 into its lowest
    # references and chains the finishing piece with delay 103.
    last = recompute_plan(pursuits[1], 4, OTHER_CORRELATORS)
    assert [(delay, [tap[0] for tap in group], chained and chained[:2]) for delay, group, chained in last] == \
        [(100, [0, 2], None), (100, [3], (103, 2))], "chain 1 does not split delay 100 and chain 103"

    # At four correlators chain 0 chains its two taps at delay 60 with delay 150.
    last = recompute_plan(pursuits[0], 4, CORRELATORS)
    assert [(len(group), chained is not None) for _, group, chained in last] == [(1, False), (2, True)], \
        "chain 0 does not chain its two-tap group at four correlators"

    # Chain 0 chains delays 10 and 60 after the second pass at two correlators, the only chained sweep on
    # lane 0 at that count. The chained tap is small, so only the exponent during the third pass shows it.
    second = recompute_plan(pursuits[0], 2, OTHER_CORRELATORS)
    assert [(delay, chained and chained[0]) for delay, _, chained in second] == [(10, 60)], \
        "chain 0 does not chain delays 10 and 60 at two correlators"

    # Chain 1 chains delays 100 and 103 through the delay line after the second pass, at both counts.
    for correlators in (OTHER_CORRELATORS, CORRELATORS):
        second = recompute_plan(pursuits[1], 2, correlators)
        assert len(second) == 1 and 0 < second[0][2][0] - second[0][0] < 8, "chain 1 does not chain a gap below 8"


def recompute_plan(pursuit, taps, correlators):
    return plan_residual_sweeps(delay_groups(pursuit.support[:taps], pursuit.taps[:taps]), correlators)


def residual_sweep_counts(pursuit, correlators=CORRELATORS):
    """Sweeps of each recompute, one after every accepted tap but one that reaches MAX_TAPS."""
    recomputes = len(pursuit.support) - (1 if pursuit.stop == "max taps" else 0)
    return [len(recompute_plan(pursuit, taps, correlators)) for taps in range(1, recomputes + 1)]


def print_sweep_plan(case, pursuits, correlators):
    """Print every recompute's sweeps by chain, and the lanes that write nothing in a sweep."""
    counts = [residual_sweep_counts(pursuit, correlators) for pursuit in pursuits]
    for taps in range(1, max(len(count) for count in counts) + 1):
        chains = [chain for chain, count in enumerate(counts) if len(count) >= taps]
        for chain in chains:
            pieces = []
            for delay, group, chained in recompute_plan(pursuits[chain], taps, correlators):
                piece = "d%d %s" % (delay, " ".join("r%d" % tap[0] for tap in group))
                if chained is not None:
                    piece += " + d%d r%d" % chained[:2]
                pieces.append(piece)
            print("%s: N = %d, recompute after tap %d, chain %d: %s"
                  % (case, correlators, taps, chain, " | ".join("sweep %d: %s" % (index + 1, piece)
                                                                 for index, piece in enumerate(pieces))))
        longest = max(counts[chain][taps - 1] for chain in chains)
        for sweep in range(2, longest + 1):
            idle = [chain for chain in chains if counts[chain][taps - 1] < sweep]
            if idle:
                print("%s: N = %d, recompute after tap %d, sweep %d: lanes that write nothing and keep their"
                      " exponents: %s" % (case, correlators, taps, sweep, ", ".join(str(chain) for chain in idle)))


def report_margin(case, pursuits, floor):
    """Hold the floor at least 6 dB from the weakest accepted peak and from the next peak."""
    for chain, pursuit in enumerate(pursuits):
        if not pursuit.history:
            continue
        weakest = min(entry["metric"] >> (2 * entry["exponent"]) for entry in pursuit.history)
        snapshot = pursuit.snapshot
        c_i, c_q = snapshot.correlation_pass()
        metric = (c_i.astype(np.int64) ** 2 + c_q.astype(np.int64) ** 2) >> (2 * snapshot.exponent)
        for ref, delay in pursuit.support:
            metric[4 * delay + ref] = 0
        following = int(metric.max())
        print("%s: chain %d weakest accepted peak %d, floor %d, next peak %d (unscaled)"
              % (case, chain, weakest, floor, following))
        assert weakest >= 4 * floor and 4 * following <= floor, "peak floor too close to a peak"


def case_muted():
    channels = [
        [(1, 20, 0.5), (0, 21, 0.5), (3, 90, 0.2)],
        [(2, 7, 0.5), (0, 100, 0.3), (1, 8, 0.1)],
        [(0, 0, 0.5), (0, 44, 0.2)],
        [(3, 250, 0.3), (0, 0, 0.4), (2, 1, 0.2)],
    ]

    # Chain 2 hears only the muted reference and no noise, so its first peak is candidate 0 with
    # zero energy, and bordering must stop on the Schur complement with no taps. One tap a chain
    # keeps the case to one pass, and chain 2 ends at exponent 15, which the pursuit case run
    # next must not inherit.
    def expect(chain, planted, slots, pursuit):
        visible = [(r, d) for r, d, _, _ in planted if r != 0]
        got = [(r, d) for r, d, _, _ in slots]
        assert all(ref != 0 for ref, _ in got), "pursuit took a muted atom on chain %d" % chain
        if chain == 2:
            assert got == [] and pursuit.stop == "schur floor"
            assert pursuit.snapshot.exponent == 15
        else:
            assert got == visible[:1], "pursuit missed the strongest visible echo on chain %d" % chain

    run_pursuit("muted", 4004, channels, (0,), [1.0, 1.0, 0.0, 1.0], 1, 0, 0, expect)


def case_acquisition():
    rng = np.random.default_rng(5005)
    delays = [
        list(range(0, 16)),
        list(range(240, 256)),
        [3 + 16 * k for k in range(16)],
        [255 - 15 * k for k in range(16)],
    ]
    channels = []
    for chain in range(4):
        refs = [(chain + k) % 4 for k in range(16)]
        channels.append([(refs[k], delays[chain][k], rng.uniform(0.06, 0.2)) for k in range(16)])

    def expect(chain, planted, slots, pursuit):
        assert sorted((r, d) for r, d, _, _ in planted) == sorted((r, d) for r, d, _, _ in slots), \
            "acquisition missed a planted tap on chain %d" % chain

    run_pursuit("acquisition", 5006, channels, (), [1.0] * 4, 16, 0, 0, expect)


# case (h): a bordering step that shifts left by more than 24 bits

def null_quarter(values, first, last):
    """values: real integer samples; returns them with no component at the quarter sample rate in
    samples first to last - 1, where the tone j^n sits"""
    values = values.copy()
    for parity in (0, 1):
        index = np.arange(first + parity, last, 2)
        pattern = np.round((1j ** index).real if parity == 0 else (1j ** index).imag)
        total = int(np.sum(values[index] * pattern))
        values[index] -= np.round(total / len(index)) * pattern
        total = int(np.sum(values[index] * pattern))
        values[index[:abs(total)]] -= np.sign(total) * pattern[:abs(total)]
        assert int(np.sum(values[index] * pattern)) == 0
    return values


def shift_references(tone_amplitude, seed):
    """References of the shift case; tone_amplitude: complex integer amplitude of j^n on reference 2"""
    rng = np.random.default_rng(seed)
    period = 512
    half = period // 2
    quarter = 1j ** np.arange(period)

    # Reference 0 is real noise in the first half of the period. Reference 1 is a real sign sequence
    # in the second half, balanced against the tone, plus 0.2% of reference 0, so that the two are
    # nearly orthogonal and the second tap's projection stays exact.
    first = np.zeros(period)
    first[:half] = np.round(rng.standard_normal(half) * 6000)
    first = null_quarter(first, 0, half)
    second = np.zeros(period)
    for parity, part in ((0, np.real), (1, np.imag)):
        index = np.arange(half + parity, period, 2)
        balance = rng.permutation(np.repeat([1, -1], len(index) // 2))
        second[index] = np.round(part(quarter[index])) * balance * 520
    second += null_quarter(np.round(0.002 * first), 0, half)

    # Reference 2 is 59 times reference 1 and 0.5% of reference 0, so its weights are near full
    # scale and nearly real. A small imaginary part along reference 1 leaves one imaginary
    # rank-one term a few LSB from zero, and the tone sets the Schur complement.
    jitter = np.zeros(period)
    picks = half + rng.choice(half, 40, replace=False)
    jitter[picks] = np.sign(second[picks])
    # Reference 3 is j times reference 0, so the first pass ties candidates 0 and 3.
    signals = [first, second, np.round(0.005 * first) + 59 * second + 1j * jitter + tone_amplitude * quarter,
               1j * first]
    ref_i = np.stack([np.round(np.real(s)) for s in signals], axis=1).astype(np.int64)
    ref_q = np.stack([np.round(np.imag(s)) for s in signals], axis=1).astype(np.int64)
    assert np.abs(ref_i).max() <= 32767 and np.abs(ref_q).max() <= 32767
    return ref_i, ref_q


def border_terms(triangle, size, energy, gram):
    """Bordering of one atom as estimator_math.border forms it; returns (schur, column shift, rank-one
    shift, imaginary parts of the rank-one terms above the diagonal)"""
    em = estimator_math
    b_mantissas, b_exponent = em.normalize(gram[:size])
    w_mantissas, w_exponent = em.normalize(em.matvec(triangle, b_mantissas, size))
    w_exponent += em.MATVEC_DROP
    quad = em.conj_dot_real(w_mantissas, b_mantissas, size)
    schur = energy - em.sat(em.round_shift(quad, em.P_FRAC - w_exponent - 2 * b_exponent), em.SCALAR_W)
    quotient, shift = em.reciprocal(schur)
    t_mantissas, t_exponent = em.normalize(em.scale_vector(w_mantissas, quotient, size))
    column_shift = shift - w_exponent - b_exponent
    rank_shift = em.P_FRAC + shift - t_exponent - 2 * w_exponent - 2 * b_exponent
    terms = [em.cmul(t_mantissas[row], em.conj_entry(w_mantissas[col]))[1]
             for col in range(size) for row in range(col)]
    return schur, column_shift, rank_shift, terms


def case_shift():
    # Each chain hears reference 0 at delay 0 with its own gain.
    gains = [0.03 + 0.02j, -0.025 + 0.01j, 0.005 - 0.03j, 0.0204]
    max_taps = 3
    seed = 8003

    # The first pass ties candidate 0 with candidate 3 on every chain, and the lower one wins. After
    # its first tap a chain's residual is zero, every candidate ties at metric 0, and the pursuit
    # takes candidates 1 and 2 in turn. The bordering of reference 2 then shifts its rank-one update
    # left by more than 24 bits. Its Schur complement is what the tone adds, set here to the smallest
    # positive value.
    def stimulus(tone_amplitude):
        ref_i, ref_q = shift_references(tone_amplitude, seed)
        rng = np.random.default_rng(seed + 1)
        planted = [[(0, 0) + quantize_tap(gain)] for gain in gains]
        streams = [echo(ref_i, ref_q, slots, rng, 0.0, circular=True) for slots in planted]
        return ref_i, ref_q, [s[0] for s in streams], [s[1] for s in streams], planted

    def last_border(ref_i, ref_q, rx_i, rx_q):
        snapshot = capture_all(ref_i, ref_q, rx_i, rx_q, 512)[3]
        pursuit = ChainPursuit(snapshot, max_taps - 1, 0, 0, CORRELATORS)
        pursuit.run()
        energy, _, _ = snapshot.atom_sweep(2, 0)
        gram = snapshot.gram_sweep((2, 0), pursuit.support)
        return border_terms(pursuit.triangle, len(pursuit.support), energy, gram)

    # Add to the tone's energy until the Schur complement is 1 or more, in the first step that a
    # sum of two squares allows.
    schur = last_border(*stimulus(0)[:4])[0]
    need = max(0, 1 - schur)
    while not any(round((need - k * k) ** 0.5) ** 2 == need - k * k for k in range(int(need ** 0.5) + 1)):
        need += 1
    real = next(k for k in range(int(need ** 0.5) + 1) if round((need - k * k) ** 0.5) ** 2 == need - k * k)
    tone_amplitude = complex(real, round((need - real * real) ** 0.5))
    ref_i, ref_q, rx_i, rx_q, planted = stimulus(tone_amplitude)

    schur, column_shift, rank_shift, terms = last_border(ref_i, ref_q, rx_i, rx_q)
    print("shift: tone amplitude %d%+dj, bordering of reference 2 with Schur complement %d, column shift %d,"
          " rank-one shift %d, imaginary term above the diagonal %s"
          % (tone_amplitude.real, tone_amplitude.imag, schur, column_shift, rank_shift, terms))
    assert 0 < schur and rank_shift <= -25, "bordering does not shift left by 25 bits"
    assert any(term != 0 and abs(term) < 1 << (31 + rank_shift) for term in terms), \
        "no imaginary rank-one term stays inside 32 bits after the left shift"

    # Check the first tie. On chain 3 the real parts of the two correlations differ in bit 5 of their
    # low byte's square, so an error there in the peak metric breaks the tie the other way.
    for chain, snapshot in enumerate(capture_all(ref_i, ref_q, rx_i, rx_q, 512)):
        c_i, c_q = snapshot.correlation_pass()
        metric = c_i.astype(np.int64) ** 2 + c_q.astype(np.int64) ** 2
        assert metric[0] == metric[3] == metric.max(), "chain %d has no tie at its first peak" % chain
        if chain == 3:
            low_square_bit = [((int(c_i[candidate]) & 0xFF) ** 2 >> 5) & 1 for candidate in (0, 3)]
            assert low_square_bit == [1, 0], "chain 3's tie does not hang on bit 5 of a low byte's square"

    def expect(chain, planted_slots, slots, pursuit):
        got = [(r, d) for r, d, _, _ in slots]
        assert got == [(0, 0), (1, 0), (2, 0)], "chain %d took %s" % (chain, got)
        assert all(abs(value) < 131071 for _, _, h_i, h_q in slots for value in (h_i, h_q)), \
            "chain %d has a saturated tap" % chain

    # The only recompute with two taps fits one residual sweep at two correlators as at four.
    pursue_case("shift", ref_i, ref_q, rx_i, rx_q, planted, (), max_taps, 0, 0, expect)


# case (e): tracking, and muted tracking

def capture_update(stimulus, tracker, chain, bank, sample):
    """One RLS update from the residual of `sample` with the active bank and its regressor."""
    ref_i, ref_q, rx_i, rx_q = stimulus
    period = len(ref_i)

    # residual of the captured sample with the active bank
    acc_i = int(rx_i[chain][sample % period]) << 15
    acc_q = int(rx_q[chain][sample % period]) << 15
    for ref, delay, h_i, h_q in bank.valid_taps():
        x_i = int(ref_i[(sample - delay) % period, ref])
        x_q = int(ref_q[(sample - delay) % period, ref])
        acc_i -= h_i * x_i - h_q * x_q
        acc_q -= h_i * x_q + h_q * x_i
    residual = (saturate(round_shift(acc_i, 15), 16), saturate(round_shift(acc_q, 15), 16))

    # Rotate the period so that the captured sample sits at index 255 with its history before it.
    circular_i = np.concatenate([ref_i[(sample - 255) % period:], ref_i[:(sample - 255) % period]])
    circular_q = np.concatenate([ref_q[(sample - 255) % period:], ref_q[:(sample - 255) % period]])
    tracker.update(circular_i, circular_q, residual, 255)


def track(ref_i, ref_q, rx_i, rx_q, trackers, updates, start, spacing, lag):
    """Chains served in turn, one update every `spacing` samples, new taps active `lag` samples later."""
    sample = start
    pending = []
    banks = [t.bank() for t in trackers]
    for step in range(updates * 4):
        chain = step % 4
        while pending and pending[0][0] <= sample:
            _, done_chain, bank = pending.pop(0)
            banks[done_chain] = bank
        capture_update((ref_i, ref_q, rx_i, rx_q), trackers[chain], chain, banks[chain], sample)
        pending.append((sample + lag, chain, trackers[chain].bank()))
        sample += spacing
    return sample


def track_through(stimuli, trackers, truth, updates, schedule, lag):
    """Track on the first stimulus, the second and the first again, as the testbench does.

    schedule is (first capture sample, spacing, first chain, late). The first switch comes at
    the first line after every chain has made its updates on the first stimulus, the second
    `late` whole periods after the first line that follows the second stimulus's updates.
    Returns the largest P entry before the second switch and, per chain and for 1 to 4 updates
    captured on the resumed stimulus, the tap error and the tap moves against the range each
    tap held from the end of the second stimulus's updates to the switch (largest and least
    distance over the slots, in LSB)."""
    start, spacing, first_chain, late = schedule
    period = len(stimuli[0][0])
    chains = len(trackers)
    banks = [t.bank() for t in trackers]
    pending = []
    sample = start
    step = 0
    errors = [[] for _ in range(chains)]
    moves = [[] for _ in range(chains)]
    held = None
    largest = 0
    for phase, (stimulus, target) in enumerate(((stimuli[0], updates[0]), (stimuli[1], updates[1]),
                                                (stimuli[0], 4))):
        if phase == 2:
            largest = largest_entry(trackers)
        counts = [0] * chains
        end = None
        while (end is None or sample < end) and not (phase == 2 and min(counts) >= target):
            chain = (first_chain + step) % chains
            while pending and pending[0][0] <= sample:
                _, done_chain, bank = pending.pop(0)
                banks[done_chain] = bank
            capture_update(stimulus, trackers[chain], chain, banks[chain], sample)
            pending.append((sample + lag, chain, trackers[chain].bank()))
            counts[chain] += 1
            values = [value for slot in trackers[chain].valid_slots() for value in slot[2:]]
            if phase == 1 and held is not None:
                held[chain] = [(min(low, value), max(high, value))
                               for (low, high), value in zip(held[chain], values)]
            if phase == 2:
                errors[chain].append(tap_error([trackers[chain]], [truth[chain]]))
                largest_move = max(max(abs(value - low), abs(value - high))
                                   for (low, high), value in zip(held[chain], values))
                least_move = max(max(low - value, value - high, 0)
                                 for (low, high), value in zip(held[chain], values))
                moves[chain].append((largest_move, least_move))
            if end is None and phase < 2 and min(counts) >= target:
                end = (sample // period + 1 + (late if phase == 1 else 0)) * period
                if phase == 1:
                    held = [[(value, value) for slot in tracker.valid_slots() for value in slot[2:]]
                            for tracker in trackers]
            sample += spacing
            step += 1
    return largest, [chain_errors[:4] for chain_errors in errors], [chain_moves[:4] for chain_moves in moves]


def tap_error(trackers, truth):
    worst = 0
    for tracker, slots in zip(trackers, truth):
        for slot, true in zip(tracker.slots, slots):
            worst = max(worst, abs(slot[2] - true[2]), abs(slot[3] - true[3]))
    return worst


def largest_entry(trackers):
    return max(max(abs(v[0]), abs(v[1])) for t in trackers for v in t.triangle.values())


# Update schedules for the cases that switch stimulus: first capture sample, spacing in samples,
# first chain served, and whole periods between the end of the second stimulus's updates and
# the switch back. The RTL updates a chain of 16 taps every 460 samples and one of 14 taps every
# 388, so its spacing is 115 or 97 samples, and its first capture in the muted case is at sample
# 257 with chain 1. The switch back comes 3 periods late on the testbench because it first reads
# the taps. The other schedules stand for another start or update time. A spacing whose four
# updates share a large factor with the 1,024-sample period (80 samples visits only 16 lines)
# makes the taps fit the noise of a few lines and is not used.
OTHER_SCHEDULES = [(512, 59, 0, 3), (600, 121, 0, 1), (300, 150, 0, 2)]
RTL_SCHEDULES = {
    115: [(257, 115, 1, 0), (257, 115, 1, 3), (100, 115, 1, 1), (500, 115, 0, 2), (700, 115, 2, 3),
          (900, 115, 3, 0)],
    97: [(257, 97, 1, 0), (257, 97, 1, 3), (100, 97, 1, 1), (500, 97, 0, 2), (700, 97, 2, 3), (900, 97, 3, 0)],
}
LAG = 70


def switch_run(job):
    """One track_through run with its own energy floor and P ceiling, summarized over 2 to 4 resumed updates."""
    stimuli, truth, init_p, lambda_reg, updates, schedule, energy_floor, ceiling = job
    estimator_math.P_CEILING = ceiling
    trackers = [ChainTracker(truth[c], load_taps(truth[c], init_p), lambda_reg, energy_floor) for c in range(4)]
    largest, errors, moves = track_through(stimuli, trackers, truth, updates, schedule, LAG)
    return {
        "largest": largest,
        "skipped": sum(tracker.skipped for tracker in trackers),
        "error": max(max(chain[1:]) for chain in errors),
        "sure_error": max(min(chain[1:]) for chain in errors),
        "move": max(move[0] for chain in moves for move in chain[1:]),
        "sure_move": max(min(move[1] for move in chain[1:]) for chain in moves),
    }


def switch_sweep(name, stimuli, truth, init_p, lambda_reg, updates, rules, schedules):
    """Run every rule at every schedule on two processes; rules maps a label to (energy floor, P ceiling)."""
    jobs = [(stimuli, truth, init_p, lambda_reg, updates, schedule) + rule
            for rule in rules.values() for schedule in schedules]
    with multiprocessing.Pool(2) as pool:
        summaries = pool.map(switch_run, jobs)
    results = {}
    for (label, job), summary in zip([(label, job) for label in rules for job in schedules], summaries):
        results[(label, job)] = summary
        print("%s: %s rule, schedule %s: largest P entry %d, %d skipped, tap error at most %d LSB (%d on every"
              " stop), tap move at most %d LSB (%d on every stop)"
              % (name, label, job, summary["largest"], summary["skipped"], summary["error"], summary["sure_error"],
                 summary["move"], summary["sure_move"]))
    return results


def limit_above(value, margin):
    """Smallest whole LSB that holds `value` within `margin` of it."""
    return math.ceil(value / margin)


def check_switch_case(name, results, rules, schedules, measured):
    """Derive TOLERANCE and JUMP from the protected rule at every schedule. Every other rule must
    move a tap past JUMP at every schedule, and with no rule at all the taps must also end outside
    TOLERANCE at the measured schedules."""
    protected = [results[("protected", schedule)] for schedule in schedules]
    tolerance = limit_above(max(s["error"] for s in protected), 0.75)
    jump = limit_above(max(s["move"] for s in protected), 0.6)
    assert all(s["skipped"] == 0 and s["largest"] < (1 << 31) - 1 for s in protected), \
        "%s: protected P saturated or skipped an update" % name
    for label in rules:
        if label == "protected":
            continue
        least_move = min(results[(label, schedule)]["sure_move"] for schedule in schedules)
        least_error = min(results[(label, schedule)]["sure_error"] for schedule in measured)
        print("%s: %s rule moves a tap at least %d LSB at every schedule (JUMP %d) and ends at least %d LSB"
              " away at the measured ones (TOLERANCE %d)" % (name, label, least_move, jump, least_error, tolerance))
        assert least_move >= 1.5 * jump, "%s: %s taps do not jump past JUMP" % (name, label)
        if label == "unprotected":
            assert least_error >= 1.3 * tolerance, "%s: unprotected taps stay within TOLERANCE" % name
    return tolerance, jump


def case_tracking():
    rng = np.random.default_rng(6006)
    period = 1024
    ref_i, ref_q = references(rng, period)
    truth = []
    start = []
    rx_i = []
    rx_q = []
    for chain in range(4):
        slots = []
        for ref in range(4):
            for k in range(4):
                slots.append((ref, 5 + 61 * k + 13 * ref + 3 * chain) + random_tap(rng, 0.03, 0.15))
        assert check_slots(slots)
        truth.append(slots)
        start.append([(r, d, h_i + int(rng.integers(-600, 601)), h_q + int(rng.integers(-600, 601)))
                      for r, d, h_i, h_q in slots])
        i_values, q_values = echo(ref_i, ref_q, slots, rng, 2.0, circular=True)
        rx_i.append(i_values)
        rx_q.append(q_values)

    lambda_reg = DEFAULTS["LAMBDA"]
    energy_floor = DEFAULTS["ENERGY_FLOOR"]
    init_p = DEFAULTS["INIT_P"]
    updates = 64
    lag = 70

    # Load P at full scale, the weakest prior, so that 32 updates a chain show the convergence
    # that the reset INIT_P needs about 64 for, which keeps the run short.
    tracking_init_p = 0x7FFFFFFF
    tracking_updates = 32

    # Converge from the perturbed taps on several update schedules, because the hardware's capture samples differ.
    worst = 0
    for spacing, first in ((59, 512), (55, 700), (63, 901), (60, 1000), (121, 600)):
        trackers = [ChainTracker(start[c], load_taps(start[c], tracking_init_p), lambda_reg, energy_floor)
                    for c in range(4)]
        begin = tap_error(trackers, truth)
        sample = track(ref_i, ref_q, rx_i, rx_q, trackers, tracking_updates, first, spacing, lag)
        converged = tap_error(trackers, truth)
        worst = max(worst, converged)
        print("tracking: every %d samples, error %d LSB at the start and %d after %d updates a chain"
              % (spacing, begin, converged, tracking_updates))
    tolerance = 2 * worst
    assert tolerance <= begin // 3, "tracking converges too little to test"

    write_streams("tracking", ref_i, ref_q, rx_i, rx_q)
    write_hex("tracking", "taps.hex", slots_to_image(start), 8)
    write_hex("tracking", "expect_taps.hex", slots_to_image(truth), 8)
    write_params("tracking", SAMPLES=period, PREROLL=512, LOOP=1, INIT_P=tracking_init_p, TOLERANCE=tolerance,
                 CYCLE_LIMIT=4096, UPDATES=tracking_updates)

    # Mute reference 1 for 2,400 updates a chain at the reset lambda, 10 ms of silence at the
    # longest update interval.
    # The stimulus is noisier than the tracking case's, because only noise turns a wound-up P
    # into a visible tap jump when the reference resumes.
    muted = 1
    silent_updates = 2400
    noise = 32.0
    muted_i = ref_i.copy()
    muted_q = ref_q.copy()
    muted_i[:, muted] = 0
    muted_q[:, muted] = 0

    # Silence reference 1 in the last 255 samples of the loud stimulus as well. Both stimuli then
    # end alike, so after a switch at the first line the echo made circularly from the new
    # stimulus is the echo of the samples that were sent before the switch.
    loud_ref_i = ref_i.copy()
    loud_ref_q = ref_q.copy()
    loud_ref_i[period - HISTORY:, muted] = 0
    loud_ref_q[period - HISTORY:, muted] = 0
    assert np.array_equal(loud_ref_i[period - HISTORY:], muted_i[period - HISTORY:])
    noisy_rng = np.random.default_rng(6007)
    loud = [echo(loud_ref_i, loud_ref_q, truth[c], noisy_rng, noise, circular=True) for c in range(4)]
    quiet = [echo(muted_i, muted_q, truth[c], noisy_rng, noise, circular=True) for c in range(4)]
    loud_i = [pair[0] for pair in loud]
    loud_q = [pair[1] for pair in loud]
    quiet_i = [pair[0] for pair in quiet]
    quiet_q = [pair[1] for pair in quiet]

    # Compare the per-reference energy rule with no energy rule and with no rule at all (P divided
    # by lambda in every update) on every schedule.
    stimuli = ((loud_ref_i, loud_ref_q, loud_i, loud_q), (muted_i, muted_q, quiet_i, quiet_q))
    rules = {"protected": (energy_floor, estimator_math.P_CEILING),
             "no energy": (0, estimator_math.P_CEILING),
             "unprotected": (0, 1 << 62)}
    schedules = RTL_SCHEDULES[115] + OTHER_SCHEDULES
    results = switch_sweep("muted tracking", stimuli, truth, init_p, lambda_reg, (updates, silent_updates), rules,
                           schedules)
    tolerance, jump = check_switch_case("muted tracking", results, rules, schedules, RTL_SCHEDULES[115][:2])
    print("muted tracking: TOLERANCE %d, JUMP %d" % (tolerance, jump))

    write_streams("muted_tracking", loud_ref_i, loud_ref_q, loud_i, loud_q)
    write_hex("muted_tracking", "ref_muted.hex", [pack_bus([(muted_i[n, r], muted_q[n, r]) for r in range(4)])
                                                   for n in range(period)], 32)
    write_hex("muted_tracking", "rx_muted.hex", [pack_bus([(quiet_i[c][n], quiet_q[c][n]) for c in range(4)])
                                                  for n in range(period)], 32)
    write_hex("muted_tracking", "taps.hex", slots_to_image(truth), 8)
    write_hex("muted_tracking", "expect_taps.hex", slots_to_image(truth), 8)
    write_params("muted_tracking", SAMPLES=period, PREROLL=512, LOOP=1, TOLERANCE=tolerance, JUMP=jump,
                 MUTED=1 << muted, CYCLE_LIMIT=4096, UPDATES=silent_updates)


# case (f): tracking through a narrowband reference

def case_narrowband_tracking():
    rng = np.random.default_rng(7007)
    period = 1024
    ref_i, ref_q = references(rng, period)

    # Replace reference 0 by a tone at fs/8, which excites only one direction of two taps at adjacent delays.
    tone = 1.2 * REF_RMS
    index = np.arange(period)
    tone_i = ref_i.copy()
    tone_q = ref_q.copy()
    tone_i[:, 0] = np.round(tone * np.cos(np.pi * index / 4)).astype(np.int64)
    tone_q[:, 0] = np.round(tone * np.sin(np.pi * index / 4)).astype(np.int64)
    truth = []
    for chain in range(4):
        slots = [(0, 20 + chain) + random_tap(rng, 0.05, 0.15), (0, 21 + chain) + random_tap(rng, 0.05, 0.15)]
        for ref in range(1, 4):
            for k in range(4):
                slots.append((ref, 5 + 61 * k + 13 * ref + 3 * chain) + random_tap(rng, 0.03, 0.15))
        slots = slots[:16]
        assert check_slots(slots)
        truth.append(slots)

    # Put the tone in the last 255 samples of the wideband stimulus as well, so that both stimuli
    # end alike and a switch at the first line sends the echo of what was sent before it.
    wide_ref_i = ref_i.copy()
    wide_ref_q = ref_q.copy()
    wide_ref_i[period - HISTORY:, 0] = tone_i[period - HISTORY:, 0]
    wide_ref_q[period - HISTORY:, 0] = tone_q[period - HISTORY:, 0]
    assert np.array_equal(wide_ref_i[period - HISTORY:], tone_i[period - HISTORY:])
    noisy_rng = np.random.default_rng(7008)
    wide = [echo(wide_ref_i, wide_ref_q, truth[c], noisy_rng, 8.0, circular=True) for c in range(4)]
    narrow = [echo(tone_i, tone_q, truth[c], noisy_rng, 8.0, circular=True) for c in range(4)]
    wide_i = [pair[0] for pair in wide]
    wide_q = [pair[1] for pair in wide]
    narrow_i = [pair[0] for pair in narrow]
    narrow_q = [pair[1] for pair in narrow]

    # Track as the muted tracking case does, and compare the ceiling with no rule at all. The tone
    # keeps reference 0's energy above the floor, so only the ceiling can act.
    fast_lambda = 0xFE00
    updates = 64
    tone_updates = 700
    stimuli = ((wide_ref_i, wide_ref_q, wide_i, wide_q), (tone_i, tone_q, narrow_i, narrow_q))
    rules = {"protected": (DEFAULTS["ENERGY_FLOOR"], estimator_math.P_CEILING), "unprotected": (0, 1 << 62)}
    schedules = RTL_SCHEDULES[97] + OTHER_SCHEDULES
    results = switch_sweep("narrowband tracking", stimuli, truth, DEFAULTS["INIT_P"], fast_lambda,
                           (updates, tone_updates), rules, schedules)
    tolerance, jump = check_switch_case("narrowband tracking", results, rules, schedules, RTL_SCHEDULES[97])
    print("narrowband tracking: TOLERANCE %d, JUMP %d" % (tolerance, jump))

    write_streams("narrowband_tracking", wide_ref_i, wide_ref_q, wide_i, wide_q)
    write_hex("narrowband_tracking", "ref_narrow.hex",
              [pack_bus([(tone_i[n, r], tone_q[n, r]) for r in range(4)]) for n in range(period)], 32)
    write_hex("narrowband_tracking", "rx_narrow.hex",
              [pack_bus([(narrow_i[c][n], narrow_q[c][n]) for c in range(4)]) for n in range(period)], 32)
    write_hex("narrowband_tracking", "taps.hex", slots_to_image(truth), 8)
    write_hex("narrowband_tracking", "expect_taps.hex", slots_to_image(truth), 8)
    write_params("narrowband_tracking", SAMPLES=period, PREROLL=512, LOOP=1, LAMBDA=fast_lambda,
                 TOLERANCE=tolerance, JUMP=jump, CYCLE_LIMIT=4096, UPDATES=tone_updates)


# case (g): an RLS update that saturates

def case_saturation():
    period = 512
    level = 36
    lambda_reg = 0
    init_p = 0x7FFFFFFF

    # With LAMBDA 0 gamma is the quadratic form alone, and one slot at full INIT_P with this small, constant
    # regressor makes the rank-one term of every chain's first update exceed full scale. That update leaves
    # P at zero, so every later one is skipped.
    ref_i = np.full((period, 4), level, dtype=np.int64)
    ref_q = np.zeros((period, 4), dtype=np.int64)
    rx = [np.zeros(period, dtype=np.int64) for _ in range(4)]
    loaded = []
    for chain in range(4):
        slots = [(chain, 7 + 5 * chain, 3000 - 2000 * chain, 1000 * chain - 1500)]
        loaded.append(slots)
        ref, delay, h_i, h_q = slots[0]
        guards = {}
        triangle = load_taps(slots, init_p)
        taps = [(h_i, h_q)] + [(0, 0)] * 15
        values = [(level, 0)] + [(0, 0)] * 15
        refs = [ref] + [None] * 15
        residual = (int(saturate(round_shift(-h_i * level, 15), 16)), int(saturate(round_shift(-h_q * level, 15), 16)))
        estimator_math.rls_update(triangle, taps, values, residual, refs, 16, lambda_reg, 0, guards)
        assert guards["saturated"] == 1 and guards["skipped"] == 0, "chain %d's first update does not saturate" % chain
        again = {}
        estimator_math.rls_update(triangle, taps, values, residual, refs, 16, lambda_reg, 0, again)
        assert again["skipped"] == 1, "chain %d's second update is not skipped" % chain
    print("saturation: the first update of every chain saturates P at reference level %d" % level)

    write_streams("saturation", ref_i, ref_q, rx, rx)
    write_hex("saturation", "taps.hex", slots_to_image(loaded), 8)
    write_params("saturation", SAMPLES=period, PREROLL=period, LOOP=1, LAMBDA=lambda_reg, INIT_P=init_p,
                 ENERGY_FLOOR=0, CYCLE_LIMIT=4096, UPDATES=1)


STEPS = {"latency": case_latency, "correlation": case_correlation, "pursuit": case_pursuit, "muted": case_muted,
         "acquisition": case_acquisition, "shift": case_shift, "tracking": case_tracking,
         "narrowband_tracking": case_narrowband_tracking, "saturation": case_saturation}


def main():
    # Write the named cases, or all of them. The tracking step also writes muted_tracking.
    names = sys.argv[1:] or list(STEPS)
    unknown = [name for name in names if name not in STEPS]
    if unknown:
        print("make_cases: unknown case %s, known: %s" % (", ".join(unknown), ", ".join(STEPS)))
        return 2
    began = time.time()
    for name in names:
        print("running %s" % STEPS[name].__name__)
        STEPS[name]()
    print("cases written to %s in %.1f s" % (os.path.relpath(CASES, ROOT), time.time() - began))
    return 0


if __name__ == "__main__":
    sys.exit(main())
