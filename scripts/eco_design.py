#!/usr/bin/env python3
"""Design file of an ECO: the base's, with its RTL and bench read from patched copies."""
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
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    with open(options.design) as stream:
        design = json.load(stream)
    design["files"] = [moved(path, options.sources, options.folders) for path in design["files"]]
    design["inc"] = [moved(path, options.sources, options.folders) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path, options.sources, options.folders) for path in bench["files"]]
    bench["inc"] = [moved(path, options.sources, options.folders) for path in bench["inc"]]

    with open(options.output, "w") as stream:
        json.dump(design, stream, indent=1)
        stream.write("\n")


if __name__ == "__main__":
    main()
