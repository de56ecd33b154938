#!/usr/bin/env python3
"""Fits wire resistance and capacitance per routing layer to extracted parasitics."""

import argparse
import csv
import os
import re
import sys

import numpy as np

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7"]


class FitError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise FitError(f"missing file {path}")


def read_platform(path):
    need_file(path)
    layers = {}
    cuts = {}
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if found:
                layers[found[1]] = (float(found[2]), float(found[3]))
            found = re.match(r"\s*set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)", line)
            if found:
                cuts[found[1]] = float(found[2])
    missing = [layer for layer in LAYERS if layer not in layers]
    if missing:
        raise FitError(f"{path} gives no values for {' '.join(missing)}")
    return layers, cuts


def read_lengths(path):
    """Routed length (um) by layer and vias by cut layer of each net, and the layout they came from."""
    need_file(path)
    with open(path) as table:
        first = table.readline()
        found = re.match(r"# routed lengths in um of (\S+)", first)
        if not found:
            raise FitError(f"{path} does not start with the layout it was taken from")
        nets = {}
        for row in csv.DictReader(table):
            name = row["net"].replace("\\", "")
            nets[name] = (
                [float(row[layer]) for layer in LAYERS],
                [float(row[cut]) for cut in CUTS],
            )
    return found[1], nets


def read_spef(path):
    """Total capacitance (fF) and the sum of resistances (kohm) of each net."""
    need_file(path)
    units = {"PF": 1e3, "FF": 1.0, "OHM": 1e-3, "KOHM": 1.0}
    cap_unit = res_unit = None
    names = {}
    nets = {}
    current = None
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_unit = float(words[1]) * units[words[2].upper()]
            elif key == "*R_UNIT":
                res_unit = float(words[1]) * units[words[2].upper()]
            elif key == "*D_NET":
                name = names.get(words[1], words[1]).replace("\\", "")
                current = [float(words[2]) * cap_unit, 0.0]
                nets[name] = current
                section = None
            elif key == "*RES":
                section = "res"
            elif key in ("*CONN", "*CAP"):
                section = None
            elif key == "*END":
                current = section = None
            elif section == "res":
                current[1] += float(words[3]) * res_unit
            elif current is None and len(words) == 2 and re.fullmatch(r"\*\d+", key):
                names[key] = words[1]
    if cap_unit is None or res_unit is None:
        raise FitError(f"{path} gives no capacitance or resistance unit")
    return nets


def nonnegative_least_squares(matrix, target, iterations=200):
    """Lawson and Hanson's active-set method."""
    columns = matrix.shape[1]
    passive = np.zeros(columns, dtype=bool)
    solution = np.zeros(columns)
    for _ in range(iterations):
        gradient = matrix.T @ (target - matrix @ solution)
        candidates = np.where(~passive & (gradient > 1e-12 * max(1.0, np.abs(gradient).max())))[0]
        if len(candidates) == 0:
            break
        passive[candidates[np.argmax(gradient[candidates])]] = True
        while True:
            trial = np.zeros(columns)
            trial[passive] = np.linalg.lstsq(matrix[:, passive], target, rcond=None)[0]
            if (trial[passive] > 0).all():
                solution = trial
                break
            shrinking = passive & (trial <= 0)
            steps = solution[shrinking] / (solution[shrinking] - trial[shrinking])
            solution = solution + steps.min() * (trial - solution)
            passive &= solution > 1e-15
            solution[~passive] = 0.0
    return solution


def relative_rms(predicted, measured):
    if len(measured) == 0:
        return "-"
    return f"{float(np.sqrt(np.mean(((predicted - measured) / measured) ** 2))):.1%}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", nargs=2, action="append", required=True, metavar=("LENGTHS", "SPEF"),
                        help="lengths by layer and extracted parasitics of one routed layout")
    parser.add_argument("--platform-rc", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--min-nets", type=int, default=50, help="nets with wire on a layer that its fit needs")
    parser.add_argument("--min-length", type=float, default=1.0, help="um on a layer for a net to count there")
    parser.add_argument("-o", "--output", required=True, help="Tcl file of set_layer_rc lines")
    parser.add_argument("--table", help="text file of the per-layer figures")
    parser.add_argument("--committed", help="layer RC in use, whose error against these layouts the table gives")
    parser.add_argument("--tolerance", type=float,
                        help="with --committed, the largest relative difference between a fitted layer's or cut's"
                             " value in use and the new fit; a layer with too few nets must keep its written value")
    args = parser.parse_args()

    try:
        platform, platform_cuts = read_platform(args.platform_rc)
        if args.committed:
            committed, committed_cuts = read_platform(args.committed)
        lengths = []
        cuts = []
        measured = []
        sources = []
        for lengths_path, spef_path in args.layout:
            layout, routed = read_lengths(lengths_path)
            extracted = read_spef(spef_path)
            joined = [name for name in routed if name in extracted and sum(routed[name][0]) > 0]
            if not joined:
                raise FitError(f"no routed signal nets in both {lengths_path} and {spef_path}")
            for name in joined:
                lengths.append(routed[name][0])
                cuts.append(routed[name][1])
                measured.append(extracted[name])
            sources.append(f"{layout} ({len(joined)} nets)")
    except FitError as error:
        print(f"FAIL layer RC fit: {error}")
        return 1

    lengths = np.array(lengths)
    cuts = np.array(cuts)
    capacitance = np.array([value[0] for value in measured])
    resistance = np.array([value[1] for value in measured])

    # Layers with too few nets keep the platform's values, which are taken
    # off the extracted figures before the others are fitted.
    net_counts = (lengths >= args.min_length).sum(axis=0)
    fitted = net_counts >= args.min_nets
    kept = ~fitted
    if not fitted.any():
        print(f"FAIL layer RC fit: no layer has {args.min_nets} nets with {args.min_length:g} um on it")
        return 1
    platform_r = np.array([platform[layer][0] for layer in LAYERS])
    platform_c = np.array([platform[layer][1] for layer in LAYERS])
    resistance_rest = resistance - lengths[:, kept] @ platform_r[kept]
    capacitance_rest = capacitance - lengths[:, kept] @ platform_c[kept]

    # Vias are a term of their own in resistance, one per cut layer in use.
    # The extraction gives a cut no capacitance.
    # Each net's error counts relative to its own value. Fitted on absolute
    # error, the long nets that cross several layers set M2 and M4 alone, and
    # their values moved by up to 10% between builds of the same RTL.
    via_used = cuts.sum(axis=0) > 0
    layer_columns = int(fitted.sum())
    resistance_weight = 1.0 / np.maximum(resistance, 1e-9)
    capacitance_weight = 1.0 / np.maximum(capacitance, 1e-9)
    solution = nonnegative_least_squares(
        np.hstack([lengths[:, fitted], cuts[:, via_used]]) * resistance_weight[:, None],
        resistance_rest * resistance_weight)
    fit_r = platform_r.copy()
    fit_r[fitted] = solution[:layer_columns]
    fit_via = np.zeros(len(CUTS))
    fit_via[via_used] = solution[layer_columns:]
    fit_c = platform_c.copy()
    fit_c[fitted] = nonnegative_least_squares(lengths[:, fitted] * capacitance_weight[:, None],
                                              capacitance_rest * capacitance_weight)

    predicted_r = lengths @ fit_r + cuts @ fit_via
    predicted_c = lengths @ fit_c
    platform_predicted_r = lengths @ platform_r
    platform_predicted_c = lengths @ platform_c

    # Residual of each layer over the nets that run mostly on it
    totals = lengths.sum(axis=1)
    if args.committed:
        table = committed_table(args.committed, committed, committed_cuts, platform, platform_cuts,
                                lengths, cuts, resistance, capacitance, net_counts, fit_r, fit_c, fit_via,
                                via_used)
        failures = []
        if args.tolerance is not None:
            lines, failures = fixed_point(committed, committed_cuts, fitted, fit_r, fit_c, fit_via, via_used,
                                          args.tolerance)
            table += "\n\n" + "\n".join(lines)
        print(table)
        if args.table:
            with open(args.table, "w") as out:
                out.write(table + "\n")
                for failure in failures:
                    out.write(f"FAIL {failure}\n")
        status = write_fit(args, sources, lengths, fitted, net_counts, fit_r, fit_c, fit_via, via_used, measured)
        for failure in failures:
            print(f"FAIL layer RC in use: {failure}")
        if failures:
            return 1
        if args.tolerance is not None:
            print(f"PASS layer RC in use: every fitted value within {args.tolerance:.0%} of a new fit")
        return status
    rows = []
    header = (f"{'layer':5} {'nets':>6} {'R platform':>11} {'R fitted':>10} {'C platform':>11} {'C fitted':>10}"
              f" {'main nets':>9} {'R resid':>8} {'C resid':>8} {'C resid platform':>16}")
    rows.append(header)
    for index, layer in enumerate(LAYERS):
        main = lengths[:, index] >= 0.5 * totals
        note = "" if fitted[index] else "  platform's, too few nets"
        rows.append(f"{layer:5} {net_counts[index]:6d} {platform_r[index]:11.4e} {fit_r[index]:10.4e}"
                    f" {platform_c[index]:11.4e} {fit_c[index]:10.4e} {int(main.sum()):9d}"
                    f" {relative_rms(predicted_r[main], resistance[main]):>8}"
                    f" {relative_rms(predicted_c[main], capacitance[main]):>8}"
                    f" {relative_rms(platform_predicted_c[main], capacitance[main]):>16}{note}")
    rows.append("")
    rows.append(f"{'cut':5} {'vias':>8} {'R platform':>11} {'R fitted':>10}")
    for index, cut in enumerate(CUTS):
        if via_used[index]:
            rows.append(f"{cut:5} {int(cuts[:, index].sum()):8d} {platform_cuts.get(cut, float('nan')):11.4e}"
                        f" {fit_via[index]:10.4e}")
    rows.append("")
    rows.append(f"nets {len(measured)}, R in kohm/um, C in fF/um, via R in kohm")
    rows.append(f"vias carry {(cuts @ fit_via).sum() / resistance.sum():.1%} of the extracted resistance")
    rows.append(f"all nets: R residual {relative_rms(predicted_r, resistance)}"
                f" (platform's layers without vias {relative_rms(platform_predicted_r, resistance)}),"
                f" C residual {relative_rms(predicted_c, capacitance)}"
                f" (platform's {relative_rms(platform_predicted_c, capacitance)})")
    table = "\n".join(rows)
    print(table)
    if args.table:
        with open(args.table, "w") as out:
            out.write(table + "\n")

    return write_fit(args, sources, lengths, fitted, net_counts, fit_r, fit_c, fit_via, via_used, measured)


def committed_table(path, committed, committed_cuts, platform, platform_cuts, lengths, cuts, resistance,
                    capacitance, net_counts, fit_r, fit_c, fit_via, via_used):
    """The layer RC in use against these layouts' extraction, beside a new fit of it."""
    missing = [cut for index, cut in enumerate(CUTS) if via_used[index] and cut not in committed_cuts]
    if missing:
        raise SystemExit(f"FAIL layer RC fit: {path} gives no values for {' '.join(missing)}")
    committed_r = np.array([committed[layer][0] for layer in LAYERS])
    committed_c = np.array([committed[layer][1] for layer in LAYERS])
    committed_via = np.array([committed_cuts.get(cut, 0.0) for cut in CUTS])
    platform_c = np.array([platform[layer][1] for layer in LAYERS])
    predicted_r = lengths @ committed_r + cuts @ committed_via
    predicted_c = lengths @ committed_c
    refit_r = lengths @ fit_r + cuts @ fit_via
    refit_c = lengths @ fit_c
    platform_predicted_c = lengths @ platform_c

    totals = lengths.sum(axis=1)
    rows = [f"{'layer':5} {'nets':>6} {'R platform':>11} {'R in use':>10} {'C platform':>11} {'C in use':>10}"
            f" {'R refit':>10} {'C refit':>10} {'main nets':>9} {'R resid':>8} {'C resid':>8}"
            f" {'R resid refit':>13} {'C resid refit':>13} {'C resid platform':>16}"]
    for index, layer in enumerate(LAYERS):
        main = lengths[:, index] >= 0.5 * totals
        rows.append(f"{layer:5} {net_counts[index]:6d} {platform[layer][0]:11.4e} {committed_r[index]:10.4e}"
                    f" {platform[layer][1]:11.4e} {committed_c[index]:10.4e}"
                    f" {fit_r[index]:10.4e} {fit_c[index]:10.4e} {int(main.sum()):9d}"
                    f" {relative_rms(predicted_r[main], resistance[main]):>8}"
                    f" {relative_rms(predicted_c[main], capacitance[main]):>8}"
                    f" {relative_rms(refit_r[main], resistance[main]):>13}"
                    f" {relative_rms(refit_c[main], capacitance[main]):>13}"
                    f" {relative_rms(platform_predicted_c[main], capacitance[main]):>16}")
    rows.append("")
    rows.append(f"{'cut':5} {'vias':>8} {'R platform':>11} {'R in use':>10} {'R refit':>10}")
    for index, cut in enumerate(CUTS):
        if via_used[index]:
            rows.append(f"{cut:5} {int(cuts[:, index].sum()):8d} {platform_cuts.get(cut, float('nan')):11.4e}"
                        f" {committed_via[index]:10.4e} {fit_via[index]:10.4e}")
    rows.append("")
    rows.append(f"in use: {path}")
    rows.append(f"nets {len(resistance)}, R in kohm/um, C in fF/um, via R in kohm;"
                " residuals are relative RMS over the nets that run mostly on the layer")
    rows.append(f"all nets: in use R residual {relative_rms(predicted_r, resistance)},"
                f" C residual {relative_rms(predicted_c, capacitance)};"
                f" refit R residual {relative_rms(refit_r, resistance)},"
                f" C residual {relative_rms(refit_c, capacitance)}")
    return "\n".join(rows)


def fixed_point(committed, committed_cuts, fitted, fit_r, fit_c, fit_via, via_used, tolerance):
    """Each value in use against a new fit of the same layouts."""
    lines = [f"{'value':14} {'in use':>11} {'new fit':>11} {'difference':>10}  verdict (tolerance {tolerance:.0%})"]
    failures = []
    values = []
    for index, layer in enumerate(LAYERS):
        for kind, in_use, new in (("R", committed[layer][0], fit_r[index]), ("C", committed[layer][1], fit_c[index])):
            values.append((f"{layer}/{kind}", in_use, new, fitted[index]))
    for index, cut in enumerate(CUTS):
        if via_used[index]:
            values.append((f"{cut}/R", committed_cuts.get(cut, 0.0), fit_via[index], True))
    for name, in_use, new, is_fitted in values:
        difference = (in_use - new) / new if new else float("inf")
        if is_fitted:
            verdict = "within" if abs(difference) <= tolerance else "OUTSIDE"
        else:
            # Too few nets: the written rule keeps the platform's value
            verdict = "kept" if abs(difference) <= 1e-4 else "NOT KEPT"
        lines.append(f"{name:14} {in_use:11.4e} {new:11.4e} {difference:+10.1%}  {verdict}")
        if verdict in ("OUTSIDE", "NOT KEPT"):
            failures.append(f"{name} in use {in_use:.4e} against {new:.4e} from a new fit ({difference:+.1%})")
    return lines, failures


def write_fit(args, sources, lengths, fitted, net_counts, fit_r, fit_c, fit_via, via_used, measured):
    # Signal default as the length-weighted mean of the fitted layers
    layer_lengths = lengths.sum(axis=0)
    weights = layer_lengths * fitted
    mean_r = float(weights @ fit_r / weights.sum())
    mean_c = float(weights @ fit_c / weights.sum())

    lines = [f"# Written by scripts/fit_layer_rc.py from {' and '.join(sources)}",
             "# Least squares of each net's relative error against OpenRCX with the platform's rules, kohm/um and fF/um"]
    for index, layer in enumerate(LAYERS):
        if not fitted[index]:
            lines.append(f"# {layer} keeps the platform's values: {net_counts[index]} nets with"
                         f" {args.min_length:g} um or more on it, {args.min_nets} needed")
        lines.append(f"set_layer_rc -layer {layer} -resistance {fit_r[index]:.5e} -capacitance {fit_c[index]:.5e}")
    for index, cut in enumerate(CUTS):
        if via_used[index]:
            lines.append(f"set_layer_rc -via {cut} -resistance {fit_via[index]:.5e}")
    lines.append(f"set_wire_rc -signal -resistance {mean_r:.5e} -capacitance {mean_c:.5e}")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"PASS layer RC fit: {len(measured)} nets, {int(fitted.sum())} layers fitted, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
