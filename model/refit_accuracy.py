"""Accuracy figures of the refit arithmetic, as the specification quotes them.

For each set of targets this compares the bit-exact model of model/refit.py
with the floating-point factorization of the same rules and prints:

* the targets on which the two take a different decision in some column,
  and for those both accept, the largest coefficient difference before
  rounding and how many have a rounded coefficient unequal to the exact
  factor's rounded value;
* the targets whose pivots all lie clear of their
  thresholds (kept above twice it, zeroed within half of it, rejected below
  twice its negative; a column rejected for its range counts as kept), as in
  the model tests, the set the specification's figures speak of;
* for the clear targets with four kept pivots: the largest difference of
  L L^H from A = 32 T, in target LSBs, for the model's factor before its final
  rounding (coefficients held to 2^-12) and after it, and for the exact factor
  rounded; the largest difference of a coefficient before rounding from the
  exact one; and how many targets have a rounded coefficient more than 1 LSB
  from the exact factor's rounded value, with the largest such difference;
* for the clear accepted targets: their number, the largest coefficient
  difference before rounding, and how many have a rounded coefficient more
  than 1 LSB from the exact factor's rounded value.

A difference is taken over the real and the imaginary part of every entry
on and below the diagonal. The sets are the case file, the model tests' random
draw, and two larger draws with fixed seeds: Gaussian vectors of rank four
(well conditioned) and random factors (which give small late pivots). The
figures do not depend on the number of processes.

    python3 -m model.refit_accuracy --processes 8
"""

import argparse
import math
import multiprocessing
import pathlib
import random
import sys

from model import refit

CASES = pathlib.Path(__file__).resolve().parents[1] / "tests" / "cases" / "refit_targets.txt"
CHUNK = 5000
CLEARANCE = 2.0

# Targets with four kept pivots clear of their thresholds whose rounded l33 is
# more than 1 LSB from the exact factor's rounded value
EXAMPLES = (
    (9383, 20679, 11642, 37655, 7637, -11358, -5000, 934,
     -5187, -2780, -1832, -1491, -2444, -4953, -5468, 10415),
    (9875, 38046, 12435, 54154, 18675, -5143, -516, 2682,
     -2281, 5525, -12843, 10334, -29610, 13371, 6865, 4685),
    (2235, 25547, 28255, 45083, 5698, -4884, 142, -2152,
     7490, -3404, 3024, 3398, 2940, 15470, 14767, -8719),
)


def clear(reference):
    for pivot, threshold, outcome in zip(reference["pivots"], reference["thresholds"],
                                         reference["outcomes"]):
        if outcome == "kept" and pivot <= CLEARANCE * threshold:
            return False
        if outcome == "zero" and abs(pivot) >= threshold / CLEARANCE:
            return False
        if outcome == "range" and pivot <= CLEARANCE * threshold:
            return False
        if outcome == "reject" and pivot >= -CLEARANCE * threshold:
            return False
    return True


def matrix_of(values):
    """A = 32 T as a full Hermitian matrix."""
    diagonal, entries = refit.split_target(values)
    matrix = [[0j] * 4 for _ in range(4)]
    for i in range(4):
        matrix[i][i] = complex(32 * diagonal[i])
    for (row, column), (real, imaginary) in entries.items():
        matrix[row][column] = 32 * complex(real, imaginary)
        matrix[column][row] = matrix[row][column].conjugate()
    return matrix


def product_error(matrix, lower):
    """Largest part of L L^H - A on and below the diagonal, in target LSBs."""
    worst = 0.0
    for i in range(4):
        for j in range(i + 1):
            entry = sum(lower[i][k] * lower[j][k].conjugate() for k in range(j + 1))
            difference = (entry - matrix[i][j]) / 32
            worst = max(worst, abs(difference.real), abs(difference.imag))
    return worst


def part_error(first, second):
    worst = 0.0
    for i in range(4):
        for j in range(i + 1):
            worst = max(worst, abs(first[i][j].real - second[i][j].real),
                        abs(first[i][j].imag - second[i][j].imag))
    return worst


def rounded_exact(reference):
    return [[complex(refit.round_coefficient(reference["lower"][i][j].real),
                     refit.round_coefficient(reference["lower"][i][j].imag))
             for j in range(4)] for i in range(4)]


def new_figures():
    return {"targets": 0, "accepted": 0, "decisions_apart": 0, "accepted_unrounded": 0.0,
            "accepted_unequal": 0, "clear": 0, "clear_accepted": 0,
            "clear_unrounded": 0.0, "clear_misses": 0,
            "full": 0, "before": 0.0, "after": 0.0, "exact_after": 0.0,
            "full_unrounded": 0.0, "misses": 0, "worst_miss": 0.0,
            "decisions_differ": 0, "worst_before_target": None, "first_miss": None}


def measure(values, figures):
    figures["targets"] += 1
    result = refit.factor(values)
    reference = refit.reference(values)
    if result["reject"] != reference["reject"] or result["outcomes"] != reference["outcomes"]:
        figures["decisions_apart"] += 1
    elif not result["reject"]:
        figures["accepted"] += 1
        figures["accepted_unrounded"] = max(
            figures["accepted_unrounded"], part_error(result["unrounded"], reference["lower"]))
        if part_error(result["coefficients"], rounded_exact(reference)) > 0:
            figures["accepted_unequal"] += 1
    if not clear(reference):
        return
    figures["clear"] += 1
    if result["reject"] != reference["reject"] or (
            result["outcomes"] != reference["outcomes"]):
        figures["decisions_differ"] += 1
        return
    if result["reject"]:
        return
    figures["clear_accepted"] += 1
    figures["clear_unrounded"] = max(figures["clear_unrounded"],
                                     part_error(result["unrounded"], reference["lower"]))
    exact = rounded_exact(reference)
    miss = part_error(result["coefficients"], exact)
    if miss > 1:
        figures["clear_misses"] += 1
    if result["outcomes"] != ["kept"] * 4:
        return
    figures["full"] += 1
    matrix = matrix_of(values)
    before = product_error(matrix, result["unrounded"])
    if before > figures["before"]:
        figures["before"] = before
        figures["worst_before_target"] = list(values)
    figures["after"] = max(figures["after"], product_error(matrix, result["coefficients"]))
    figures["exact_after"] = max(figures["exact_after"], product_error(matrix, exact))
    figures["full_unrounded"] = max(figures["full_unrounded"],
                                    part_error(result["unrounded"], reference["lower"]))
    if miss > 1:
        figures["misses"] += 1
        figures["worst_miss"] = max(figures["worst_miss"], miss)
        if figures["first_miss"] is None:
            figures["first_miss"] = list(values)


def merge(parts):
    total = new_figures()
    for part in parts:
        for key in ("targets", "accepted", "decisions_apart", "accepted_unequal", "clear", "clear_accepted", "clear_misses", "full",
                    "misses", "decisions_differ"):
            total[key] += part[key]
        for key in ("accepted_unrounded", "clear_unrounded", "after", "exact_after", "full_unrounded", "worst_miss"):
            total[key] = max(total[key], part[key])
        if part["before"] > total["before"]:
            total["before"] = part["before"]
            total["worst_before_target"] = part["worst_before_target"]
        if total["first_miss"] is None:
            total["first_miss"] = part["first_miss"]
    return total


def rounded(value):
    return math.floor(value + 0.5)


def test_draw(_chunk):
    """The draw of tests/model/test_refit.py (seed 7, ranks 1 to 4 in turn)."""
    generator = random.Random(7)
    targets = []
    for number in range(1500):
        rank = 1 + number % 4
        vectors = [[complex(generator.gauss(0, 1), generator.gauss(0, 1)) for _ in range(4)]
                   for _ in range(rank)]
        targets.append(scaled(generator, vectors))
    return targets


def scaled(generator, vectors):
    matrix = [[sum(v[i] * v[j].conjugate() for v in vectors) for j in range(4)]
              for i in range(4)]
    scale = math.exp(generator.uniform(math.log(16), math.log(65535)))
    scale /= max(matrix[i][i].real for i in range(4))
    widest = max(max(abs(matrix[i][j].real), abs(matrix[i][j].imag))
                 for i in range(4) for j in range(4) if i != j)
    scale = min(scale, 32767 / widest)
    values = [rounded(matrix[i][i].real * scale) for i in range(4)]
    for row, column in refit.OFF_DIAGONAL:
        entry = matrix[row][column] * scale
        values += [rounded(entry.real), rounded(entry.imag)]
    return values


def gaussian_draw(chunk):
    """Four complex Gaussian vectors, scaled as in the model tests."""
    generator = random.Random(1_000_000 + chunk)
    targets = []
    for _ in range(CHUNK):
        vectors = [[complex(generator.gauss(0, 1), generator.gauss(0, 1)) for _ in range(4)]
                   for _ in range(4)]
        targets.append(scaled(generator, vectors))
    return targets


def factor_draw(chunk):
    """T = L L^H / 32 for a random lower-triangular L, kept where T fits 16 bits."""
    generator = random.Random(2_000_000 + chunk)
    targets = []
    while len(targets) < CHUNK:
        size = generator.uniform(50, 1448)
        lower = [[0j] * 4 for _ in range(4)]
        for i in range(4):
            lower[i][i] = complex(generator.uniform(0, size))
            for j in range(i):
                lower[i][j] = complex(generator.uniform(-size, size),
                                      generator.uniform(-size, size))
        matrix = [[sum(lower[i][k] * lower[j][k].conjugate() for k in range(4)) / 32
                   for j in range(4)] for i in range(4)]
        values = [rounded(matrix[i][i].real) for i in range(4)]
        for row, column in refit.OFF_DIAGONAL:
            values += [rounded(matrix[row][column].real), rounded(matrix[row][column].imag)]
        if max(values[:4]) > 65535 or max(abs(value) for value in values[4:]) > 32767:
            continue
        targets.append(values)
    return targets


DRAWS = {"tests": test_draw, "gaussian": gaussian_draw, "factor": factor_draw}


def run_chunk(job):
    name, chunk = job
    figures = new_figures()
    for values in DRAWS[name](chunk):
        measure(values, figures)
    return figures


def report(name, figures):
    print(f"set {name}: {figures['targets']} targets, {figures['decisions_apart']} with a "
          f"different decision in some column, {figures['accepted']} accepted by both")
    print(f"  accepted: largest coefficient difference before rounding "
          f"{figures['accepted_unrounded']:.4f} LSB, {figures['accepted_unequal']} with a rounded "
          f"coefficient unequal to the exact factor's rounded value")
    print(f"  clear: {figures['clear']}, {figures['decisions_differ']} of them with a different "
          f"decision")
    print(f"  clear and accepted: {figures['clear_accepted']}, largest coefficient difference "
          f"before rounding {figures['clear_unrounded']:.4f} LSB, "
          f"{figures['clear_misses']} with a rounded coefficient more than 1 LSB from the exact "
          f"factor's rounded value")
    print(f"  clear with four kept pivots: {figures['full']}")
    if figures["full"]:
        print(f"    L L^H - A before the final rounding: largest {figures['before']:.4f} target LSB "
              f"(target {' '.join(map(str, figures['worst_before_target']))})")
        print(f"    L L^H - A after rounding: largest {figures['after']:.4f} target LSB; "
              f"exact factor rounded: {figures['exact_after']:.4f}")
        print(f"    coefficient difference before rounding: largest {figures['full_unrounded']:.4f} LSB")
        print(f"    rounded coefficient more than 1 LSB from the exact factor's rounded value: "
              f"{figures['misses']} targets, largest {figures['worst_miss']:.0f} LSB")
        if figures["first_miss"]:
            print(f"    first such target: {' '.join(map(str, figures['first_miss']))}")


def example(values):
    result = refit.factor(list(values))
    reference = refit.reference(list(values))
    model = result["coefficients"]
    exact = reference["lower"]
    print(f"example {' '.join(map(str, values))}:")
    print(f"  outcomes {' '.join(result['outcomes'])}, clear {clear(reference)}; pivots "
          + ", ".join(f"{pivot:.1f}" for pivot in result["pivots"]) + " and thresholds "
          + ", ".join(f"{threshold:.1f}" for threshold in result["thresholds"])
          + " in units of A")
    print(f"  l33 {model[3][3].real:.0f} (exact {exact[3][3].real:.2f}), "
          f"l32 {model[3][2].real:.0f}{model[3][2].imag:+.0f}i "
          f"(exact {exact[3][2].real:.2f}{exact[3][2].imag:+.2f}i)")
    print(f"  L L^H - A before the final rounding: largest "
          f"{product_error(matrix_of(values), result['unrounded']):.4f} target LSB")


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--processes", type=int, required=True,
                        help="worker processes (the figures do not depend on it)")
    parser.add_argument("--chunks", type=int, default=200,
                        help=f"chunks of {CHUNK} targets in each large draw (default 200)")
    options = parser.parse_args(arguments)
    if options.processes < 1 or options.chunks < 1:
        parser.error("--processes and --chunks must be at least 1")

    for values in EXAMPLES:
        example(values)

    cases = new_figures()
    for values, _ in refit.read_cases(CASES):
        measure(values, cases)
    report("case file", cases)

    with multiprocessing.Pool(options.processes) as pool:
        report("model tests' draw", merge(pool.map(run_chunk, [("tests", 0)])))
        for name in ("gaussian", "factor"):
            jobs = [(name, chunk) for chunk in range(options.chunks)]
            report(f"{name} draw ({options.chunks} x {CHUNK})", merge(pool.map(run_chunk, jobs)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
