import math

import numpy as np
import pytest

from model.lc_slice import LATENCY, Inputs, ProtocolError, Slice, profile_words

FRAMES = 20000
TAG = 9


def cholesky_factor(target):
    """Factor rounded from a floating-point Cholesky of 32 T; a zero pivot gives a zero column."""
    a = 32.0 * np.asarray(target, dtype=complex)
    lower = np.zeros((4, 4), dtype=complex)
    floor = 1e-9 * max(1.0, np.abs(np.diag(a)).max())
    for j in range(4):
        pivot = a[j, j].real - np.sum(np.abs(lower[j, :j]) ** 2)
        if pivot <= floor:
            continue
        lower[j, j] = math.sqrt(pivot)
        for i in range(j + 1, 4):
            lower[i, j] = (a[i, j] - np.sum(lower[i, :j] * np.conj(lower[j, :j]))) / lower[j, j]
    real = np.clip(np.round(lower.real), -2048, 2047)
    imag = np.clip(np.round(lower.imag), -2048, 2047)
    return real + 1j * imag


def correlated(power, rho, angle):
    i, j = np.indices((4, 4))
    return np.round(power * rho ** np.abs(i - j) * np.exp(1j * angle * (i - j)))


def rank_one(vector):
    vector = np.asarray(vector, dtype=complex)
    return np.outer(vector, vector.conj())


TARGETS = {
    "identity": 512 * np.eye(4),
    "correlated": correlated(400, 0.9, 0.6),
    "unequal": np.round(np.sqrt(np.outer([100, 900, 2500, 50], [100, 900, 2500, 50]))
                        * correlated(1, 0.7, -1.1)),
    "zero": np.zeros((4, 4)),
    "rank_one": rank_one([12, 9 + 6j, -4 - 10j, 7j]),
}


def reset(model, cycles=8, seed=0x5EED0001):
    for _ in range(cycles):
        model.cycle(Inputs(rst_n=0, cfg_seed=seed, cfg_slice_id=2, cfg_block_id=1))


def write_profile(model, tag, factor):
    model.cycle(Inputs())
    for word, data in enumerate(profile_words(factor)):
        model.cycle(Inputs(fw_valid=1, fw_addr=tag << 4 | word, fw_data=data))
    for _ in range(8):
        if not model.cycle(Inputs()).fw_busy:
            return
    raise AssertionError("the profile was not written within 8 idle cycles")


def back_to_back_impairments(factor, frames):
    """Impairments of frames sent with no idle cycle, one row per frame."""
    model = Slice()
    reset(model)
    write_profile(model, TAG, factor)
    values = []
    for cycle in range(4 * frames + LATENCY):
        shown = model.cycle(Inputs(lnk_valid=1, lnk_ant=cycle % 4, lnk_tag=TAG))
        if shown.imp_valid:
            assert shown.imp_ant == len(values) % 4
            values.append(complex(shown.imp_i, shown.imp_q))
    return np.array(values).reshape(frames, 4)


@pytest.mark.parametrize("name", TARGETS)
def test_covariance_of_back_to_back_frames(name):
    target = TARGETS[name]
    factor = cholesky_factor(target)
    n = back_to_back_impairments(factor, FRAMES)

    # One target LSB is 256 sample LSBs squared
    covariance = n.T @ n.conj() / FRAMES / 256
    pseudo = n.T @ n / FRAMES / 256
    power = np.real(np.diag(target))
    spread = np.sqrt(np.outer(power, power) / FRAMES)
    rounding = np.abs(factor @ factor.conj().T / 32 - target) + 0.01
    assert np.all(np.abs(covariance - target) <= 5 * spread + rounding), covariance
    assert np.all(np.abs(pseudo) <= 5 * spread + 0.01), pseudo
    if name == "zero":
        assert not n.any()


def test_invalid_profile_passes_unchanged():
    model = Slice()
    reset(model)
    generator = np.random.default_rng(5)
    sent = []
    for cycle in range(200):
        valid = int(generator.random() < 0.7)
        inputs = Inputs(lnk_valid=valid, lnk_i=int(generator.integers(-32768, 32768)),
                        lnk_q=int(generator.integers(-32768, 32768)), lnk_ant=cycle % 4, lnk_tag=3)
        shown = model.cycle(inputs)
        sent.append(inputs)
        if cycle >= LATENCY:
            earlier = sent[cycle - LATENCY]
            assert shown.imp_valid == earlier.lnk_valid
            if earlier.lnk_valid:
                assert (shown.imp_i, shown.imp_q, shown.imp_ant) == (earlier.lnk_i, earlier.lnk_q, earlier.lnk_ant)


def test_tap_decimation():
    model = Slice()
    reset(model)
    tapped = []
    for cycle in range(4 * 12):
        shown = model.cycle(Inputs(lnk_valid=int(cycle < 4 * 11), lnk_ant=cycle % 4, lnk_tag=1, cfg_decim=2))
        if shown.tap_valid:
            tapped.append((cycle, shown.tap_ant, shown.tap_tag, shown.tap_i))
    # Frames 0, 4 and 8, each sample one cycle before it leaves the slice
    starts = [4 * frame + LATENCY - 1 for frame in (0, 4, 8)]
    assert [entry[0] for entry in tapped] == [start + ant for start in starts for ant in range(4)]
    assert all(entry[1:] == (index % 4, 1, 0) for index, entry in enumerate(tapped))


def test_rows_wait_for_idle_cycles():
    model = Slice()
    reset(model)
    model.cycle(Inputs())
    busy = []
    words = profile_words(128 * np.eye(4))
    for word, data in enumerate(words):
        busy.append(model.cycle(Inputs(lnk_valid=1, fw_valid=1, fw_addr=5 << 4 | word, fw_data=data)).fw_busy)
    for _ in range(20):
        busy.append(model.cycle(Inputs(lnk_valid=1)).fw_busy)
    assert busy == [0] + [1] * 31 and model.valid_map == 0

    # The input register empties one cycle after traffic stops, then one row a cycle
    busy = [model.cycle(Inputs()).fw_busy for _ in range(8)]
    assert busy == [1, 1, 1, 1, 1, 0, 0, 0]
    assert model.valid_map == 1 << 5
    with pytest.raises(ProtocolError):
        model.cycle(Inputs(fw_valid=1, fw_addr=6 << 4, fw_data=0))
        model.cycle(Inputs(fw_valid=1, fw_addr=6 << 4, fw_data=0))


def test_vector_follows_generator_output():
    # With 128 on the diagonal the impairment is the Gaussian code itself
    model = Slice()
    reset(model)
    write_profile(model, TAG, 128 * np.eye(4))
    generated = []
    shown = []
    for cycle in range(4 * 50 + LATENCY):
        generated.append(complex(model.units[0].gauss, model.units[1].gauss))
        shown.append(model.cycle(Inputs(lnk_valid=1, lnk_ant=cycle % 4, lnk_tag=TAG)))
    for start in range(4, 4 * 50, 4):
        for ant in range(4):
            out = shown[start + ant + LATENCY]
            assert complex(out.imp_i, out.imp_q) == generated[start + 1 - ant]
