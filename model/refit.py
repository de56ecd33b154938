"""Refit arithmetic: bit-exact model of lc_cholesky and a floating-point reference."""

import argparse
import math
import sys

# Target value numbering
OFF_DIAGONAL = ((1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2))

# Formats, as shifts of the accumulator
TARGET_SHIFT = 29
THRESHOLD_START = (1 << 37) + (1 << 25)
THRESHOLD_LIMIT = 1 << 48
ROOT_SHIFT = 25
BOUND_SHIFT = 22
NEWTON_SHIFT = 23
NEWTON_THREE_HALVES = 3 << 45
COEFFICIENT_SHIFT = 23
COEFFICIENT_BIAS = 1 << 11
ROW_START = (COEFFICIENT_BIAS << COEFFICIENT_SHIFT) + (1 << (COEFFICIENT_SHIFT - 1))
CHECK_SHIFT = 26
ACCUMULATOR_BITS = 53
NEWTON_STEPS = 3

# Inverse square root seeds by D[23:20], in units of 2^-9
SEEDS = {4: 483, 5: 437, 6: 402, 7: 374, 8: 351, 9: 332,
         10: 316, 11: 302, 12: 290, 13: 279, 14: 269, 15: 260}

EPSILON = 16.0


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def split_target(values):
    """Diagonal as unsigned values, off-diagonal entries as (re, im) pairs."""
    if len(values) != 16:
        raise ValueError("a target has 16 values")
    diagonal = [values[v] & 0xFFFF for v in range(4)]
    entries = {}
    for number, (row, column) in enumerate(OFF_DIAGONAL):
        entries[(row, column)] = (signed16(values[4 + 2 * number]),
                                  signed16(values[5 + 2 * number]))
    return diagonal, entries


class Accumulator:
    """Integer sum that must stay inside the RTL's 53-bit accumulator."""

    def __init__(self, value=0):
        self.value = 0
        self.add(value)

    def add(self, value):
        self.value += value
        limit = 1 << (ACCUMULATOR_BITS - 1)
        if not -limit <= self.value < limit:
            raise OverflowError("accumulator out of range")
        return self.value


def factor(values):
    """Fixed-point factorization as the RTL does it.

    Returns a dict with 'reject', 'words' (twelve 32-bit words), 'coefficients'
    (4x4 complex integers), 'unrounded' (the internal values before rounding)
    and per-column 'outcomes', 'pivots' and 'thresholds' in units of A.
    """
    diagonal, entries = split_target(values)

    # Coefficient stores hold V = round(l * 2^12) + 2^11, the internal value is V - 2^11
    stored = {}
    stored_diagonal = [COEFFICIENT_BIAS] * 4
    reciprocal = [0, 0, 0]
    outcomes = []
    pivots = []
    thresholds = []

    def internal(row, column, part):
        return stored[(row, column)][part] - COEFFICIENT_BIAS

    def column_sum(row, column, part):
        total = Accumulator(entries[(row, column)][part] << TARGET_SHIFT)
        for k in range(column):
            if part == 0:
                total.add(-internal(row, k, 0) * internal(column, k, 0))
                total.add(-internal(row, k, 1) * internal(column, k, 1))
            else:
                total.add(-internal(row, k, 1) * internal(column, k, 0))
                total.add(internal(row, k, 0) * internal(column, k, 1))
        return total.value

    reject = False
    for j in range(4):
        # Threshold
        total = Accumulator(THRESHOLD_START)
        for k in range(j):
            for part in (0, 1):
                total.add(abs(internal(j, k, part)) * reciprocal[k])
        unbounded = total.value >= THRESHOLD_LIMIT
        root = (total.value >> ROOT_SHIFT) & ((1 << 23) - 1)
        theta = 16 * root * root

        # Pivot
        pivot = Accumulator(diagonal[j] << TARGET_SHIFT)
        for k in range(j):
            for part in (0, 1):
                value = internal(j, k, part)
                pivot.add(-value * value)
        pivot = pivot.value
        pivots.append(pivot / 2.0 ** 24)
        thresholds.append(math.inf if unbounded else theta / 2.0 ** 24)

        # Decision
        if unbounded:
            outcome = "zero"
        elif pivot - theta > 0:
            outcome = "kept"
        elif pivot + theta >= 0:
            outcome = "zero"
        else:
            outcome = "reject"
        outcomes.append(outcome)

        if outcome == "reject":
            reject = True
            break

        if outcome == "kept":
            # Normalize, then Newton steps for y = 1 / (2 sqrt(D))
            exponent = (pivot.bit_length() - 1 - 22) >> 1
            scaled = saturate(pivot >> (2 * exponent), 25)
            estimate = SEEDS[scaled >> 20] << 14
            for _ in range(NEWTON_STEPS):
                square = saturate((estimate * estimate) >> NEWTON_SHIFT, 25)
                correction = saturate(
                    (NEWTON_THREE_HALVES - scaled * square) >> NEWTON_SHIFT, 25)
                estimate = saturate((estimate * correction) >> NEWTON_SHIFT, 25)

            # Diagonal coefficient and the reciprocal kept for later thresholds
            shift = 34 - exponent
            stored_diagonal[j] = saturate(
                (scaled * estimate + (COEFFICIENT_BIAS << shift) + (1 << (shift - 1))) >> shift, 24)
            if j < 3:
                shift = 9 + exponent
                reciprocal[j] = saturate(
                    ((estimate << 12) + (1 << shift)) >> shift, 25)

            # Column below the pivot, rejected where a coefficient leaves the 12-bit range
            for i in range(j + 1, 4):
                stored[(i, j)] = [COEFFICIENT_BIAS, COEFFICIENT_BIAS]
                for part in (0, 1):
                    window = column_sum(i, j, part) >> (11 + exponent)
                    coefficient = (window * estimate + ROW_START) >> COEFFICIENT_SHIFT
                    if window != saturate(window, 25) or coefficient != saturate(coefficient, 24):
                        reject = True
                        break
                    stored[(i, j)][part] = coefficient
                if reject:
                    break
            if reject:
                outcomes[-1] = "range"
                break
        else:
            # Zero pivot: the rest of the column must be near zero too
            if not unbounded:
                bound = saturate((root * root + (1 << BOUND_SHIFT)) >> BOUND_SHIFT, 24)
                for i in range(j + 1, 4):
                    real = saturate(column_sum(i, j, 0) >> CHECK_SHIFT, 25)
                    imaginary = saturate(column_sum(i, j, 1) >> CHECK_SHIFT, 25)
                    test = Accumulator(16 * real * real)
                    test.add(16 * imaginary * imaginary)
                    test.add(-bound * (diagonal[i] << 8))
                    test.add(-16 * bound * bound)
                    test.add(-16 * bound * bound)
                    if test.value > 0:
                        reject = True
                        break
            if reject:
                outcomes[-1] = "reject"
                break
            stored_diagonal[j] = COEFFICIENT_BIAS
            if j < 3:
                reciprocal[j] = 0
            for i in range(j + 1, 4):
                stored[(i, j)] = [COEFFICIENT_BIAS, COEFFICIENT_BIAS]

    coefficients = [[0j] * 4 for _ in range(4)]
    unrounded = [[0j] * 4 for _ in range(4)]
    words = [0] * 12
    if not reject:
        for row in range(4):
            bits = 0
            for column in range(row + 1):
                if column == row:
                    pair = (stored_diagonal[row], COEFFICIENT_BIAS)
                else:
                    pair = stored[(row, column)]
                real, imaginary = pair[0] >> 12, pair[1] >> 12
                coefficients[row][column] = complex(real, imaginary)
                unrounded[row][column] = complex(pair[0] - COEFFICIENT_BIAS,
                                                 pair[1] - COEFFICIENT_BIAS) / 4096.0
                bits |= ((imaginary & 0xFFF) << 12 | (real & 0xFFF)) << (24 * column)
            for word in range(3):
                words[3 * row + word] = (bits >> (32 * word)) & 0xFFFFFFFF
    return {"reject": reject, "words": words, "coefficients": coefficients,
            "unrounded": unrounded, "outcomes": outcomes, "pivots": pivots, "thresholds": thresholds}


def reference(values):
    """Floating-point factorization of A = 32 T with the same decision rules."""
    diagonal, entries = split_target(values)
    matrix = [[0j] * 4 for _ in range(4)]
    for i in range(4):
        matrix[i][i] = complex(32.0 * diagonal[i])
    for (row, column), (real, imaginary) in entries.items():
        matrix[row][column] = 32.0 * complex(real, imaginary)
        matrix[column][row] = matrix[row][column].conjugate()

    lower = [[0j] * 4 for _ in range(4)]
    outcomes = []
    pivots = []
    thresholds = []
    reject = False
    for j in range(4):
        pivot = matrix[j][j].real - sum(abs(lower[j][k]) ** 2 for k in range(j))
        ratio = sum((abs(lower[j][k].real) + abs(lower[j][k].imag)) / lower[k][k].real
                    for k in range(j) if lower[k][k].real > 0)
        theta = EPSILON * (1.0 + ratio) ** 2
        pivots.append(pivot)
        thresholds.append(theta)
        rest = {i: matrix[i][j] - sum(lower[i][k] * lower[j][k].conjugate()
                                      for k in range(j))
                for i in range(j + 1, 4)}
        if pivot > theta:
            outcomes.append("kept")
            lower[j][j] = complex(math.sqrt(pivot))
            for i in range(j + 1, 4):
                lower[i][j] = rest[i] / lower[j][j].real
                if not (fits(lower[i][j].real) and fits(lower[i][j].imag)):
                    outcomes[-1] = "range"
                    reject = True
            if reject:
                break
        elif pivot >= -theta:
            outcomes.append("zero")
            if any(abs(rest[i]) ** 2 > 2.0 * theta * (matrix[i][i].real + theta)
                   for i in range(j + 1, 4)):
                outcomes[-1] = "reject"
                reject = True
                break
        else:
            outcomes.append("reject")
            reject = True
            break
    return {"reject": reject, "lower": lower, "outcomes": outcomes,
            "pivots": pivots, "thresholds": thresholds}


def fits(value):
    """Whether a coefficient rounds into the 12-bit range."""
    return -2048 <= math.floor(value + 0.5) <= 2047


def round_coefficient(value):
    """Round half up and saturate to 12 bits."""
    return saturate(math.floor(value + 0.5), 12)


def read_cases(path):
    """Targets of a case file, with the comment after each line as its name."""
    cases = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text, _, comment = line.partition("#")
            fields = text.split()
            if not fields:
                continue
            if len(fields) != 16:
                raise ValueError(f"{path}:{number}: expected 16 values, found {len(fields)}")
            values = [int(field, 0) for field in fields]
            for v, value in enumerate(values):
                low, high = (0, 65535) if v < 4 else (-32768, 32767)
                if not low <= value <= high:
                    raise ValueError(f"{path}:{number}: value {v} out of range")
            cases.append((values, comment.strip() or f"line {number}"))
    return cases


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", help="target case file")
    parser.add_argument("expected", help="expected results to write")
    options = parser.parse_args(arguments)

    cases = read_cases(options.cases)
    rejects = 0
    with open(options.expected, "w") as handle:
        for values, _ in cases:
            result = factor(values)
            rejects += result["reject"]
            fields = [f"{value & 0xFFFF:04x}" for value in values]
            fields.append("1" if result["reject"] else "0")
            fields.extend(f"{word:08x}" for word in result["words"])
            handle.write(" ".join(fields) + "\n")
    print(f"{len(cases)} cases, {rejects} rejected, written to {options.expected}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
