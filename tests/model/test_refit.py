"""Refit model against the floating-point factorization and the specification's examples."""

import math
import pathlib
import random

import pytest

from model import refit

CASES = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases" / "refit_targets.txt"

# A pivot is clear of its threshold when kept above twice it, zeroed within
# half of it, or rejected below twice its negative.
CLEARANCE = 2.0


def target(diagonal, entries=()):
    values = list(diagonal) + [0] * 12
    for (row, column), value in entries:
        number = refit.OFF_DIAGONAL.index((row, column))
        values[4 + 2 * number] = int(value.real)
        values[5 + 2 * number] = int(value.imag)
    return values


def clear(reference):
    for pivot, threshold, outcome in zip(reference["pivots"], reference["thresholds"],
                                         reference["outcomes"]):
        if outcome == "kept" and pivot <= CLEARANCE * threshold:
            return False
        if outcome == "zero" and abs(pivot) >= threshold / CLEARANCE:
            return False
        if outcome == "reject" and pivot >= -CLEARANCE * threshold:
            return False
    return True


def coefficient_error(result, reference):
    """Largest difference between the model's coefficients and the rounded exact factor."""
    worst = 0
    for row in range(4):
        for column in range(row + 1):
            exact = reference["lower"][row][column]
            model = result["coefficients"][row][column]
            worst = max(worst,
                        abs(refit.round_coefficient(exact.real) - model.real),
                        abs(refit.round_coefficient(exact.imag) - model.imag))
    return worst


def compare(values):
    """Returns None where a pivot is near its threshold, else the coefficient error."""
    result = refit.factor(values)
    reference = refit.reference(values)
    if not clear(reference):
        return None
    assert result["reject"] == reference["reject"], values
    if result["reject"]:
        assert result["words"] == [0] * 12
        return 0
    return coefficient_error(result, reference)


def test_identity_example():
    result = refit.factor([512] * 4 + [0] * 12)
    assert not result["reject"]
    for row in range(4):
        for column in range(4):
            assert result["coefficients"][row][column] == (128 if row == column else 0)


def test_zero_example():
    result = refit.factor([0] * 16)
    assert not result["reject"]
    assert result["outcomes"] == ["zero"] * 4
    assert result["words"] == [0] * 12


def test_single_interferer_example():
    result = refit.factor(target([100, 10000, 0, 0], [((1, 0), 1002)]))
    assert not result["reject"]
    assert result["outcomes"] == ["kept", "zero", "zero", "zero"]
    assert result["pivots"][1] / 32 == pytest.approx(-40.04, abs=0.01)
    assert result["thresholds"][1] / 32 == pytest.approx(60.7, abs=0.05)
    assert result["coefficients"][0][0] == 57
    assert result["coefficients"][1][0] == 567
    assert result["coefficients"][1][1] == 0


def test_small_pivots_example():
    result = refit.factor(target([36, 36, 0, 0]))
    assert not result["reject"]
    assert result["outcomes"] == ["kept", "kept", "zero", "zero"]
    assert result["coefficients"][0][0] == 34
    assert result["coefficients"][1][1] == 34


def test_rejected_example():
    result = refit.factor(target([0, 400, 0, 0], [((1, 0), 100)]))
    assert result["reject"]
    assert result["words"] == [0] * 12


def test_word_layout():
    result = refit.factor(target([4096, 4096, 4096, 4096],
                                 [((1, 0), 1024 - 512j), ((3, 2), -2048 + 256j)]))
    assert not result["reject"]
    words = result["words"]
    rows = [words[3 * row] | words[3 * row + 1] << 32 | words[3 * row + 2] << 64
            for row in range(4)]
    for row in range(4):
        for column in range(4):
            field = (rows[row] >> (24 * column)) & 0xFFFFFF
            expected = result["coefficients"][row][column] if column <= row else 0
            real = int(expected.real) & 0xFFF
            imaginary = int(expected.imag) & 0xFFF
            assert field == (imaginary << 12 | real)
    assert result["coefficients"][1][0] == complex(91, -45)


def test_case_list_against_reference():
    cases = refit.read_cases(CASES)
    checked = 0
    worst = 0
    for values, name in cases:
        error = compare(values)
        if error is not None:
            checked += 1
            worst = max(worst, error)
            assert error <= 1, name
    assert checked >= 250
    assert worst <= 1


def test_random_targets_against_reference():
    generator = random.Random(7)
    checked = 0
    for number in range(1500):
        rank = 1 + number % 4
        vectors = [[complex(generator.gauss(0, 1), generator.gauss(0, 1)) for _ in range(4)]
                   for _ in range(rank)]
        matrix = [[sum(v[i] * v[j].conjugate() for v in vectors) for j in range(4)]
                  for i in range(4)]
        scale = math.exp(generator.uniform(math.log(16), math.log(65535)))
        scale /= max(matrix[i][i].real for i in range(4))
        widest = max(max(abs(matrix[i][j].real), abs(matrix[i][j].imag))
                     for i in range(4) for j in range(4) if i != j)
        scale = min(scale, 32767 / widest)
        values = [math.floor(matrix[i][i].real * scale + 0.5) for i in range(4)]
        for row, column in refit.OFF_DIAGONAL:
            entry = matrix[row][column] * scale
            values += [math.floor(entry.real + 0.5), math.floor(entry.imag + 0.5)]
        error = compare(values)
        if error is not None:
            checked += 1
            assert error <= 1, values
    assert checked >= 1000


def test_case_list_reads_back():
    cases = refit.read_cases(CASES)
    assert len(cases) >= 300
    assert all(len(values) == 16 for values, _ in cases)
