import math

import numpy as np

from model import icdf_table
from model import lc_gauss


def normal_tail(x):
    """P(|Z| >= x) for a standard normal Z."""
    return math.erfc(x / math.sqrt(2.0))


def test_committed_table_is_the_design():
    rows, _ = icdf_table.design()
    assert rows == icdf_table.read_table()


def test_every_input_within_one_lsb():
    worst, _ = icdf_table.verify(icdf_table.read_table())
    assert worst < icdf_table.ERROR_LIMIT <= 1.0


def test_sampled_inputs_within_one_lsb():
    # Independent of the proof by groups: random tails, the deep tail whole, octave edges
    generator = np.random.default_rng(2024)
    edges = np.arange(31, dtype=np.int64)
    tails = np.concatenate([
        generator.integers(0, 1 << 31, 300_000),
        np.arange(1 << 16),
        (1 << edges) - 1,
        1 << edges,
        (1 << 31) - 1 - np.arange(4096),
    ])
    exact = icdf_table.exact_magnitude(tails)
    codes = lc_gauss.icdf_array(tails)
    assert np.abs(codes - exact).max() < 1.0
    assert codes.min() >= 0
    assert codes.max() == round(exact.max())


def test_symmetric_about_zero():
    generator = np.random.default_rng(7)
    tails = generator.integers(0, 1 << 31, 100_000)
    assert np.array_equal(lc_gauss.icdf_array(tails | (1 << 31)), -lc_gauss.icdf_array(tails))
    assert all(lc_gauss.icdf(int(t) | 1 << 31) == -lc_gauss.icdf(int(t)) for t in tails[:500])
    assert all(lc_gauss.icdf(int(t)) == code for t, code in zip(tails[:500], lc_gauss.icdf_array(tails[:500])))


def test_deep_tail_frequencies():
    # Every tail value below 2^21 gives |z| above 3.2; count them all
    tails = np.arange(1 << 21, dtype=np.int64)
    codes = lc_gauss.icdf_array(tails)
    for sigma in (3.5, 4.0, 4.5, 5.0, 5.5, 6.0):
        code = int(sigma * 256)
        probability = np.count_nonzero(codes >= code) / 2.0**31
        # A code within 1 LSB of exact bounds the frequency between these
        assert normal_tail(code / 256) - 2.0**-31 <= probability <= normal_tail((code - 1) / 256) + 2.0**-31
        if sigma <= 5.0:
            nominal = normal_tail((code - 0.5) / 256)
            assert abs(probability / nominal - 1.0) < 0.01
