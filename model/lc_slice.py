"""Cycle model of one slice (lc_slice) at its ports."""

from dataclasses import dataclass, replace

from model.lc_gauss import GaussUnit

# Ranks from the link-sum pins to the impaired-sample pins
LATENCY = 8


@dataclass
class Inputs:
    rst_n: int = 1
    lnk_valid: int = 0
    lnk_i: int = 0
    lnk_q: int = 0
    lnk_ant: int = 0
    lnk_tag: int = 0
    fw_valid: int = 0
    fw_addr: int = 0
    fw_data: int = 0
    cfg_slice_id: int = 0
    cfg_block_id: int = 0
    cfg_decim: int = 0
    cfg_seed: int = 1
    cfg_reseed: int = 0


@dataclass
class Outputs:
    imp_valid: int = 0
    imp_i: object = None
    imp_q: object = None
    imp_ant: object = None
    fw_busy: int = 1
    tap_valid: int = 0
    tap_ant: object = None
    tap_tag: object = None
    tap_i: object = None
    tap_q: object = None


@dataclass
class Sample:
    i: int
    q: int
    ant: int
    tag: int
    tapped: bool
    frame_start: bool = False
    profile_valid: bool = False
    row: object = None
    impairment: tuple = (0, 0)


class ProtocolError(Exception):
    """The factor write port was driven against the interface's rules."""


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate16(value):
    return max(-32768, min(32767, value))


def coefficients(row):
    """Four complex coefficients of a 96-bit factor row."""
    return [(signed(row >> (24 * j), 12), signed(row >> (24 * j + 12), 12)) for j in range(4)]


def impairment(row, vector):
    """Rounded impairment of one factor row times the active noise vector."""
    if row is None or None in [part for pair in vector for part in pair]:
        return (None, None)
    total_i = 0
    total_q = 0
    for (cr, ci), (wr, wi) in zip(coefficients(row), vector):
        total_i += cr * wr - ci * wi
        total_q += cr * wi + ci * wr
    return (saturate16((total_i + 64) >> 7), saturate16((total_q + 64) >> 7))


class Slice:
    """Call cycle once a clock, with a reset first as in the slice.

    cycle returns the outputs that the slice shows during the cycle and then
    takes the rising edge at its end. I, Q and impairments are signed integers,
    other fields unsigned. None stands for a value that is not known yet, such
    as an SRAM row or a generator output from before the first reset.
    """

    def __init__(self):
        self.units = [GaussUnit(0), GaussUnit(1)]
        self.memory = {}
        self.outputs = Outputs()
        self._clear()

    def _clear(self):
        self.noise = [(0, 0)] * 4
        self.active = [(0, 0)] * 4
        self.ranks = [None] * 7
        self.valid_map = 0
        self.frame = -1
        self.frame_tapped = False
        self.holding = False
        self.profile = 0
        self.words = [None] * 12
        self.rows_written = 0

    def cycle(self, inputs):
        shown = replace(self.outputs)
        self._edge(inputs)
        return shown

    def _edge(self, inputs):
        outputs = self.outputs
        gauss = (self.units[0].gauss, self.units[1].gauss)
        for unit in self.units:
            unit.clock(not inputs.rst_n or inputs.cfg_reseed, inputs.cfg_seed,
                       inputs.cfg_slice_id, inputs.cfg_block_id)

        if not inputs.rst_n:
            self._clear()
            outputs.imp_valid = 0
            outputs.tap_valid = 0
            outputs.fw_busy = 1
            return

        # Output register, add and saturate
        last = self.ranks[6]
        outputs.imp_valid = int(last is not None)
        if last is not None:
            n_i, n_q = last.impairment
            outputs.imp_i = None if n_i is None else saturate16(last.i + n_i)
            outputs.imp_q = None if n_q is None else saturate16(last.q + n_q)
            outputs.imp_ant = last.ant

        # Tap register
        tapped = self.ranks[5]
        outputs.tap_valid = int(tapped is not None and tapped.tapped)
        if outputs.tap_valid:
            outputs.tap_ant = tapped.ant
            outputs.tap_tag = tapped.tag
            outputs.tap_i, outputs.tap_q = tapped.impairment

        # Factor registers and active vector, then the products
        # The vector loads at E2 beside the factor registers, so the last
        # antenna of a frame is multiplied before the next frame replaces it.
        factor = self.ranks[1]
        if factor is not None:
            if factor.frame_start:
                self.active = list(self.noise)
            if factor.profile_valid:
                factor.impairment = impairment(factor.row, self.active)
        self.noise = [gauss] + self.noise[:3]

        # Factor memory: a sample read, or else a pending row write
        holding = self.holding
        read = self.ranks[0]
        if read is not None:
            read.row = self.memory.get((read.tag << 2) | read.ant)
            read.profile_valid = bool(self.valid_map >> read.tag & 1)
        elif holding and self._row_ready(self.rows_written):
            row = self.rows_written
            words = self.words[3 * row:3 * row + 3]
            self.memory[(self.profile << 2) | row] = words[0] | words[1] << 32 | words[2] << 64
            self.rows_written += 1
            if row == 3:
                self.valid_map |= 1 << self.profile
                self.holding = False

        self._take_word(inputs, holding, outputs.fw_busy)
        outputs.fw_busy = int(self.holding)

        # Input register
        sample = None
        if inputs.lnk_valid:
            if inputs.lnk_ant == 0:
                self.frame += 1
                self.frame_tapped = self.frame % (1 << inputs.cfg_decim) == 0
            sample = Sample(signed(inputs.lnk_i, 16), signed(inputs.lnk_q, 16), inputs.lnk_ant,
                            inputs.lnk_tag, self.frame_tapped, frame_start=inputs.lnk_ant == 0)
        self.ranks = [sample] + self.ranks[:6]

    def _row_ready(self, row):
        return row < 4 and None not in self.words[3 * row:3 * row + 3]

    def _take_word(self, inputs, holding, busy):
        if not inputs.fw_valid:
            return
        word = inputs.fw_addr & 0xF
        if not holding:
            # A word other than a first one, or one in the cycle after reset, is dropped
            if word == 0 and not busy:
                self.holding = True
                self.profile = inputs.fw_addr >> 4
                self.words = [inputs.fw_data & 0xFFFFFFFF] + [None] * 11
                self.rows_written = 0
            return
        if word == 0 or word > 11 or self.words[word] is not None:
            raise ProtocolError(f"word {word} sent while a profile is held")
        self.words[word] = inputs.fw_data & 0xFFFFFFFF


def profile_words(factor):
    """The twelve write-port words of a 4x4 factor of complex integer coefficients."""
    words = []
    for row in range(4):
        value = 0
        for column in range(4):
            coefficient = complex(factor[row][column])
            real = int(coefficient.real) & 0xFFF
            imag = int(coefficient.imag) & 0xFFF
            value |= (imag << 12 | real) << (24 * column)
        words += [value >> (32 * k) & 0xFFFFFFFF for k in range(3)]
    return words
