#!/usr/bin/env python3
"""Write stimulus and expected outputs of the generator bench from the model."""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))

from model.lc_gauss import GaussUnit  # noqa: E402

CYCLES = 6000


class Pair:
    def __init__(self, seed, slice_id, block_id):
        self.units = [GaussUnit(0), GaussUnit(1)]
        self.rst_n = 0
        self.reseed = 0
        self.seed = seed
        self.slice_id = slice_id
        self.block_id = block_id

    def fields(self):
        return [self.rst_n, self.reseed, self.seed, self.slice_id, self.block_id]

    def expected(self):
        return ["x" if unit.gauss is None else f"{unit.gauss & 0xFFF:03x}" for unit in self.units]

    def clock(self):
        for unit in self.units:
            unit.clock(not self.rst_n or self.reseed, self.seed, self.slice_id, self.block_id)


def controls(cycle, first, second, generator):
    first.rst_n = int(not (cycle < 10 or 2000 <= cycle < 2002))
    second.rst_n = int(not (cycle < 10 or 2500 <= cycle < 2512 or cycle == 3200))
    first.reseed = int(cycle in (1000, 3000, 3001))
    second.reseed = int(1500 <= cycle < 1503 or cycle == 3200)

    # Seeds and straps move while nothing loads, and between loads
    if cycle == 500:
        first.seed = 0x0F1E2D3C
    if cycle == 700:
        second.slice_id = 2
        second.block_id = 1
    if cycle == 2505:
        second.slice_id = 0
        second.block_id = 3
    if cycle == 3001:
        first.seed = 0x89ABCDEF
    if cycle >= 3500:
        first.reseed = int(generator.random() < 0.004)
        second.reseed = int(generator.random() < 0.004)
        if generator.random() < 0.01:
            first.seed = generator.getrandbits(32)
        if generator.random() < 0.01:
            second.seed = generator.getrandbits(32)
            second.slice_id = generator.getrandbits(2)
            second.block_id = generator.getrandbits(2)


def main():
    if len(sys.argv) != 2:
        raise SystemExit(f"usage: {sys.argv[0]} OUTPUT")
    generator = random.Random(88)
    first = Pair(0x13579BDF, 1, 2)
    second = Pair(0x2468ACE0, 3, 0)
    lines = ["# first rst_n reseed seed slice block, second the same, expected I and Q of both"]
    for cycle in range(CYCLES):
        controls(cycle, first, second, generator)
        fields = first.fields() + second.fields()
        expected = first.expected() + second.expected()
        lines.append(" ".join(f"{value:x}" for value in fields) + " " + " ".join(expected))
        first.clock()
        second.clock()
    pathlib.Path(sys.argv[1]).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
