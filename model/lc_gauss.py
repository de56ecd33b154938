"""Bit-exact model of one Gaussian generator unit (lc_gauss)."""

import functools

import numpy as np

from model import icdf_table

# Edges from the step of the state to the Gaussian register
LATENCY = 5

MASK = 0xFFFFFFFF


def rotate_left(value, amount):
    return ((value << amount) | (value >> (32 - amount))) & MASK


def unit_id(slice_id, block_id, unit):
    return ((block_id & 3) << 3) | ((slice_id & 3) << 1) | (unit & 1)


def seed_state(seed, slice_id, block_id, unit):
    """State loaded on reset or reseed."""
    ident = unit_id(slice_id, block_id, unit)
    seed &= MASK
    s1 = (seed ^ 0x2545F491 ^ (ident << 5)) | 0x00000002
    s2 = (rotate_left(seed, 11) ^ 0x6C8E9CF5 ^ (ident << 17)) | 0x00000008
    s3 = (rotate_left(seed, 22) ^ 0x9E3779B9 ^ (ident << 26)) | 0x00000010
    return (s1 & MASK, s2 & MASK, s3 & MASK)


def step(state):
    """One taus88 step, on Python integers or numpy uint32 arrays alike."""
    s1, s2, s3 = state
    b = (((s1 << 13) & MASK) ^ s1) >> 19
    s1 = (((s1 & 0xFFFFFFFE) << 12) & MASK) ^ b
    b = (((s2 << 2) & MASK) ^ s2) >> 25
    s2 = (((s2 & 0xFFFFFFF8) << 4) & MASK) ^ b
    b = (((s3 << 3) & MASK) ^ s3) >> 11
    s3 = (((s3 & 0xFFFFFFF0) << 17) & MASK) ^ b
    return (s1, s2, s3)


def uniform(state):
    return state[0] ^ state[1] ^ state[2]


@functools.lru_cache(maxsize=None)
def table():
    """Committed coefficient rows as numpy columns (offset, slope, curvature)."""
    rows = np.array(icdf_table.read_table(), dtype=np.int64)
    return rows[:, 0], rows[:, 1], rows[:, 2]


def icdf(u):
    """Gaussian code (s3.8) of one 32-bit uniform."""
    offset, slope, curve = table()
    tail = u & 0x7FFFFFFF
    octave = 31 - tail.bit_length()
    fraction = ((tail << octave) >> 20) & 0x3FF
    index = (octave << 1) | (fraction >> 9)
    adjusted = int(slope[index]) - ((int(curve[index]) * (fraction >> 4)) >> icdf_table.CURVE_SHIFT)
    magnitude = ((int(offset[index]) << 9) - adjusted * fraction) >> 12
    return -magnitude if u >> 31 else magnitude


def icdf_array(u):
    """Gaussian codes of an array of 32-bit uniforms."""
    offset, slope, curve = table()
    u = np.asarray(u, dtype=np.int64)
    tail = u & 0x7FFFFFFF
    _, exponent = np.frexp(tail.astype(np.float64))
    octave = 31 - exponent.astype(np.int64)
    fraction = ((tail << octave) >> 20) & 0x3FF
    index = (octave << 1) | (fraction >> 9)
    adjusted = slope[index] - ((curve[index] * (fraction >> 4)) >> icdf_table.CURVE_SHIFT)
    magnitude = ((offset[index] << 9) - adjusted * fraction) >> 12
    return np.where(u >> 31, -magnitude, magnitude)


def stream(seed, slice_id, block_id, unit, count):
    """Gaussian codes that follow a load, one row per step.

    Any of seed, slice_id, block_id and unit may be an array, so that many
    units run side by side, one column each.
    """
    lanes = np.broadcast_arrays(*(np.atleast_1d(np.asarray(value, dtype=np.int64))
                                  for value in (seed, slice_id, block_id, unit)))
    states = [seed_state(*(int(value) for value in lane)) for lane in zip(*lanes)]
    state = tuple(np.array(column, dtype=np.uint64) for column in zip(*states))
    uniforms = np.empty((count, len(states)), dtype=np.int64)
    for row in range(count):
        state = step(state)
        uniforms[row] = uniform(state)
    return icdf_array(uniforms)


class GaussUnit:
    """One unit, clocked once per call; None stands for an unknown value."""

    def __init__(self, unit):
        self.unit = unit
        self.state = None
        self.pipeline = [None] * LATENCY
        self.gauss = None

    def clock(self, load, seed, slice_id, block_id):
        last = self.pipeline[-1]
        self.gauss = None if last is None else icdf(last)
        stepped = None if self.state is None else step(self.state)
        self.pipeline = [None if stepped is None else uniform(stepped)] + self.pipeline[:-1]
        if load:
            self.state = seed_state(seed, slice_id, block_id, self.unit)
        else:
            self.state = stepped
