"""Writes tests/cases/refit_targets.txt, the refit engine's target cases."""

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
from model import refit  # noqa: E402

SEED = 1
LARGEST_OFF_DIAGONAL = 32767


def rounded(value):
    return math.floor(value + 0.5)


def values_of(matrix):
    """Target values in interface order from a Hermitian matrix of floats."""
    values = [min(max(rounded(matrix[i][i].real), 0), 65535) for i in range(4)]
    for row, column in refit.OFF_DIAGONAL:
        entry = matrix[row][column]
        values.append(min(max(rounded(entry.real), -32768), 32767))
        values.append(min(max(rounded(entry.imag), -32768), 32767))
    return values


def outer_sum(vectors):
    return [[sum(vector[i] * vector[j].conjugate() for vector in vectors) for j in range(4)]
            for i in range(4)]


def scaled(matrix, largest_diagonal):
    """Scale so that the largest diagonal entry is largest_diagonal and off-diagonals fit."""
    factor = largest_diagonal / max(matrix[i][i].real for i in range(4))
    widest = max(max(abs(matrix[i][j].real), abs(matrix[i][j].imag))
                 for i in range(4) for j in range(4) if i != j)
    if widest * factor > LARGEST_OFF_DIAGONAL:
        factor = LARGEST_OFF_DIAGONAL / widest
    return [[entry * factor for entry in line] for line in matrix]


def random_vector(generator):
    return [complex(generator.gauss(0.0, 1.0), generator.gauss(0.0, 1.0)) for _ in range(4)]


def random_scale(generator):
    return math.exp(generator.uniform(math.log(16.0), math.log(65535.0)))


def random_rank(generator, rank):
    vectors = [random_vector(generator) for _ in range(rank)]
    return values_of(scaled(outer_sum(vectors), random_scale(generator)))


def indefinite(generator):
    """Random Hermitian matrix with at least one negative eigenvalue."""
    vectors = [random_vector(generator) for _ in range(4)]
    # Gram-Schmidt for an orthonormal basis
    basis = []
    for vector in vectors:
        for other in basis:
            projection = sum(vector[i] * other[i].conjugate() for i in range(4))
            vector = [vector[i] - projection * other[i] for i in range(4)]
        norm = math.sqrt(sum(abs(entry) ** 2 for entry in vector))
        basis.append([entry / norm for entry in vector])
    weights = [generator.uniform(0.05, 1.0) for _ in range(4)]
    negatives = generator.randint(1, 3)
    for index in generator.sample(range(4), negatives):
        weights[index] = -generator.uniform(0.01, 1.0)
    matrix = [[sum(weights[n] * basis[n][i] * basis[n][j].conjugate() for n in range(4))
               for j in range(4)] for i in range(4)]
    return values_of(scaled(matrix, random_scale(generator)))


def exponential_correlation(power, coefficient, angle):
    matrix = [[power * coefficient ** abs(i - j) * cmath.exp(1j * angle * (i - j))
               for j in range(4)] for i in range(4)]
    return values_of(matrix)


def near_threshold(generator, column, ratio):
    """A rank-deficient target whose pivot in this column sits near ratio times its threshold.

    One step of the diagonal value moves the pivot by 32, so the base target
    needs a threshold of 640 or more to place the pivot within 2.5% of it.
    """
    for _ in range(5000):
        values = random_rank(generator, column)
        result = refit.reference(values)
        if result["reject"] or len(result["pivots"]) <= column:
            continue
        pivot = result["pivots"][column]
        threshold = result["thresholds"][column]
        step = rounded((ratio * threshold - pivot) / 32.0)
        if threshold >= 640.0 and 0 <= values[column] + step <= 65535:
            values[column] += step
            return values, (pivot + 32.0 * step) / threshold
    raise RuntimeError("no near-threshold target found")


def cases(generator):
    identity = [1, 1, 1, 1] + [0] * 12
    yield [512 * value for value in identity], "example: T = 512 I gives L = 128 I"
    yield [0] * 16, "example: zero target"
    yield [100, 10000, 0, 0, 1002] + [0] * 11, "example: rounded single interferer, rank one"
    yield [36, 36, 0, 0] + [0] * 12, "example: two small pivots kept"
    yield [0, 400, 0, 0, 100] + [0] * 11, "example: zero pivot with a large entry below, rejected"

    yield [65535] * 4 + [0] * 12, "largest diagonal"
    yield [1, 1, 1, 1] + [0] * 12, "smallest nonzero diagonal"
    yield [65535] * 4 + [32767, 0] * 6, "largest values, real off-diagonals"
    yield [65535] * 4 + [-32768, 0] * 6, "largest values, negative off-diagonals"
    yield [65535] * 4 + [0, 32767] * 6, "largest values, imaginary off-diagonals"
    yield [65535] * 4 + [23170, -23170] * 6, "largest values, mixed signs"
    yield [32767] * 4 + [32767, 0] * 6, "largest rank one"
    yield [32767] * 4 + [-32767, 0, 32767, 0, -32767, 0, -32767, 0, 32767, 0, -32767, 0], \
        "largest rank one, alternating signs"
    yield [65535, 65535, 0, 0, 32767, -32768] + [0] * 10, "largest off-diagonal, indefinite"
    yield [1, 65535, 0, 0, 32767] + [0] * 11, "tiny pivot, saturated coefficient"
    yield [1, 65535, 65535, 65535, 32767, 0, -32768, 0, 32767, 0, 0, 0, 0, 0, 0, 0], \
        "tiny pivot, unbounded thresholds"
    yield [2, 65535, 0, 0, -32768, 32767] + [0] * 10, "tiny pivot, negative saturation"
    yield [0, 0, 0, 65535] + [0] * 12, "zero columns before a pivot"
    yield [0, 0, 0, 0, 1, 0] + [0] * 10, "zero target with one unit below"
    yield [1, 0, 0, 0] + [0] * 12, "one unit on the first diagonal"
    yield [0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, -1], "zero diagonal, unit entry"
    yield [65535, 0, 65535, 0, 0, 0, 32767, 0, 0, 0, 0, 0, 0, 0, 0, 0], "zero pivot in column 1"

    for power, coefficient in ((4096, 0.5), (4096, 0.9), (65535, 0.99), (65535, 0.999),
                               (20000, 1.0), (300, 0.95), (65535, 0.0)):
        for angle in (0.0, 0.7, -2.1):
            yield exponential_correlation(power, coefficient, angle), \
                f"exponential correlation, power {power}, coefficient {coefficient}, angle {angle}"

    for number in range(120):
        yield random_rank(generator, 4), f"random positive definite {number}"
    for number in range(60):
        yield random_rank(generator, 1), f"random rank one {number}"
    for number in range(60):
        yield random_rank(generator, 2), f"random rank two {number}"
    for number in range(20):
        yield random_rank(generator, 3), f"random rank three {number}"
    for number in range(30):
        yield indefinite(generator), f"random indefinite {number}"
    for column in (1, 2, 3):
        for ratio in (-1.5, -1.05, -0.95, -0.5, 0.5, 0.95, 1.05, 1.5, 2.5):
            values, actual = near_threshold(generator, column, ratio)
            yield values, f"pivot {column} at {actual:.3f} times its threshold"
    for number in range(20):
        # Turning each antenna by a quarter cycle keeps the target positive definite
        turns = [1j ** generator.randint(0, 3) for _ in range(4)]
        vectors = [[turns[i] * vector[i] for i in range(4)]
                   for vector in (random_vector(generator) for _ in range(4))]
        yield values_of(scaled(outer_sum(vectors), random_scale(generator))), \
            f"random positive definite, turned antennas {number}"
    for number in range(10):
        values = random_rank(generator, 4)
        for index in range(4, 16):
            values[index] = -abs(values[index])
        yield values, f"random negative off-diagonals {number}"


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", nargs="?", help="case file to write (standard output if none)")
    options = parser.parse_args(arguments)

    generator = random.Random(SEED)
    lines = [f"# Written by tests/cases/generate_refit_targets.py with seed {SEED}.",
             "# Values in interface order: T00 T11 T22 T33, then re and im of T10 T20 T21 T30 T31 T32."]
    for values, name in cases(generator):
        lines.append(" ".join(str(value) for value in values) + "  # " + name)
    text = "\n".join(lines) + "\n"
    if options.output:
        with open(options.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
