#!/usr/bin/env python3
"""Derives each layout step's setup and hold margin from its slack against the signed-off slack."""

import argparse
import csv
import json
import math
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_stage_margins import read_settings  # noqa: E402

STEPS = ("placement", "clock_tree", "global_route", "detail_route")
SIDES = (("setup", "SS"), ("hold", "FF"))

# The rule
PERCENTILE = 0.95
STEP_PS = 5.0
FLOOR_PS = {"setup": 5.0, "hold": 5.0}
# Hold at the clock tree and global route has a tail beyond the percentile
# of up to 10 ps (run r17), which the floor covers there
HOLD_TAIL_FLOOR_PS = {"clock_tree": 10.0, "global_route": 10.0}

# Rules for placement, named by placement_margin_rule in the settings.
# clock_tree: release 1.3's, where placement takes the clock tree's margin.
# estimate: the signed-off layout timed as placement times it, against the
# same layout timed by sign-off with ideal clocks.
PLACEMENT_RULES = ("clock_tree", "estimate")


class SlackError(Exception):
    pass


def read_slacks(path):
    if not path.is_file():
        raise SlackError(f"missing file {path}")
    worst = None
    rows = []
    with open(path) as table:
        for line in table:
            found = re.match(r"# worst (setup|hold) slack of all groups (\S+) ps", line)
            if found:
                worst = float(found[2])
            elif not line.startswith("#"):
                rows.append(line)
    slacks = {row["endpoint"]: float(row["slack_ps"]) for row in csv.DictReader(rows)}
    if not slacks or worst is None:
        raise SlackError(f"{path} holds no endpoints or no worst slack")
    return slacks, worst


def percentile(values, fraction):
    ordered = sorted(values)
    rank = math.ceil(fraction * len(ordered))
    return ordered[max(rank, 1) - 1]


def floor(step, side):
    return HOLD_TAIL_FLOOR_PS.get(step, FLOOR_PS[side]) if side == "hold" else FLOOR_PS[side]


def rule(optimism, step, side):
    """The margin that a step's figure of optimism gives."""
    stepped = STEP_PS * math.ceil(round(optimism, 6) / STEP_PS)
    return max(floor(step, side), stepped)


def check_margin(failures, margins, settings, step, side, derived):
    in_use = margins.get((side, step))
    if in_use is None:
        failures.append(f"{settings} sets no {side}_margin({step})")
    elif in_use < derived - 1e-6:
        failures.append(f"{side}_margin({step}) is {in_use:g} ps where the rule asks for {derived:g} ps")
    elif in_use > derived + STEP_PS + 1e-6:
        failures.append(f"{side}_margin({step}) is {in_use:g} ps, two steps or more over "
                        f"the {derived:g} ps that the rule gives")


def signoff_worst(path, side, corner):
    with open(path) as report:
        figures = json.load(report)["figures"]
    key = f"{side}_slack_func_{corner}_ns"
    if key not in figures:
        raise SlackError(f"{path} has no figure {key}")
    return 1000.0 * figures[key]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--settings", required=True, type=Path)
    parser.add_argument("--slacks", required=True, type=Path, help="folder of the endpoint slack tables")
    parser.add_argument("--signoff-report", type=Path, help="report.json whose worst slacks the final side must repeat")
    parser.add_argument("--count", type=int, default=1000)
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps between our final worst slack and sign-off's")
    parser.add_argument("--summary", type=Path)
    args = parser.parse_args()

    failures = []
    rows = []
    try:
        margins, _, _, placement_rule = read_settings(args.settings, with_rule=True)
        if placement_rule not in PLACEMENT_RULES:
            raise ValueError(f"{args.settings} names an unknown placement_margin_rule {placement_rule}")
        own_placement = placement_rule == "estimate"
        for side, corner in SIDES:
            references = {}
            for reference in ("final", "final_ideal"):
                references[reference] = read_slacks(args.slacks / f"{args.level}_{reference}_{side}.csv")
            final_slacks, final_worst = references["final"]
            if args.signoff_report:
                signed_off = signoff_worst(args.signoff_report, side, corner)
                if abs(final_worst - signed_off) > args.tolerance:
                    failures.append(f"our final session gives a worst {side} slack of {final_worst:.1f} ps "
                                    f"at {corner} where sign-off gives {signed_off:.1f} ps")
            for step in STEPS:
                # Placement's clocks are ideal, so it is held against the
                # signed-off layout timed with ideal clocks as well. The
                # clock tree's repair resizes most of the placed netlist, so
                # placement's own differences swing with everything
                # downstream. Under release 1.3's rule they are tabled on
                # placement's worst endpoints and placement takes the clock
                # tree's margin. Under the estimate rule, placement's timer
                # reads the signed-off layout itself, on sign-off's worst
                # endpoints, and sets placement's own margin.
                reference = "final_ideal" if step == "placement" else "final"
                signed, _ = references[reference]
                source = "placement_final" if step == "placement" and own_placement else step
                stage, _ = read_slacks(args.slacks / f"{args.level}_{source}_{side}.csv")
                ranking = stage if step == "placement" and not own_placement else signed
                chosen = sorted(ranking, key=lambda endpoint: (ranking[endpoint], endpoint))[:args.count]
                missing = [endpoint for endpoint in chosen if endpoint not in signed]
                if missing:
                    failures.append(f"{step} {side}: {len(missing)} of the compared endpoints are not timed "
                                    f"on the signed-off layout (first: {', '.join(missing[:3])})")
                    continue
                missing = [endpoint for endpoint in chosen if endpoint not in stage]
                if missing:
                    failures.append(f"{step} {side}: {len(missing)} of the compared endpoints are not timed "
                                    f"at the stage (first: {', '.join(missing[:3])})")
                    continue
                optimism = [stage[endpoint] - signed[endpoint] for endpoint in chosen]
                magnitude = [abs(value) for value in optimism]
                tabled_only = step == "placement" and not own_placement
                figure = sum(optimism) / len(optimism) if tabled_only else percentile(optimism, PERCENTILE)
                derived = rule(figure, step, side)
                if tabled_only:
                    placement_row = len(rows)
                elif step == "clock_tree" and not own_placement:
                    # Placement takes the clock tree's margin
                    placed = list(rows[placement_row])
                    placed[10] = derived
                    rows[placement_row] = tuple(placed)
                    check_margin(failures, margins, args.settings, "placement", side, derived)
                in_use = margins.get((side, step))
                if not tabled_only:
                    check_margin(failures, margins, args.settings, step, side, derived)
                rows.append((step, side, corner, reference, len(chosen), sum(magnitude) / len(magnitude),
                             percentile(magnitude, PERCENTILE), sum(optimism) / len(optimism),
                             percentile(optimism, PERCENTILE), max(optimism), derived, in_use))
    except (OSError, ValueError, KeyError, SlackError, subprocess.SubprocessError) as error:
        print(f"FAIL margin derivation of {args.level}: {error}")
        sys.exit(1)

    lines = [f"Stage margins of {args.level} from stage slack against signed-off slack "
             f"(the {args.count} worst endpoints; optimism is stage minus signed-off)",
             f"rule: the {PERCENTILE:.0%} point of the optimism, rounded up to "
             f"{STEP_PS:g} ps, at least {FLOOR_PS['setup']:g} ps ({HOLD_TAIL_FLOOR_PS['clock_tree']:g} ps for hold "
             f"at the clock tree and global route); "
             + ("placement is the signed-off layout timed as placement times it, against ideal clocks"
                if own_placement else "placement takes the clock tree's")
             + "; a margin in use may stand one step over it",
             f"{'step':13} {'side':5} {'corner':6} {'against':11} {'n':>5} {'mean|d|':>8} {'p95|d|':>7} "
             f"{'mean d':>7} {'p95 d':>7} {'max d':>7} {'rule':>5} {'in use':>6}"]
    for step, side, corner, reference, count, mean, p95_abs, bias, p95, largest, derived, in_use in rows:
        shown = "-" if in_use is None else f"{in_use:g}"
        lines.append(f"{step:13} {side:5} {corner:6} {reference:11} {count:5d} {mean:8.1f} {p95_abs:7.1f} "
                     f"{bias:+7.1f} {p95:+7.1f} {largest:+7.1f} {derived:5g} {shown:>6}")
    text = "\n".join(lines)
    print(text)
    if args.summary:
        args.summary.parent.mkdir(parents=True, exist_ok=True)
        with open(args.summary, "w") as summary:
            summary.write(text + "\n")
            for failure in failures:
                summary.write(f"FAIL {failure}\n")
    for failure in failures:
        print(f"FAIL margin derivation of {args.level}: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS margin derivation of {args.level}")


if __name__ == "__main__":
    main()
