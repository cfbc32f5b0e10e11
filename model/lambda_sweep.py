#!/usr/bin/env python3
"""Sweep LAMBDA in the bit-exact model and count the RLS updates in which a guard acts.

Gives the figures of doc/spec.rst, Tracking, on the guards. Each run loads P = INIT_P 0x4000_0000 on four
slots, as LOAD_TAPS does, starts from the true taps and tracks for a number of updates, capturing the regressor
every STRIDE samples:

tone      a complex tone at fs/8 of 9,000 on reference 0 at delays 54 and 55, and uniform samples of 8,000 on
          references 1 and 2 at delays 138 and 112, with 2 LSB of noise on the echo;
wideband  uniform samples of 8,000 on four references.

A run fails when a guard acts (an update skipped or saturated), when the smallest eigenvalue of P falls to 0
or below, or when a tap ends more than TOLERANCE from the echo's.

With --step it measures instead how closely tracking follows a step of the echo: sixteen taps on four wideband
references, 2 LSB of noise, 3,000 updates from the true taps, then every tap of the echo steps by 400 LSB and
3,000 more updates follow; it gives the largest tap error over the last 500 updates and the echo's attenuation
there. Usage:

    python3 model/lambda_sweep.py [--processes N] [--quick] [--step]
"""

import argparse
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import estimator_math as em  # noqa: E402

INIT_P = 0x4000_0000
ENERGY_FLOOR = 0x10000
TOLERANCE = 64
TONE_SLOTS = [(0, 54), (0, 55), (1, 138), (2, 112)]
WIDE_SLOTS = [(0, 9), (1, 40), (2, 77), (3, 130)]
TRUE_TAPS = [complex(3405, -4919), complex(-4683, -227), complex(-3523, 1924), complex(908, -1954)]
# band centres of the factors before lambda^-1 was the square of lambda^-1/2
OLD_BANDS = [0xCFB5, 0xDA00, 0xE0B0, 0xE560, 0xE8D8, 0xEB84, 0xF302]


def quantize(values):
    parts = np.clip(np.round(np.stack([values.real, values.imag], axis=1)), -32768, 32767)
    return [(int(i), int(q)) for i, q in parts]


def residual_of(received, taps, regressor):
    """the lane's residual: received minus the taps' echo, rounded from Q3.15"""
    acc = (received[0] << 15, received[1] << 15)
    for tap, value in zip(taps, regressor):
        product = em.cmul(tap, value)
        acc = (acc[0] - product[0], acc[1] - product[1])
    return em.csat(em.cround_shift(acc, 15), 16)


def smallest_eigenvalue(triangle, size):
    matrix = np.zeros((size, size), dtype=complex)
    for col in range(size):
        for row in range(col + 1):
            entry = triangle[em.tri_addr(row, col)]
            matrix[row, col] = complex(entry[0], entry[1])
            matrix[col, row] = complex(entry[0], -entry[1])
    return float(np.linalg.eigvalsh(matrix).min())


def run(job):
    """job: (scenario, LAMBDA, stride, seed, updates); returns the job and its outcome"""
    scenario, lambda_reg, stride, seed, updates = job
    rng = np.random.default_rng(seed)
    length = updates * stride + 400
    uniform = [quantize(rng.uniform(-8000, 8000, length) + 1j * rng.uniform(-8000, 8000, length)) for _ in range(4)]
    if scenario == "tone":
        streams = [quantize(9000 * np.exp(1j * np.pi / 4 * np.arange(length)))] + uniform[1:]
        slots = TONE_SLOTS
    else:
        streams = uniform
        slots = WIDE_SLOTS
    refs = [ref for ref, _ in slots]
    triangle = em.load_identity(INIT_P, [True] * 4 + [False] * (em.MAX_TAPS - 4))
    taps = [(int(t.real), int(t.imag)) for t in TRUE_TAPS]
    guards = {}
    first = None
    least = None
    for step in range(updates):
        sample = 300 + step * stride
        regressor = [streams[ref][sample - delay] for ref, delay in slots]
        echo = sum(t / 32768 * complex(*v) for t, v in zip(TRUE_TAPS, regressor))
        noise = (rng.standard_normal() + 1j * rng.standard_normal()) * np.sqrt(2.0)
        received = quantize(np.array([echo + noise]))[0]
        em.rls_update(triangle, taps, regressor, residual_of(received, taps, regressor), refs, 4, lambda_reg,
                      ENERGY_FLOOR, guards)
        if first is None and (guards["skipped"] or guards["saturated"]):
            first = step
        if step % 50 == 49 or step == updates - 1:
            value = smallest_eigenvalue(triangle, 4)
            least = value if least is None else min(least, value)
    error = max(abs(complex(*tap) - true) for tap, true in zip(taps, TRUE_TAPS))
    return job, first, least, error


def step_run(job):
    """job: (LAMBDA, seed); returns the job, the largest tap error and the attenuation in dB after the step"""
    lambda_reg, seed = job
    rng = np.random.default_rng(seed)
    updates = 3000
    stride = 115
    slots = [(ref, 5 + 61 * k + 13 * ref) for ref in range(4) for k in range(4)]
    length = 2 * updates * stride + 400
    streams = [quantize(rng.uniform(-8000, 8000, length) + 1j * rng.uniform(-8000, 8000, length)) for _ in range(4)]
    true = [complex(*rng.uniform(-5000, 5000, 2)) for _ in slots]
    refs = [ref for ref, _ in slots]
    triangle = em.load_identity(INIT_P, [True] * 16)
    taps = [(int(round(t.real)), int(round(t.imag))) for t in true]
    guards = {}
    worst = 0.0
    echo_power = 0.0
    residual_power = 0.0
    for step in range(2 * updates):
        if step == updates:
            true = [t + 400 * (1 if rng.random() < 0.5 else -1) + 400j * (1 if rng.random() < 0.5 else -1)
                    for t in true]
        sample = 300 + step * stride
        regressor = [streams[ref][sample - delay] for ref, delay in slots]
        echo = sum(t / 32768 * complex(*v) for t, v in zip(true, regressor))
        noise = (rng.standard_normal() + 1j * rng.standard_normal()) * np.sqrt(2.0)
        received = quantize(np.array([echo + noise]))[0]
        residual = residual_of(received, taps, regressor)
        if step >= 2 * updates - 500:
            worst = max(worst, max(abs(complex(*tap) - t) for tap, t in zip(taps, true)))
            left = echo - sum(complex(*tap) / 32768 * complex(*v) for tap, v in zip(taps, regressor))
            echo_power += abs(echo) ** 2
            residual_power += abs(left) ** 2
        em.rls_update(triangle, taps, regressor, residual, refs, 16, lambda_reg, ENERGY_FLOOR, guards)
    return job, worst, 10 * np.log10(echo_power / residual_power), guards


def step_main(processes, quick):
    listed = [(value, seed) for value in (0xFF80, 0xFE00) for seed in range(2 if quick else 4)]
    with multiprocessing.Pool(processes) as pool:
        results = pool.map(step_run, listed)
    failures = 0
    for value in (0xFF80, 0xFE00):
        mine = [r for r in results if r[0][0] == value]
        errors = [r[1] for r in mine]
        attenuation = [r[2] for r in mine]
        acted = sum(r[3]["skipped"] + r[3]["saturated"] for r in mine)
        failures += acted
        print("step of 400 LSB at LAMBDA %04X, %d seeds: taps %.0f to %.0f LSB from the echo, echo %.0f to %.0f dB"
              " down, %d guarded updates" % (value, len(mine), min(errors), max(errors), min(attenuation),
                                            max(attenuation), acted))
    return 1 if failures else 0


def jobs(quick):
    tone_values = sorted(set(range(0xC000, 0x10000, 16 if not quick else 256))
                         | {value for centre in OLD_BANDS for value in range(centre - 40, centre + 41, 1 if not quick else 20)}
                         | {0xFFFF})
    listed = [("tone", value, stride, 1, 2500) for value in tone_values for stride in (36, 37, 74)]
    listed += [("wideband", value, 37, 2, 2500) for value in range(0, 0xC000, 0x400 if not quick else 0x2000)]
    listed += [("wideband", 1 << shift, 37, 2, 2500) for shift in range(10)]
    listed += [("tone", 0xFFFF, 37, 3, 70000 if not quick else 5000)]
    return listed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--processes", type=int, default=8)
    parser.add_argument("--quick", action="store_true", help="a coarse grid, to try the script")
    parser.add_argument("--step", action="store_true", help="how closely tracking follows a step of the echo")
    args = parser.parse_args()
    if args.step:
        return step_main(args.processes, args.quick)
    listed = jobs(args.quick)
    failures = []
    counts = {}
    least_by = {}
    worst_error = {}
    with multiprocessing.Pool(args.processes) as pool:
        for job, first, least, error in pool.imap_unordered(run, listed, chunksize=4):
            scenario, lambda_reg, stride, _, updates = job
            key = (scenario, stride, updates)
            counts[key] = counts.get(key, 0) + 1
            least_by[key] = least if key not in least_by else min(least_by[key], least)
            worst_error[key] = max(worst_error.get(key, 0.0), error)
            if first is not None or least <= 0 or error > TOLERANCE:
                failures.append((job, first, least, error))
    for key in sorted(counts):
        scenario, stride, updates = key
        print("%s, every %d samples, %d updates: %d LAMBDA values, smallest eigenvalue of P %.3e, largest tap error"
              " %.1f LSB" % (scenario, stride, updates, counts[key], least_by[key], worst_error[key]))
    for job, first, least, error in sorted(failures):
        print("FAIL %s LAMBDA %04X every %d samples: guard from update %s, smallest eigenvalue %.3e, tap error %.1f"
              % (job[0], job[1], job[2], first, least, error))
    print("%d runs, %d with a guard acting, P indefinite or a tap off" % (len(listed), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
