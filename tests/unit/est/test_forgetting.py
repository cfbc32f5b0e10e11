#!/usr/bin/env python3
"""RLS forgetting under a narrowband reference."""

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import estimator_math as em  # noqa: E402

LAMBDA = 0xFF80
ENERGY_FLOOR = 0x10000
INIT_P = 0x4000_0000
TONE_UPDATES = 8000
WIDEBAND_UPDATES = 4000
NOISE = 32
TOLERANCE = 20


def residual_of(received, taps, regressor):
    """received: complex 16-bit y; taps: 18-bit h; regressor: 16-bit u; returns e as the lane rounds it"""
    acc = (received[0] << 15, received[1] << 15)
    for tap, value in zip(taps, regressor):
        product = em.cmul(tap, value)
        acc = (acc[0] - product[0], acc[1] - product[1])
    return em.csat(em.cround_shift(acc, 15), 16)


def hermitian(triangle, size):
    """triangle: P words; size: slots; returns P as a float matrix"""
    matrix = np.zeros((size, size), dtype=complex)
    for col in range(size):
        for row in range(col + 1):
            entry = triangle[em.tri_addr(row, col)]
            matrix[row, col] = complex(entry[0], entry[1])
            matrix[col, row] = complex(entry[0], -entry[1])
    return matrix


def quantize(values):
    """values: complex array; returns 16-bit integer pairs"""
    parts = np.clip(np.round(np.stack([values.real, values.imag], axis=1)), -32768, 32767)
    return [(int(i), int(q)) for i, q in parts]


def run(name, streams, slots, true_taps, rng):
    """streams: (tone, wideband) sample arrays, one row per reference; slots: (ref, delay) of each tap; returns failures"""
    size = len(slots)
    refs = [ref for ref, _ in slots]
    triangle = em.load_identity(INIT_P, [True] * size + [False] * (em.MAX_TAPS - size))
    taps = [(0, 0)] * size
    guards = {}
    # A diagonal below the ceiling is scaled at most by lambda^-1 as the factor gives it.
    bound = em.P_CEILING * em.lambda_factors(LAMBDA)[1] / 65536 + 1
    worst_diagonal = 0
    worst_eigenvalue = None
    failures = []
    for phase, stream, updates in (("tone", streams[0], TONE_UPDATES), ("wideband", streams[1], WIDEBAND_UPDATES)):
        start = max(delay for _, delay in slots) + 1
        for step in range(updates):
            sample = start + step
            regressor = [stream[ref][sample - delay] for ref, delay in slots]
            echo = sum(tap * complex(*value) for tap, value in zip(true_taps, regressor))
            noise = (rng.standard_normal() + 1j * rng.standard_normal()) * NOISE
            received = quantize(np.array([echo + noise]))[0]
            residual = residual_of(received, taps, regressor)
            em.rls_update(triangle, taps, regressor, residual, refs, size, LAMBDA, ENERGY_FLOOR, guards)

            # check positive definiteness and the diagonal bound
            diagonal = max(triangle[em.tri_addr(index, index)][0] for index in range(size))
            worst_diagonal = max(worst_diagonal, diagonal)
            smallest = float(np.linalg.eigvalsh(hermitian(triangle, size)).min())
            worst_eigenvalue = smallest if worst_eigenvalue is None else min(worst_eigenvalue, smallest)
        error = max(abs(complex(*tap) - true * 32768) for tap, true in zip(taps, true_taps))
        print(f"{name}: after {updates} {phase} updates tap error {error:.1f} LSB, "
              f"largest diagonal {worst_diagonal / em.P_CEILING:.4f} of the ceiling, "
              f"smallest eigenvalue {worst_eigenvalue:.3e}, guards {guards}")
    if guards["skipped"] or guards["saturated"]:
        failures.append(f"{name}: a guard acted {guards}")
    if worst_diagonal >= bound:
        failures.append(f"{name}: a diagonal reached {worst_diagonal}, bound {bound:.0f}")
    if worst_eigenvalue <= 0:
        failures.append(f"{name}: P lost positive definiteness ({worst_eigenvalue:.3e})")
    if error > TOLERANCE:
        failures.append(f"{name}: taps did not reconverge ({error:.1f} LSB)")
    return failures


def tone(samples, amplitude):
    """samples: length; amplitude: of each component; returns a tone at fs/8"""
    return amplitude * np.exp(1j * np.pi / 4 * np.arange(samples))


def wideband(rng, samples, amplitude):
    """samples: length; amplitude: RMS of each component"""
    return (rng.standard_normal(samples) + 1j * rng.standard_normal(samples)) * amplitude


def test_tone_on_adjacent_delays():
    rng = np.random.default_rng(5)
    length = TONE_UPDATES + WIDEBAND_UPDATES + 16
    quiet = np.zeros(length)
    tone_refs = [quantize(tone(length, 16000))] + [quantize(quiet)] * 3
    wide_refs = [quantize(wideband(rng, length, 6500))] + [quantize(quiet)] * 3
    failures = run("tone at fs/8, reference 0 delays 9 and 10", (tone_refs, wide_refs),
                   [(0, 9), (0, 10)], [0.3 - 0.2j, -0.15 + 0.1j], rng)
    assert not failures, failures


def test_shared_signal_on_two_references():
    rng = np.random.default_rng(6)
    length = TONE_UPDATES + WIDEBAND_UPDATES + 16
    common = quantize(wideband(rng, length, 6500))
    shared_refs = [common, common, quantize(wideband(rng, length, 6500)), quantize(np.zeros(length))]
    wide_refs = [quantize(wideband(rng, length, 6500)) for _ in range(3)] + [quantize(np.zeros(length))]
    failures = run("one signal on references 0 and 1 at delay 4", (shared_refs, wide_refs),
                   [(0, 4), (1, 4), (2, 7)], [0.25 + 0.05j, -0.1 + 0.2j, 0.05 - 0.3j], rng)
    assert not failures, failures


def main():
    failures = []
    for test in (test_tone_on_adjacent_delays, test_shared_signal_on_two_references):
        try:
            test()
        except AssertionError as fault:
            failures.extend(fault.args[0])
    for failure in failures:
        print("FAIL " + failure)
    print("FORGETTING FAIL" if failures else "FORGETTING PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    raise SystemExit(main())
