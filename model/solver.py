"""Bit-exact integer model of the weight solver.

Every shift, rounding, saturation and iteration count below is the one that rtl/weight_solver.sv and its
solver_* submodules perform, so solve() gives the same weights bit for bit.
"""

ELEMENTS = 8
COLUMNS = ELEMENTS + 1
SNAPSHOT_WORDS = 64
PAIRS = [(i, j) for i in range(ELEMENTS) for j in range(i + 1, ELEMENTS)]

# snapshot words and the exponential combine
WORD_BITS = 27
HORNER_BITS = 31

# scaled matrix
MATRIX_BITS = 20
MATRIX_LIMIT = (1 << (MATRIX_BITS - 1)) - 1
SCALED_TOP_BIT = 16
SHIFT_MIN = -15
DIAG_FLOOR = 16
RHS_VALUE = 1 << 17

# rotations
CORDIC_STAGES = 16
CORDIC_GUARD = 4
CORDIC_BITS = MATRIX_BITS + CORDIC_GUARD

# back substitution
RECIPROCAL_BITS = 17
MU_BITS = 18
WEIGHT_BITS = 16
WEIGHT_FRACTION = 12
WEIGHT_ONE = 1 << WEIGHT_FRACTION
NUMERATOR_BITS = 32
NUMERATOR_ALIGN = 7
QUOTIENT_SHIFT = 24


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def saturate_symmetric(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high, min(high, value))


def signed_length(value):
    """Bits needed beside the sign bit to hold value."""
    if value < 0:
        value = ~value
    return value.bit_length()


def solver_index(element):
    """The solver takes the elements in reverse order, so the reference element is row 7."""
    return ELEMENTS - 1 - element


# exponential combine

def horner(snapshots_newest_first, valid_count, lam):
    """R = sum of lam^k C(n-k) by Horner from the oldest snapshot, rounded after each product."""
    sums = [0] * SNAPSHOT_WORDS
    for age in range(valid_count - 1, -1, -1):
        words = snapshots_newest_first[age]
        for w in range(SNAPSHOT_WORDS):
            addend = wrap(words[w], WORD_BITS)
            product = sums[w] * lam + (addend << 16) + (1 << 15)
            sums[w] = wrap(product >> 16, HORNER_BITS)
    return sums


# block floating point scaling and diagonal loading

def scale_shift(sums):
    largest = max(sums[0:ELEMENTS])
    if largest < 0:
        largest = 0
    return max(largest.bit_length() - SCALED_TOP_BIT, SHIFT_MIN)


def scale(value, shift):
    if shift > 0:
        value = (value + (1 << (shift - 1))) >> shift
    else:
        value = value << -shift
    return saturate_symmetric(value, MATRIX_BITS)


def load_matrix(sums, diag_load):
    """Scaled, loaded and reordered [R, c e0] as rows of [re, im] pairs."""
    shift = scale_shift(sums)
    matrix = [[[0, 0] for _ in range(COLUMNS)] for _ in range(ELEMENTS)]
    for e in range(ELEMENTS):
        row = solver_index(e)
        loaded = scale(sums[e], shift) + diag_load + DIAG_FLOOR
        matrix[row][row] = [saturate_symmetric(loaded, MATRIX_BITS), 0]
    for p, (i, j) in enumerate(PAIRS):
        real = scale(sums[8 + 2 * p], shift)
        imag = scale(sums[9 + 2 * p], shift)
        matrix[solver_index(i)][solver_index(j)] = [real, imag]
        matrix[solver_index(j)][solver_index(i)] = [real, -imag]
    matrix[solver_index(0)][ELEMENTS] = [RHS_VALUE, 0]
    return matrix, shift


# rotations

def cordic(x, y, vectoring, phase, directions=None, quadrant=None):
    """One pass through the rotation pipeline.

    Phase operations first turn the vector by -90 or +90 degrees (quadrant 0 or 1), then all operations run
    CORDIC_STAGES micro-rotations and the gain correction 2^-1 + 2^-3 - 2^-6 - 2^-9.
    Vectoring passes return the directions and quadrant that the rotation passes of the same group reuse.
    """
    bits = CORDIC_BITS
    x = wrap(x << CORDIC_GUARD, bits)
    y = wrap(y << CORDIC_GUARD, bits)

    if phase:
        if vectoring:
            quadrant = 1 if y < 0 else 0
        if quadrant == 0:
            x, y = y, wrap(-x, bits)
        else:
            x, y = wrap(-y, bits), x

    if vectoring:
        directions = []
    for stage in range(CORDIC_STAGES):
        if vectoring:
            turn_up = y < 0
            directions.append(turn_up)
        else:
            turn_up = directions[stage]
        if turn_up:
            x, y = wrap(x - (y >> stage), bits), wrap(y + (x >> stage), bits)
        else:
            x, y = wrap(x + (y >> stage), bits), wrap(y - (x >> stage), bits)

    out = []
    for value in (x, y):
        major = wrap((value >> 1) + (value >> 3), bits)
        minor = wrap((value >> 6) + (value >> 9) - (1 << (CORDIC_GUARD - 1)), bits)
        corrected = wrap(major - minor, bits)
        out.append(saturate_symmetric(corrected >> CORDIC_GUARD, MATRIX_BITS))
    return out[0], out[1], directions, quadrant


def phase_step(matrix, row, column, others):
    """Turn a row so that matrix[row][column] becomes real and not negative."""
    x, y = matrix[row][column]
    if y == 0 and x >= 0:
        return
    magnitude, _, directions, quadrant = cordic(x, y, True, True)
    matrix[row][column] = [magnitude, 0]
    for j in others:
        re, im = matrix[row][j]
        re, im, _, _ = cordic(re, im, False, True, directions, quadrant)
        matrix[row][j] = [re, im]


def givens_step(matrix, pivot, row):
    """Rotate rows pivot and row so that matrix[row][pivot] becomes zero."""
    x = matrix[pivot][pivot][0]
    y = matrix[row][pivot][0]
    if y == 0:
        return
    magnitude, _, directions, _ = cordic(x, y, True, False)
    matrix[pivot][pivot][0] = magnitude
    matrix[row][pivot][0] = 0
    for j in range(pivot + 1, COLUMNS):
        for part in (0, 1):
            a, b, _, _ = cordic(matrix[pivot][j][part], matrix[row][j][part], False, False, directions)
            matrix[pivot][j][part] = a
            matrix[row][j][part] = b


def triangularize(matrix):
    last = ELEMENTS - 1
    for k in range(last):
        for i in range(k, ELEMENTS):
            phase_step(matrix, i, k, range(k + 1, COLUMNS))
        for i in range(k + 1, ELEMENTS):
            givens_step(matrix, k, i)
    phase_step(matrix, last, ELEMENTS, [last])


# back substitution

def reciprocal(value):
    """1 / value as mantissa * 2^-(16 + length), mantissa in [2^16, 2^17)."""
    value = max(value, 1)
    length = value.bit_length()
    normalized = value << (MATRIX_BITS - length)
    mantissa = ((1 << 36) - 1) // normalized
    return mantissa, length


def back_substitute(matrix):
    """Solve T w = z T77 / z7 with w7 = 1 exactly, in signed Q4.12.

    A row sum acc is scaled by 2^(8 - length) of its diagonal before the multiplication by the reciprocal
    mantissa, so that every quotient is the product shifted down by 24.
    """
    last = ELEMENTS - 1
    rhs_mantissa, rhs_length = reciprocal(matrix[last][ELEMENTS][0])
    corner_re, corner_im = matrix[last][last]
    product_re = corner_re * rhs_mantissa
    product_im = corner_im * rhs_mantissa
    length = max(signed_length(product_re), signed_length(product_im))
    mu_shift = min(max(0, length - (MU_BITS - 1)), 4 + rhs_length)
    mu_re = saturate(product_re >> mu_shift, MU_BITS)
    mu_im = saturate(product_im >> mu_shift, MU_BITS)
    rhs_shift = 4 + rhs_length - mu_shift

    weights = [None] * ELEMENTS
    weights[last] = (WEIGHT_ONE, 0)
    for i in range(last - 1, -1, -1):
        z_re, z_im = matrix[i][ELEMENTS]
        acc_re = (z_re * mu_re - z_im * mu_im) >> rhs_shift
        acc_im = (z_re * mu_im + z_im * mu_re) >> rhs_shift
        t_re, t_im = matrix[i][last]
        acc_re -= t_re << WEIGHT_FRACTION
        acc_im -= t_im << WEIGHT_FRACTION
        for j in range(i + 1, last):
            t_re, t_im = matrix[i][j]
            w_re, w_im = weights[j]
            acc_re -= t_re * w_re - t_im * w_im
            acc_im -= t_re * w_im + t_im * w_re

        mantissa, length = reciprocal(matrix[i][i][0])
        result = []
        for acc in (acc_re, acc_im):
            numerator = saturate((acc << NUMERATOR_ALIGN) >> (length - 1), NUMERATOR_BITS)
            quotient = (numerator * mantissa + (1 << (QUOTIENT_SHIFT - 1))) >> QUOTIENT_SHIFT
            result.append(saturate(quotient, WEIGHT_BITS))
        weights[i] = (result[0], result[1])
    return weights


def solve_trace(snapshots_newest_first, valid_count, lam, diag_load):
    sums = horner(snapshots_newest_first, valid_count, lam)
    matrix, shift = load_matrix(sums, diag_load)
    loaded = [[list(entry) for entry in row] for row in matrix]
    triangularize(matrix)
    weights = back_substitute(matrix)
    by_element = [weights[solver_index(e)] for e in range(ELEMENTS)]
    return {"sums": sums, "shift": shift, "loaded": loaded, "triangular": matrix, "weights": by_element}


def solve(snapshots_newest_first, valid_count, lam, diag_load):
    """Weights of elements 0..7 as (I, Q) in signed Q4.12, from the newest valid_count snapshots."""
    return solve_trace(snapshots_newest_first, valid_count, lam, diag_load)["weights"]


if __name__ == "__main__":
    import numpy as np
    from covariance import block_words, matrix

    def blocks(rng, jammers, noise, count):
        """Quantized 8-bit blocks of noise plus constant-modulus jammers, as snapshot words."""
        steering = [np.exp(2j * np.pi * rng.random(ELEMENTS)) for _ in jammers]
        result = []
        for _ in range(count):
            x = noise * (rng.standard_normal((1024, ELEMENTS)) + 1j * rng.standard_normal((1024, ELEMENTS)))
            for power, a in zip(jammers, steering):
                x += np.outer(power * np.exp(2j * np.pi * rng.random(1024)), a)
            sample_i = np.clip(np.round(x.real), -128, 127).astype(int)
            sample_q = np.clip(np.round(x.imag), -128, 127).astype(int)
            result.append(block_words(sample_i, sample_q))
        return result, steering

    def null_depth(weights, a):
        return 20 * np.log10(abs(np.vdot(weights, a)) / abs(a[0]))

    rng = np.random.default_rng(2026)
    lam = 0xE000
    print("%-34s %10s %10s" % ("case", "fixed dB", "float dB"))
    for label, jammers, noise, diag_load in [
        ("one jammer 40 dB over noise", [100.0], 1.0, 16),
        ("one jammer, no loading", [100.0], 1.0, 0),
        ("three jammers 30 dB", [40.0, 40.0, 40.0], 1.25, 16),
        ("seven jammers", [30.0] * 7, 1.0, 16),
    ]:
        snapshots, steering = blocks(rng, jammers, noise, 14)
        fixed = np.array([complex(i, q) for i, q in solve(snapshots, 14, lam, diag_load)]) / WEIGHT_ONE
        combined = sum((lam / 65536) ** k * matrix(snapshots[k]) for k in range(14))
        exact = np.linalg.solve(combined, np.eye(ELEMENTS)[:, 0])
        exact = exact / exact[0]
        worst_fixed = max(null_depth(fixed, a) for a in steering)
        worst_exact = max(null_depth(exact, a) for a in steering)
        print("%-34s %10.1f %10.1f" % (label, worst_fixed, worst_exact))
        assert fixed[0] == 1
        if len(jammers) < ELEMENTS - 1:
            assert worst_fixed < -30
    zero = [0] * SNAPSHOT_WORDS
    assert solve([zero], 1, lam, 0) == [(WEIGHT_ONE, 0)] + [(0, 0)] * (ELEMENTS - 1)
    assert solve([], 0, lam, 16) == [(WEIGHT_ONE, 0)] + [(0, 0)] * (ELEMENTS - 1)
    print("all-zero block gives w = e0")
