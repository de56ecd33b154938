#!/usr/bin/env python3
"""Writes the layer RC tolerance case: 60 nets on M2 to M5 whose extraction follows known values per layer."""

import random

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
VALUES = {"M2": (0.030, 0.170), "M3": (0.031, 0.150), "M4": (0.018, 0.165), "M5": (0.019, 0.175)}
VIA = 0.0177

generator = random.Random(7)
rows = []
nets = []
for index in range(60):
    lengths = {layer: 0.0 for layer in LAYERS}
    for layer in VALUES:
        lengths[layer] = round(generator.uniform(1.0, 20.0), 3)
    vias = {cut: 0 for cut in CUTS}
    vias["V1"] = 2
    resistance = sum(lengths[layer] * VALUES[layer][0] for layer in VALUES) + 2 * VIA
    capacitance = sum(lengths[layer] * VALUES[layer][1] for layer in VALUES)
    name = f"net{index}"
    rows.append(",".join([name] + [f"{lengths[layer]:g}" for layer in LAYERS] + [str(vias[cut]) for cut in CUTS]))
    nets.append((name, resistance, capacitance))

with open("lengths.csv", "w") as table:
    table.write("# routed lengths in um of tests/cases/rcfit_tolerance/layout.def, written by make_case.py\n")
    table.write("net," + ",".join(LAYERS + CUTS) + "\n")
    table.write("\n".join(rows) + "\n")

with open("layout.spef", "w") as spef:
    spef.write('// Written by make_case.py\n*SPEF "ieee 1481-1999"\n*DESIGN "case_level"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n')
    spef.write("*T_UNIT 1 NS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n\n")
    for name, resistance, capacitance in nets:
        spef.write(f"*D_NET {name} {capacitance:.6f}\n*CONN\n*CAP\n*RES\n1 {name}:1 {name}:2 {resistance:.6f}\n*END\n\n")
