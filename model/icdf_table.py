#!/usr/bin/env python3
"""Design the inverse-CDF coefficient table of the Gaussian generator."""

import argparse
import math
import pathlib
import sys

import numpy as np

# Datapath widths, as in rtl/slice/lc_icdf.v
FRACTION_BITS = 10
CURVE_INPUT_BITS = 6
OFFSET_FRACTION = 3
SLOPE_FRACTION = 2
CURVE_FRACTION = 1
OFFSET_WIDTH = 14
SLOPE_WIDTH = 10
CURVE_WIDTH = 7
SUB_BITS = 1
OCTAVES = 32

PRODUCT_SHIFT = SLOPE_FRACTION + FRACTION_BITS
CURVE_SHIFT = CURVE_FRACTION + CURVE_INPUT_BITS - SLOPE_FRACTION
TABLE_ROWS = OCTAVES << SUB_BITS

# Worst error allowed for any input, in output LSBs (1/256)
ERROR_LIMIT = 0.9

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE_FILE = ROOT / "rtl" / "slice" / "lc_icdf_table.v"
COMMAND = "python3 model/icdf_table.py"

_erfc = np.vectorize(math.erfc, otypes=[float])


def exact_magnitude(tail):
    """|z| in LSBs for 31-bit tail values, P(|Z| > z) = (tail + 1/2) / 2^31."""
    p = (np.asarray(tail, dtype=float) + 0.5) / 2.0**32

    # Rational first guess
    r = np.sqrt(-2.0 * np.log(p))
    z = r - (2.515517 + 0.802853 * r + 0.010328 * r * r) / (
        1.0 + 1.432788 * r + 0.189269 * r * r + 0.001308 * r**3)
    z = np.maximum(z, 0.0)

    # Halley steps on the upper tail, p = erfc(z / sqrt 2) / 2
    for _ in range(4):
        excess = 0.5 * _erfc(z / math.sqrt(2.0)) - p
        density = np.exp(-0.5 * z * z) / math.sqrt(2.0 * math.pi)
        step = excess / density
        z = z + step / (1.0 - 0.5 * z * step)
    return 256.0 * z


def octave_groups(octave):
    """Fraction codes of one octave and the lowest and highest tail of each."""
    if octave == OCTAVES - 1:
        zero = np.zeros(1, dtype=np.int64)
        return zero, zero, zero
    x = np.arange(1 << FRACTION_BITS, dtype=np.int64)
    step = 1 << (30 - FRACTION_BITS)
    low = -(-((1 << 30) + x * step) >> octave)
    high = ((1 << 30) + (x + 1) * step - 1) >> octave
    used = low <= high
    return x[used], low[used], high[used]


def evaluate(offset, slope, curve, x):
    """Magnitude code exactly as the datapath computes it."""
    adjusted = slope - ((curve * (x >> (FRACTION_BITS - CURVE_INPUT_BITS))) >> CURVE_SHIFT)
    return ((offset << (PRODUCT_SHIFT - OFFSET_FRACTION)) - adjusted * x) >> PRODUCT_SHIFT


def group_error(entry, x, lowest, highest):
    code = evaluate(*entry, x)
    return np.maximum(np.abs(code - lowest), np.abs(code - highest))


def fit_segment(x, lowest, highest):
    """Coefficients with the least worst error over the groups of one segment."""
    middle = 0.5 * (lowest + highest)
    position = x / float(1 << FRACTION_BITS)
    if x.max() == 0:
        poly = np.array([0.0, 0.0, middle.mean()])
    elif len(x) <= 3:
        poly = np.polyfit(position, middle, len(x) - 1)
        poly = np.concatenate([np.zeros(3 - len(poly)), poly])
    else:
        # Lawson iteration turns least squares into a minimax fit
        weight = np.ones_like(middle)
        for _ in range(30):
            poly = np.polyfit(position, middle, 2, w=np.sqrt(weight))
            error = np.abs(np.polyval(poly, position) - middle) + 0.5 * (highest - lowest)
            weight = weight * error
            weight = weight / weight.sum()

    curve = max(0, int(round(poly[0] * (1 << CURVE_FRACTION))))
    slope = max(0, int(round(-poly[1] * (1 << SLOPE_FRACTION))))
    if x.max() == 0:
        curve = 0
        slope = 0
    adjusted = slope - ((curve * (x >> (FRACTION_BITS - CURVE_INPUT_BITS))) >> CURVE_SHIFT)
    rest = adjusted * x / float(1 << PRODUCT_SHIFT)
    offset = int(round(np.median(middle + rest) * (1 << OFFSET_FRACTION))) + (1 << (OFFSET_FRACTION - 1))

    best = None
    for curve_step in range(-2, 3):
        for slope_step in range(-3, 4):
            for offset_step in range(-8, 9):
                entry = (offset + offset_step, slope + slope_step, curve + curve_step)
                if min(entry) < 0:
                    continue
                if x.max() == 0 and (entry[1] or entry[2]):
                    continue
                worst = float(group_error(entry, x, lowest, highest).max())
                if best is None or worst < best[0]:
                    best = (worst, entry)
    return best


def design():
    """Return the table rows and the sub-segment count of each octave."""
    rows = [None] * TABLE_ROWS
    splits = []
    for octave in range(OCTAVES):
        x, low, high = octave_groups(octave)
        lowest = exact_magnitude(high)
        highest = exact_magnitude(low)
        for sub_bits in range(SUB_BITS + 1):
            parts = 1 << sub_bits
            entries = []
            for part in range(parts):
                inside = (x >> (FRACTION_BITS - sub_bits)) == part
                if not inside.any():
                    entries.append(entries[-1])
                    continue
                entries.append(fit_segment(x[inside], lowest[inside], highest[inside]))
            if max(worst for worst, _ in entries) <= ERROR_LIMIT:
                break
        else:
            raise SystemExit(f"octave {octave} misses {ERROR_LIMIT} LSB with {SUB_BITS} sub-segment bits")
        splits.append(parts)
        for half in range(1 << SUB_BITS):
            part = half >> (SUB_BITS - sub_bits)
            rows[(octave << SUB_BITS) | half] = entries[part][1]
    return rows, splits


def verify(rows):
    """Check every input through the ends of its constant-output group."""
    worst = 0.0
    worst_tail = None
    for octave in range(OCTAVES):
        x, low, high = octave_groups(octave)
        lowest = exact_magnitude(high)
        highest = exact_magnitude(low)
        for half in range(1 << SUB_BITS):
            inside = (x >> (FRACTION_BITS - SUB_BITS)) == half
            if not inside.any():
                continue
            offset, slope, curve = rows[(octave << SUB_BITS) | half]
            assert 0 <= offset < 1 << OFFSET_WIDTH
            assert 0 <= slope < 1 << SLOPE_WIDTH
            assert 0 <= curve < 1 << CURVE_WIDTH
            xs = x[inside]
            adjusted = slope - ((curve * (xs >> (FRACTION_BITS - CURVE_INPUT_BITS))) >> CURVE_SHIFT)
            assert adjusted.min() >= 0
            code = evaluate(offset, slope, curve, xs)
            assert code.min() >= 0 and code.max() < 1 << 11
            error = group_error((offset, slope, curve), xs, lowest[inside], highest[inside])
            if error.max() > worst:
                worst = float(error.max())
                at = int(np.argmax(error))
                worst_tail = int(low[inside][at])
    return worst, worst_tail


def verilog(rows):
    width = OFFSET_WIDTH + SLOPE_WIDTH + CURVE_WIDTH
    index_width = 5 + SUB_BITS
    lines = [
        f"// Generated by model/icdf_table.py with '{COMMAND}'. Do not edit.",
        "module lc_icdf_table (",
        f"    input [{index_width - 1}:0] index,",
        f"    output reg [{width - 1}:0] coefficients",
        ");",
        "",
        "// Row {octave, upper half}: offset, slope, curvature",
        "always @(*) begin",
        "    case (index)",
    ]
    for index, (offset, slope, curve) in enumerate(rows):
        lines.append(
            f"        {index_width}'d{index}: coefficients = "
            f"{{{OFFSET_WIDTH}'d{offset}, {SLOPE_WIDTH}'d{slope}, {CURVE_WIDTH}'d{curve}}};")
    lines += [
        "    endcase",
        "end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def read_table(path=TABLE_FILE):
    """Rows of the committed table, as (offset, slope, curvature)."""
    rows = [None] * TABLE_ROWS
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if ": coefficients = {" not in line:
            continue
        index = int(line.split("'d", 1)[1].split(":", 1)[0])
        fields = line.split("{", 1)[1].split("}", 1)[0].split(",")
        rows[index] = tuple(int(field.split("'d")[1]) for field in fields)
    if None in rows:
        raise ValueError(f"{path} does not hold all {TABLE_ROWS} rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="fail if the committed table differs from a fresh design")
    parser.add_argument("--output", type=pathlib.Path, default=TABLE_FILE)
    args = parser.parse_args()

    rows, splits = design()
    worst, worst_tail = verify(rows)
    text = verilog(rows)
    segments = sum(splits)
    print(f"{segments} segments, sub-segments per octave {splits}")
    print(f"worst error {worst:.4f} LSB at tail value {worst_tail}")

    if args.check:
        if args.output.read_text() != text:
            print(f"{args.output} differs from the design")
            return 1
        print(f"{args.output} is up to date")
        return 0
    args.output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
