#!/usr/bin/env python3
"""Design file of an ECO or a speed grade: the base's, with its RTL and bench read from patched copies."""
import argparse
import json


def moved(path, sources, folders):
    if path.split("/", 1)[0] in folders:
        return f"{sources}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--sources", required=True)
    parser.add_argument("--folders", nargs="+", default=["rtl", "tb"])
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="a clock's period and target of a speed grade")
    parser.add_argument("--plusargs-from", help="a design file whose bench runs these tests")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    with open(options.design) as stream:
        design = json.load(stream)
    design["files"] = [moved(path, options.sources, options.folders) for path in design["files"]]
    design["inc"] = [moved(path, options.sources, options.folders) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path, options.sources, options.folders) for path in bench["files"]]
    bench["inc"] = [moved(path, options.sources, options.folders) for path in bench["inc"]]

    for setting in options.clock:
        port, _, period = setting.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not period:
            raise SystemExit(f"FAIL design file {options.design}: no one clock {port!r} for {setting!r}")
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
    if options.plusargs_from:
        with open(options.plusargs_from) as stream:
            bench["plusargs"] = json.load(stream)["bench"]["plusargs"]

    with open(options.output, "w") as stream:
        json.dump(design, stream, indent=1)
        stream.write("\n")


if __name__ == "__main__":
    main()
