#!/usr/bin/env python3
"""Holds each layout step's closing slack to the setup and hold margins of its settings."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

STEPS = ("placement", "clock_tree", "global_route", "detail_route")

# The settings of a level read some environment variables, which only name
# files and do not move a margin.
SETTINGS_SCRIPT = r"""
set ::env(SLICE_VIEWS) views
set ::env(CORNER) SS
source [lindex $argv 0]
foreach name {setup_margin hold_margin} {
  if {[array exists $name]} {
    foreach step [array names $name] {
      puts "$name $step [set ${name}($step)]"
    }
  }
}
puts "timing_corners $timing_corners"
puts "setup_corner $setup_corner"
if {[info exists placement_margin_rule]} {
  puts "placement_margin_rule $placement_margin_rule"
}
"""


def read_settings(path, with_rule=False):
    result = subprocess.run(["tclsh", "/dev/stdin", str(path)], input=SETTINGS_SCRIPT,
                            capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise ValueError(f"{path} can't be read: {result.stderr.strip()}")
    margins = {}
    corners = setup_corner = None
    placement_rule = "clock_tree"
    for line in result.stdout.splitlines():
        words = line.split()
        if words[0] in ("setup_margin", "hold_margin"):
            margins[(words[0].split("_")[0], words[1])] = float(words[2])
        elif words[0] == "timing_corners":
            corners = words[1:]
        elif words[0] == "setup_corner":
            setup_corner = words[1]
        elif words[0] == "placement_margin_rule":
            placement_rule = words[1]
    if not corners or not setup_corner:
        raise ValueError(f"{path} sets no timing_corners or setup_corner")
    if with_rule:
        return margins, corners, setup_corner, placement_rule
    return margins, corners, setup_corner


# Stage NN_name of LEVEL, margins of STEP
# setup SS  WNS     47.1 ps  TNS        0.0 ps  margin  20.0 ps  MET
def stage_reports(directory, level):
    stages = {}
    header = re.compile(r"^Stage (\d+)_(\S+) of (\S+), margins of (\S+)$")
    line_pattern = re.compile(r"^(setup|hold)\s+(\S+)\s+WNS\s+(\S+) ps\s+TNS\s+\S+ ps\s+margin\s+(\S+) ps")
    for path in sorted(directory.glob("*.rpt")):
        lines = path.read_text().splitlines()
        found = header.match(lines[0]) if lines else None
        if not found:
            continue
        number, name, report_level, step = found.groups()
        if report_level != level:
            raise ValueError(f"{path} is a report of {report_level}, not {level}")
        figures = {}
        for line in lines[1:]:
            figure = line_pattern.match(line)
            if figure:
                side, corner, worst, margin = figure.groups()
                figures[(side, corner)] = (float(worst), float(margin))
        stages.setdefault(step, []).append((int(number), f"{number}_{name}", figures))
    return stages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--settings", required=True, type=Path)
    parser.add_argument("--reports", required=True, type=Path, help="the level's stage reports")
    parser.add_argument("--summary", type=Path, help="text file of the table")
    args = parser.parse_args()

    failures = []
    rows = []
    try:
        margins, corners, setup_corner = read_settings(args.settings)
        closing = {}
        for step, stages in stage_reports(args.reports, args.level).items():
            _, stage, figures = max(stages)
            closing[step] = (stage, figures)
    except (OSError, ValueError, subprocess.SubprocessError) as error:
        print(f"FAIL stage margins of {args.level}: {error}")
        sys.exit(1)

    for step in STEPS:
        expected = [("setup", setup_corner)] + [("hold", corner) for corner in corners]
        if step not in closing:
            failures.append(f"{step}: no stage report")
            continue
        stage, figures = closing[step]
        for side, corner in expected:
            margin = margins.get((side, step))
            if margin is None:
                failures.append(f"{step}: {args.settings} sets no {side}_margin({step})")
                continue
            if (side, corner) not in figures:
                failures.append(f"{step}: {stage} gives no {side} slack at {corner}")
                continue
            worst, written = figures[(side, corner)]
            if written is not None and abs(written - margin) > 0.05:
                failures.append(f"{step}: {stage} was made with a {side} margin of {written:g} ps, "
                                f"the settings now give {margin:g} ps")
            verdict = "met" if worst >= margin else "MISSED"
            rows.append(f"{step:<13} {stage:<17} {side:<5} {corner:<6} {worst:8.1f} {margin:7.1f}  {verdict}")
            if worst < margin:
                failures.append(f"{step}: {side} WNS {worst:g} ps at {corner} in {stage} "
                                f"is under its margin of {margin:g} ps")

    failures = list(dict.fromkeys(failures))
    lines = [f"Stage margins of {args.level}",
             f"{'step':<13} {'stage':<17} {'side':<5} {'corner':<6} {'WNS ps':>8} {'margin':>7}  verdict"] + rows
    print("\n".join(lines))
    if args.summary:
        args.summary.parent.mkdir(parents=True, exist_ok=True)
        args.summary.write_text("\n".join(lines + [f"FAIL {failure}" for failure in failures]) + "\n")
    for failure in failures:
        print(f"FAIL stage margins of {args.level}: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS stage margins of {args.level}")


if __name__ == "__main__":
    main()
