import itertools
import math

import numpy as np
import pytest

from model import lc_gauss

SEEDS = np.arange(1, 65) * 0x9E3779B1 % (1 << 32)
STEPS = 32768


@pytest.fixture(scope="module")
def slice_streams():
    """Codes of both units of slice 1, block 2, for 64 seeds, as numbers in sigma."""
    in_phase = lc_gauss.stream(SEEDS, 1, 2, 0, STEPS) / 256.0
    quadrature = lc_gauss.stream(SEEDS, 1, 2, 1, STEPS) / 256.0
    return in_phase, quadrature


def normal_tail(x):
    return math.erfc(x / math.sqrt(2.0))


def test_moments(slice_streams):
    for codes in slice_streams:
        z = codes.ravel()
        count = z.size
        variance = z.var()
        kurtosis = np.mean(z**4) / variance**2
        assert abs(z.mean()) < 5 * math.sqrt(1 / count)
        assert abs(variance - 1) < 5 * math.sqrt(2 / count)
        assert abs(kurtosis - 3) < 5 * math.sqrt(24 / count)


def test_tail_frequencies(slice_streams):
    z = np.abs(np.concatenate([codes.ravel() for codes in slice_streams]))
    count = z.size
    for sigma in (0.5, 1.0, 2.0, 3.0, 4.0):
        code = round(sigma * 256)
        observed = np.count_nonzero(z >= code / 256)
        low = count * normal_tail(code / 256)
        high = count * normal_tail((code - 1) / 256)
        spread = 5 * math.sqrt(high)
        assert low - spread <= observed <= high + spread, sigma


def test_in_phase_and_quadrature_uncorrelated(slice_streams):
    in_phase, quadrature = slice_streams
    count = in_phase.size
    for lag in range(-4, 5):
        a = in_phase[max(lag, 0):STEPS + min(lag, 0)]
        b = quadrature[max(-lag, 0):STEPS + min(-lag, 0)]
        assert abs(np.mean(a * b)) < 5 / math.sqrt(a.size), lag

    # Pseudo-covariance E[w^2] of w = I + jQ, against E|w|^4 = 8 for its spread
    w = in_phase + 1j * quadrature
    assert abs(np.mean(w * w)) < 5 * math.sqrt(8 / count)
    assert abs(np.mean(np.abs(w) ** 2) - 2) < 5 * math.sqrt(4 / count)


def test_units_of_the_asic_independent():
    # All 32 units for one seed: 4 blocks, 4 slices, 2 units
    steps = 20000
    units = list(itertools.product(range(4), range(4), range(2)))
    block, slice_id, unit = (np.array(column) for column in zip(*units))
    codes = lc_gauss.stream(0x1234ABCD, slice_id, block, unit, steps) / 256.0
    limit = 6 / math.sqrt(steps)
    for first, second in itertools.combinations(range(len(units)), 2):
        for lag in range(-2, 3):
            x = codes[max(lag, 0):steps + min(lag, 0), first]
            y = codes[max(-lag, 0):steps + min(-lag, 0), second]
            assert abs(np.mean(x * y)) < limit, (units[first], units[second], lag)


def test_seed_states_distinct():
    for seed in (0, 1, 0xFFFFFFFF, 0x80000000, 0x2545F491, 0x5A5A5A5A):
        states = {lc_gauss.seed_state(seed, slice_id, block, unit)
                  for block, slice_id, unit in itertools.product(range(4), range(4), range(2))}
        assert len(states) == 32
        for s1, s2, s3 in states:
            assert s1 >> 1 and s2 >> 3 and s3 >> 4


def test_cycle_model_follows_the_stream():
    unit = lc_gauss.GaussUnit(1)
    seen = []
    for cycle in range(400):
        load = cycle < 8 or cycle == 200
        seed = 0xCAFEF00D if cycle < 100 else 0x0BADBEEF
        seen.append(unit.gauss)
        unit.clock(load, seed, 3, 1)
    first = lc_gauss.stream(0xCAFEF00D, 3, 1, 1, 400)[:, 0]
    second = lc_gauss.stream(0x0BADBEEF, 3, 1, 1, 400)[:, 0]

    # The load at edge 7 is the last of the reset; its first step is at edge 8
    start = 8 + lc_gauss.LATENCY + 1
    assert seen[start:201 + lc_gauss.LATENCY] == list(first[:201 + lc_gauss.LATENCY - start])
    reseeded = 201 + lc_gauss.LATENCY + 1
    assert seen[reseeded:] == list(second[:400 - reseeded])
