#!/usr/bin/env python3
"""Estimator arithmetic, bit-exact."""

# Number formats, all integers. Values are Python integers or (I, Q) pairs.
# A G^-1 or P entry is 32-bit I and Q. After pursuit the word is 2^48 inv(G_int),
# G_int being the lanes' Gram words (mean power at scale 2^30). In tracking the same
# word is 2^57 inv(R_int), R_int being the sum of lambda^k u u^H over 16-bit regressor
# integers. R_int is about 512 G_int for lambda = 1 - 2^-9, so no rescaling is needed
# when tracking takes over the pursuit's matrix.
# Vector operands are 18-bit mantissas with one shared exponent per vector.
# A reciprocal is a 17-bit quotient q and a shift, 1/x ~ q / 2^shift.
# Taps are 18-bit Q3.15. Gamma is kept at scale 2^16, lambda = LAMBDA / 65536.
# SCHUR_FLOOR is in Gram units, like E. ENERGY_FLOOR compares with the sum of |u|^2
# over one reference's taps in 16-bit integers. INIT_P is a P diagonal at scale 2^57.
# P_CEILING is half of full scale of a P entry. A slot whose diagonal is at or above it,
# or negative, is not divided by lambda, so that a direction the regressor never excites
# cannot wind up until an entry saturates.
# Matrix-vector products drop their low MATVEC_DROP bits before they are summed, so that
# every partial sum of a 16-term row fits the 32-bit accumulator word kept in the macros.

P_FRAC = 48
RLS_FRAC = 57
TAP_FRAC = 15
GAMMA_FRAC = 16
MANTISSA_W = 18
ENTRY_W = 32
SCALAR_W = 48
MAX_TAPS = 16
MAX_TAPS_PER_REF = 7
MATVEC_DROP = 22
ACC_W = 32
TRIANGLE_WORDS = 136
Z_BASE = 136
B_BASE = 152
P_CEILING = 1 << 30


# integer helpers

def sat(value, bits):
    """value: integer; bits: signed width of the result"""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_shift(value, shift):
    """value: integer; shift: right shift with add-half rounding, negative shifts left"""
    if shift > 0:
        return (value + (1 << (shift - 1))) >> shift
    return value << (-shift)


def csat(value, bits):
    """value: complex pair; bits: signed width of each component"""
    return (sat(value[0], bits), sat(value[1], bits))


def cround_shift(value, shift):
    """value: complex pair; shift: as round_shift"""
    return (round_shift(value[0], shift), round_shift(value[1], shift))


def cmul(a, b):
    """a, b: complex pairs; exact product (the RTL forms it with three multipliers)"""
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj_entry(value):
    """value: 32-bit complex entry; conjugate with the negated imaginary part saturated"""
    return (value[0], sat(-value[1], ENTRY_W))


def tri_addr(row, col):
    """row, col: entry indices with row <= col; word address of the upper triangle, column by column"""
    return col * (col + 1) // 2 + row


# vector operands

def normalize(values):
    """values: list of complex pairs; returns (18-bit mantissas, shared exponent)"""
    magnitude = 0
    for value in values:
        for part in value:
            magnitude |= part if part >= 0 else ~part
    exponent = max(0, magnitude.bit_length() - (MANTISSA_W - 1))
    mantissas = [csat(cround_shift(value, exponent), MANTISSA_W) for value in values]
    return mantissas, exponent


def reciprocal(value):
    """value: positive integer below 2^48 (zero or less counts as 1); returns (q, shift)"""
    value = max(1, value)
    top = value.bit_length() - 1
    if top >= 15:
        mantissa = value >> (top - 15)
    else:
        mantissa = value << (15 - top)
    quotient = (1 << 31) // mantissa
    return quotient, top + 16


# matrix passes

def drop(product):
    """product: complex pair; returns it with MATVEC_DROP low bits cut off (floor)"""
    return (product[0] >> MATVEC_DROP, product[1] >> MATVEC_DROP)


def matvec(triangle, vector, size):
    """triangle: dict address -> complex entry; vector: complex mantissas; size: rows used; returns P v / 2^MATVEC_DROP"""
    acc = [(0, 0)] * size
    for col in range(size):
        column_sum = (0, 0)
        for row in range(col):
            entry = triangle[tri_addr(row, col)]
            product = drop(cmul(vector[col], entry))
            acc[row] = (acc[row][0] + product[0], acc[row][1] + product[1])
            product = drop(cmul(vector[row], conj_entry(entry)))
            column_sum = (column_sum[0] + product[0], column_sum[1] + product[1])
        product = drop(cmul(vector[col], triangle[tri_addr(col, col)]))
        acc[col] = (column_sum[0] + product[0], column_sum[1] + product[1])
    for value in acc:
        assert csat(value, ACC_W) == value, "matrix-vector sum exceeds the accumulator word"
    return acc


def dot_real(left, right, size):
    """left, right: complex mantissas; size: length; returns the real part of sum left_i right_i"""
    total = 0
    for index in range(size):
        total += cmul(left[index], right[index])[0]
    return total


def conj_dot_real(left, right, size):
    """left, right: complex mantissas; size: length; returns the real part of sum left_i conj(right_i)"""
    total = 0
    for index in range(size):
        total += cmul(left[index], conj_entry(right[index]))[0]
    return total


def scale_vector(vector, factor, size):
    """vector: complex mantissas; factor: real integer; size: length; returns exact products"""
    return [cmul(vector[index], (factor, 0)) for index in range(size)]


def rank_one(triangle, left, right, size, shift, subtract, factors):
    """triangle: dict updated in place; left, right: mantissas; size: rows; shift: for left_i conj(right_j); subtract: bool; factors: f(row, col) at scale 2^16; returns True if any term, sum or scaled entry saturated"""
    saturated = False
    for col in range(size):
        for row in range(col + 1):
            address = tri_addr(row, col)
            exact = cround_shift(cmul(left[row], conj_entry(right[col])), shift)
            term = csat(exact, ENTRY_W)
            entry = triangle[address]
            if subtract:
                exact_difference = (entry[0] - term[0], entry[1] - term[1])
            else:
                exact_difference = (entry[0] + term[0], entry[1] + term[1])
            difference = csat(exact_difference, ENTRY_W)
            scaled = cround_shift(cmul(difference, (factors(row, col), 0)), 16)
            updated = csat(scaled, ENTRY_W)
            saturated |= term != exact or difference != exact_difference or updated != scaled
            if row == col:
                updated = (updated[0], 0)
            triangle[address] = updated
    return saturated


def project(triangle, z_words, size):
    """triangle: G^-1 entries; z_words: complex z of each tap; size: taps; returns 18-bit taps"""
    z_mantissas, z_exponent = normalize(z_words[:size])
    acc = matvec(triangle, z_mantissas, size)
    shift = P_FRAC - TAP_FRAC - MATVEC_DROP - z_exponent
    return [csat(cround_shift(value, shift), 18) for value in acc]


# pursuit

def peak_metric(corr):
    """corr: complex c16 of one candidate; returns the unsigned 32-bit metric"""
    return corr[0] * corr[0] + corr[1] * corr[1]


def select_peak(words, support, peak_floor):
    """words: list of (delay, exponent, [4 complex c16]); support: list of (ref, delay); peak_floor: register; returns candidate or None"""
    taken = set(support)
    per_ref = [0, 0, 0, 0]
    for ref, _ in support:
        per_ref[ref] += 1
    best = None
    best_metric = -1
    for delay, exponent, corrs in words:
        for ref in range(4):
            if (ref, delay) in taken or per_ref[ref] >= MAX_TAPS_PER_REF:
                continue
            metric = peak_metric(corrs[ref])
            if metric < (peak_floor << (2 * exponent)):
                continue
            candidate = 4 * delay + ref
            if metric > best_metric or (metric == best_metric and candidate < best):
                best_metric = metric
                best = candidate
    return best


def border(triangle, size, energy, gram, schur_floor):
    """triangle: G^-1 of size taps, updated in place; size: old taps; energy: new atom E; gram: complex b_j of old atoms; schur_floor: register; returns (accepted, schur)"""
    if size > 0:
        b_mantissas, b_exponent = normalize(gram[:size])
        acc = matvec(triangle, b_mantissas, size)
        w_mantissas, w_exponent = normalize(acc)
        w_exponent += MATVEC_DROP
        quad = conj_dot_real(w_mantissas, b_mantissas, size)
    else:
        b_mantissas, b_exponent = [], 0
        w_mantissas, w_exponent = [], 0
        quad = 0
    quad_shift = P_FRAC - w_exponent - 2 * b_exponent
    schur = energy - sat(round_shift(quad, quad_shift), SCALAR_W)
    if schur <= 0 or schur < schur_floor:
        return False, schur
    quotient, shift = reciprocal(schur)

    # new column and diagonal
    scaled = scale_vector(w_mantissas, quotient, size)
    column_shift = shift - w_exponent - b_exponent
    for row in range(size):
        value = csat(cround_shift(scaled[row], column_shift), ENTRY_W)
        triangle[tri_addr(row, size)] = (sat(-value[0], ENTRY_W), sat(-value[1], ENTRY_W))
    diagonal = sat(round_shift(quotient, shift - P_FRAC), ENTRY_W)
    triangle[tri_addr(size, size)] = (diagonal, 0)

    # old block gets w w^H / s
    if size > 0:
        t_mantissas, t_exponent = normalize(scaled)
        rank_shift = P_FRAC + shift - t_exponent - 2 * w_exponent - 2 * b_exponent
        rank_one(triangle, t_mantissas, w_mantissas, size, rank_shift, False, lambda row, col: 1 << 16)
    return True, schur


# tracking

HALF_EXCESS_MAX = 27145


def lambda_factors(lambda_reg):
    """lambda_reg: LAMBDA register; returns (lambda^-1/2, lambda^-1) at scale 2^16: the first-order series of
    lambda^-1/2, held at 92,681 below LAMBDA 0x2BEE, and its square rounded up"""
    half = (1 << 16) + min((65536 - lambda_reg + 1) >> 1, HALF_EXCESS_MAX)
    full = -((-half * half) >> 16)
    return half, full


def reference_energy(regressor, refs, size):
    """regressor: complex 16-bit u of each slot; refs: reference of each slot or None; size: slots; returns energy per reference"""
    energy = [0, 0, 0, 0]
    for index in range(size):
        if refs[index] is not None:
            energy[refs[index]] += regressor[index][0] ** 2 + regressor[index][1] ** 2
    return energy


def below_ceiling(triangle, size):
    """triangle: P; size: slots; returns per slot whether 0 <= P_ii < P_CEILING"""
    return [0 <= triangle[tri_addr(index, index)][0] < P_CEILING for index in range(size)]


def rls_update(triangle, taps, regressor, residual, refs, size, lambda_reg, energy_floor, guards=None):
    """triangle: P, updated in place; taps: complex 18-bit h, updated in place; regressor: 16-bit u per slot (zero if invalid); residual: 16-bit e; refs: reference per slot or None; size: slots; lambda_reg, energy_floor: registers; guards: optional dict whose "skipped" and "saturated" counts grow when a guard acts; returns (gamma at scale 2^16, tap steps), gamma None when skipped"""
    if guards is None:
        guards = {}
    guards.setdefault("skipped", 0)
    guards.setdefault("saturated", 0)
    forgetting = below_ceiling(triangle, size)
    phi = [(value[0], -value[1]) for value in regressor[:size]]
    acc = matvec(triangle, phi, size)
    p_mantissas, p_exponent = normalize(acc)
    p_exponent += MATVEC_DROP
    quad = dot_real(p_mantissas, regressor, size)
    gamma = lambda_reg + sat(round_shift(quad, RLS_FRAC - GAMMA_FRAC - p_exponent), SCALAR_W)
    if gamma <= 0:
        guards["skipped"] += 1
        return None, []
    quotient, shift = reciprocal(gamma)

    # gain
    k_mantissas, k_exponent = normalize(scale_vector(p_mantissas, quotient, size))

    # taps
    tap_shift = RLS_FRAC - GAMMA_FRAC - TAP_FRAC + shift - k_exponent - p_exponent
    steps = []
    for index in range(size):
        step = csat(cround_shift(cmul(k_mantissas[index], residual), tap_shift), ENTRY_W)
        steps.append(step)
        taps[index] = csat((taps[index][0] + step[0], taps[index][1] + step[1]), 18)

    # matrix, scaled per slot of an active reference below the ceiling
    energy = reference_energy(regressor, refs, size)
    active = [value >= energy_floor for value in energy]
    half, full = lambda_factors(lambda_reg)

    def factors(row, col):
        count = 0
        for index in (row, col):
            if refs[index] is not None and active[refs[index]] and forgetting[index]:
                count += 1
        return (1 << 16, half, full)[count]

    rank_shift = RLS_FRAC - GAMMA_FRAC + shift - 2 * p_exponent - k_exponent
    if rank_one(triangle, k_mantissas, p_mantissas, size, rank_shift, True, factors):
        guards["saturated"] += 1
    return gamma, steps


def load_identity(init_p, valid):
    """init_p: INIT_P register; valid: 16 slot flags; returns the triangle with P = INIT_P on valid slots"""
    triangle = {}
    for col in range(MAX_TAPS):
        for row in range(col + 1):
            value = init_p if (row == col and valid[col]) else 0
            # The register word is stored as it is, so a value with bit 31 set is a negative diagonal.
            value = (value & 0xFFFFFFFF) - ((value & 0x80000000) << 1)
            triangle[tri_addr(row, col)] = (value, 0)
    return triangle


def stop_reason(peak, schur_accepted, taps, max_taps):
    """peak: candidate or None; schur_accepted: bool or None before bordering; taps: taps held; max_taps: register; returns reason or None"""
    if peak is None:
        return "no candidate"
    if schur_accepted is False:
        return "schur floor"
    if taps >= max_taps:
        return "max taps"
    return None


# self-test

def lane_sums(atoms, received):
    """atoms: list of complex 16-bit sample lists; received: complex list; returns (E, z, Gram) as the lanes form them"""
    def conj_sum(left, right):
        real = sum(l[0] * r[0] + l[1] * r[1] for l, r in zip(left, right))
        imag = sum(l[0] * r[1] - l[1] * r[0] for l, r in zip(left, right))
        return (sat(real >> 9, 32), sat(imag >> 9, 32))
    energy = [min(sum(a[0] ** 2 + a[1] ** 2 for a in atom) >> 9, (1 << 32) - 1) for atom in atoms]
    z_words = [conj_sum(atom, received) for atom in atoms]
    gram = [[conj_sum(atoms[old], atoms[new]) for old in range(new)] for new in range(len(atoms))]
    return energy, z_words, gram


def three_tap_case(seed=7):
    """seed: random seed; returns (atoms, received, refs, delays, true taps) of the 3-tap self-test"""
    import numpy as np
    rng = np.random.default_rng(seed)
    length = 512
    refs = [0, 2, 0]
    delays = [5, 5, 6]
    true_taps = [0.5 - 0.25j, -0.3 + 0.1j, 0.12 + 0.2j]

    # stimulus
    print("building a 3-tap case")
    streams = []
    for _ in range(4):
        samples = (rng.standard_normal(length + 301) + 1j * rng.standard_normal(length + 301)) * 0.1 * 32768
        streams.append(np.round(samples[1:] + 0.8 * samples[:-1]))
    atoms_float = [streams[ref][300 - delay:300 - delay + length] for ref, delay in zip(refs, delays)]
    received = sum(tap * atom for tap, atom in zip(true_taps, atoms_float))
    received = received + (rng.standard_normal(length) + 1j * rng.standard_normal(length)) * 30
    received = np.clip(np.round(received.real), -32768, 32767) + 1j * np.clip(np.round(received.imag), -32768, 32767)
    atoms = [[(int(v.real), int(v.imag)) for v in atom] for atom in atoms_float]
    y_int = [(int(v.real), int(v.imag)) for v in received]
    return atoms, y_int, refs, delays, true_taps


def main():
    import numpy as np
    atoms, y_int, refs, delays, true_taps = three_tap_case()
    atoms_float = [np.array([complex(*v) for v in atom]) for atom in atoms]
    received = np.array([complex(*v) for v in y_int])
    energy, z_words, gram = lane_sums(atoms, y_int)

    # pursuit arithmetic
    triangle = {}
    for size in range(3):
        accepted, schur = border(triangle, size, energy[size], gram[size], 1)
        print(f"bordering step {size}: schur {schur} accepted {accepted}")
    taps = project(triangle, z_words, 3)

    # floating point reference
    matrix = np.array(atoms_float).T
    solution = np.linalg.lstsq(matrix, received, rcond=None)[0]
    gram_float = matrix.conj().T @ matrix / 512 * 2 ** 30 / 2 ** 30
    inverse_float = np.linalg.inv(matrix.conj().T @ matrix / 512)
    worst_entry = 0.0
    for col in range(3):
        for row in range(col + 1):
            entry = triangle[tri_addr(row, col)]
            model = complex(entry[0], entry[1]) / 2 ** P_FRAC
            exact = inverse_float[row, col]
            worst_entry = max(worst_entry, abs(model - exact) / abs(inverse_float[col, col]))
    print(f"G^-1 relative error {worst_entry:.2e}")
    worst_tap = 0.0
    for index in range(3):
        model = complex(taps[index][0], taps[index][1]) / 2 ** TAP_FRAC
        print(f"tap {index}: model {model:.5f} float {solution[index]:.5f}")
        worst_tap = max(worst_tap, abs(model - solution[index]))
    print(f"tap error {worst_tap:.2e} (one LSB is {2 ** -TAP_FRAC:.1e})")
    del gram_float

    # one RLS update against floating point on the same P
    lambda_reg = 0xFF80
    p_float = np.zeros((3, 3), dtype=complex)
    for col in range(3):
        for row in range(col + 1):
            entry = triangle[tri_addr(row, col)]
            p_float[row, col] = complex(entry[0], entry[1]) / 2 ** RLS_FRAC
            p_float[col, row] = np.conj(p_float[row, col])
    h_float = np.array([complex(t[0], t[1]) / 2 ** TAP_FRAC for t in taps])
    sample = 400
    regressor = [atoms[index][sample] for index in range(3)]
    estimate = sum(h_float[index] * complex(*regressor[index]) for index in range(3))
    residual_float = complex(*y_int[sample]) - estimate
    residual = (int(round(residual_float.real)), int(round(residual_float.imag)))
    rls_taps = list(taps)
    gamma, _ = rls_update(triangle, rls_taps, regressor, residual, refs, 3, lambda_reg, 1)
    lam = lambda_reg / 65536
    phi = np.array([complex(u[0], -u[1]) for u in regressor])
    p_phi = p_float @ phi
    gamma_float = lam + np.real(np.conj(phi) @ p_phi)
    gain = p_phi / gamma_float
    h_next = h_float + gain * complex(*residual)
    p_next = (p_float - np.outer(gain, np.conj(p_phi))) / lam
    print(f"gamma model {gamma / 2 ** GAMMA_FRAC:.6f} float {gamma_float:.6f}")
    worst_tap = max(abs(complex(*rls_taps[i]) / 2 ** TAP_FRAC - h_next[i]) for i in range(3))
    worst_entry = 0.0
    for col in range(3):
        for row in range(col + 1):
            entry = triangle[tri_addr(row, col)]
            model = complex(entry[0], entry[1]) / 2 ** RLS_FRAC
            worst_entry = max(worst_entry, abs(model - p_next[row, col]) / abs(p_next[col, col]))
    print(f"RLS tap error {worst_tap:.2e}, P relative error {worst_entry:.2e}")
    ok = worst_tap < 4 * 2 ** -TAP_FRAC and worst_entry < 1e-3
    print("PASS" if ok else "FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    raise SystemExit(main())
