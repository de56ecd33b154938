#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import json
import re
import sys
from pathlib import Path

# Targets from the specification's floorplan and the interface's pin edges
SLICE_UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
SRAM_PIN_GAP = 8.0
SRAM_REGION_HEIGHT_MAX = 84.0
EDGE_TOLERANCE = 1.0
CHANNEL_MAX = 12.0
TOP_ASPECT_MAX = 1.15
MESH_PITCH_MAX = 20.0

LEVELS = {
    "lc_slice": {
        "sram": "fakeram7_256x32",
        "sram_count": 3,
        "sram_orientation": "N",
        "top_layer": "M5",
        "supply_layer": "M5",
        "edges": {
            "north": ["clk_core", "lnk_*"],
            "south": ["imp_*"],
            "west": ["rst_n", "fw_*", "tap_*", "cfg_*", "scan_*"],
        },
    },
    "lc_top": {
        "sram": "fakeram_256x128",
        "sram_count": 2,
        "sram_orientation": "FN",
        "block": "lc_slice",
        "block_count": 4,
        "top_layer": "M7",
        "supply_layer": "M9",
        "edges": {
            "north": ["lnk*", "reg_*", "clk_core", "clk_reg", "rst_core_n", "rst_reg_n",
                      "cfg_block_id*", "scan_*"],
            "south": ["imp*"],
            "west": ["nbr_in*", "clk_bus", "rst_bus_n"],
            "east": ["nbr_out*"],
        },
    },
}

# Plain flops and their scan twins; flops with an asynchronous set or reset
# have no twin and stay plain
SCAN_TWIN = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^DFF\w*_ASAP7_75t_\w+$")
NO_TWIN = re.compile(r"^DFFASRHQN\w*_ASAP7_75t_\w+$")
REPEATER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_\w+$")
ROW_HEIGHT = 0.27
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, text):
        if not condition:
            self.items.append(text)
        return condition


def clean(name):
    return name.replace("\\", "")


def read_lefs(paths):
    macros = {}
    for path in paths:
        current = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                current = {"class": "", "size": (0.0, 0.0), "pins": {}}
                macros[words[1]] = current
            elif current is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                current["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                current["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = clean(words[1])
                current["pins"][pin] = ""
            elif words[0] == "DIRECTION" and pin is not None:
                current["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and pin is not None and clean(words[1]) == pin:
                pin = None
    return macros


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return None
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design["dbu"] = float(units.group(1)) if units else 1000.0
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise ValueError(f"{path}: no DIEAREA")
    design["die"] = [int(v) / design["dbu"] for v in die.groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x), int(y), int(count_x) * max(int(step_x), 1), int(count_y)))
    design["rows"] = rows

    components = {}
    entries = statements(text, "COMPONENTS")
    if entries is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    for entry in entries:
        words = entry.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        components[clean(words[1])] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / design["dbu"] if place else None,
            "y": int(place.group(3)) / design["dbu"] if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for entry in statements(text, "PINS") or []:
        words = entry.split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        net = re.search(r"\+\s+NET\s+(\S+)", entry)
        pins[clean(words[1])] = {
            "x": int(place.group(2)) / design["dbu"] if place else None,
            "y": int(place.group(3)) / design["dbu"] if place else None,
            "layer": layer.group(1) if layer else None,
            "use": use.group(1) if use else "SIGNAL",
            "net": clean(net.group(1)) if net else None,
        }
    design["pins"] = pins

    nets = {}
    routed_layers = set()
    for entry in statements(text, "NETS") or []:
        name = clean(entry.split()[1])
        connections = [(clean(a), clean(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
        nets[name] = connections
        routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)", entry))
    design["nets"] = nets
    design["routed_layers"] = routed_layers
    return design


def read_settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*(;.*)?$", line.strip())
        if not match:
            continue
        value = match.group(2)
        if value.startswith("{"):
            values[match.group(1)] = value[1:-1].split()
        elif value.startswith("$") and value[1:] in values:
            values[match.group(1)] = values[value[1:]]
        elif not value.startswith("["):
            values[match.group(1)] = value
    return values


def box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def core_box(design):
    dbu = design["dbu"]
    rows = design["rows"]
    return (min(r[0] for r in rows) / dbu, min(r[1] for r in rows) / dbu,
            max(r[0] + r[2] for r in rows) / dbu, max(r[1] for r in rows) / dbu + ROW_HEIGHT)


def pin_edge(pin, die):
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                 "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def utilization(design, macros, outside=()):
    core = core_box(design)
    area = 0.0
    for component in design["components"].values():
        master = macros[component["master"]]
        if master["class"].startswith("CORE SPACER"):
            continue
        if component["master"] in outside:
            continue
        area += master["size"][0] * master["size"][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    for component in design["components"].values():
        if component["master"] in outside:
            core_area -= macros[component["master"]]["size"][0] * macros[component["master"]]["size"][1]
    return area / core_area


def check_settings(level, settings, failures):
    target = LEVELS[level]
    failures.check(settings.get("max_routing_layer") == target["top_layer"],
                   f"settings: max_routing_layer is {settings.get('max_routing_layer')}, not {target['top_layer']}")
    if level == "lc_slice":
        failures.check(float(settings.get("utilization", 0)) == SLICE_UTILIZATION,
                       f"settings: utilization is {settings.get('utilization')}, not {SLICE_UTILIZATION}")
        failures.check(float(settings.get("sram_pin_gap", 0)) >= SRAM_PIN_GAP,
                       f"settings: sram_pin_gap under {SRAM_PIN_GAP} um")
        failures.check(float(settings.get("macro_row_halo_x", 0)) >= SRAM_PIN_GAP,
                       "settings: rows reach into the SRAM pin gap")
        failures.check(settings.get("strap_layer") == target["supply_layer"],
                       f"settings: straps on {settings.get('strap_layer')}, not {target['supply_layer']}")
    else:
        failures.check(float(settings.get("channel_width", 99)) <= CHANNEL_MAX,
                       f"settings: channel_width over {CHANNEL_MAX} um")
        failures.check(settings.get("sram_orientation") == "MY", "settings: target SRAMs not mirrored in X")
        failures.check(float(settings.get("mesh_pitch", 99)) <= MESH_PITCH_MAX,
                       f"settings: mesh pitch over {MESH_PITCH_MAX} um per rail")


def check_pins(level, design, failures):
    die = design["die"]
    top = LEVEL_INDEX[LEVELS[level]["top_layer"]]
    edges = LEVELS[level]["edges"]
    for name, pin in sorted(design["pins"].items()):
        if pin["x"] is None:
            failures.check(False, f"pin {name} is not placed")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            failures.check(pin["layer"] == LEVELS[level]["supply_layer"],
                           f"supply pin {name} on {pin['layer']}, not {LEVELS[level]['supply_layer']}")
            continue
        failures.check(pin["layer"] is not None and LEVEL_INDEX.get(pin["layer"], 99) <= top,
                       f"pin {name} on {pin['layer']}, above {LEVELS[level]['top_layer']}")
        wanted = [edge for edge, patterns in edges.items()
                  if any(re.fullmatch(p.replace("*", ".*"), name) for p in patterns)]
        failures.check(len(wanted) == 1, f"pin {name} has no edge in the targets")
        if wanted:
            edge = pin_edge(pin, die)
            failures.check(edge == wanted[0], f"pin {name} on the {edge} edge, not {wanted[0]}")


def check_sram_row(level, design, macros, failures):
    target = LEVELS[level]
    core = core_box(design)
    srams = {n: c for n, c in design["components"].items() if c["master"] == target["sram"]}
    failures.check(len(srams) == target["sram_count"],
                   f"{len(srams)} {target['sram']} found, not {target['sram_count']}")
    if not srams:
        return
    boxes = {}
    for name, sram in srams.items():
        failures.check(sram["status"] in ("FIXED", "FIRM"), f"SRAM {name} is not fixed")
        failures.check(sram["orient"] == target["sram_orientation"],
                       f"SRAM {name} is {sram['orient']}, not {target['sram_orientation']}")
        boxes[name] = box(sram, macros)
    region = (min(b[0] for b in boxes.values()), min(b[1] for b in boxes.values()),
              max(b[2] for b in boxes.values()), max(b[3] for b in boxes.values()))
    if level == "lc_slice":
        failures.check(region[3] - region[1] <= SRAM_REGION_HEIGHT_MAX + 1e-6,
                       f"SRAM region {region[3] - region[1]:.1f} um tall, over {SRAM_REGION_HEIGHT_MAX}")
        failures.check(core[2] - region[2] <= EDGE_TOLERANCE,
                       f"SRAM region ends {core[2] - region[2]:.1f} um short of the east edge")
        # Pin side of each SRAM kept free of cells
        for name, sram_box in boxes.items():
            gap = (sram_box[0] - SRAM_PIN_GAP, sram_box[1], sram_box[0], sram_box[3])
            intruders = [n for n, c in design["components"].items()
                         if n != name and c["x"] is not None and overlap(box(c, macros), gap)]
            failures.check(not intruders,
                           f"{len(intruders)} cells in the pin gap of {name}, first {intruders[:1]}")
        print(f"SRAM region {region[2] - region[0]:.1f} x {region[3] - region[1]:.1f} um")
    else:
        failures.check(region[0] - core[0] <= EDGE_TOLERANCE,
                       f"target SRAMs stand {region[0] - core[0]:.1f} um from the west edge")
        xs = {round(b[0], 3) for b in boxes.values()}
        failures.check(len(xs) == 1, "target SRAMs are not stacked in one column")


def check_array(design, macros, failures):
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = max(width, height) / min(width, height)
    failures.check(aspect <= TOP_ASPECT_MAX, f"top aspect ratio {aspect:.3f}, over {TOP_ASPECT_MAX}")
    print(f"top {width:.1f} x {height:.1f} um, aspect {aspect:.3f}")

    blocks = {n: c for n, c in design["components"].items() if c["master"] == "lc_slice"}
    failures.check(len(blocks) == 4, f"{len(blocks)} slices found, not 4")
    if len(blocks) != 4:
        return
    boxes = [box(c, macros) for c in blocks.values()]
    for name, block in blocks.items():
        failures.check(block["orient"] == "N", f"slice {name} is {block['orient']}, not R0")
        failures.check(block["status"] in ("FIXED", "FIRM"), f"slice {name} is not fixed")
    columns = sorted({round(b[0], 3) for b in boxes})
    rows = sorted({round(b[1], 3) for b in boxes})
    if not failures.check(len(columns) == 2 and len(rows) == 2, "slices are not in a 2x2 array"):
        return
    slice_width = boxes[0][2] - boxes[0][0]
    slice_height = boxes[0][3] - boxes[0][1]
    channel_x = columns[1] - columns[0] - slice_width
    channel_y = rows[1] - rows[0] - slice_height
    for label, channel in (("vertical", channel_x), ("horizontal", channel_y)):
        failures.check(0 < channel <= CHANNEL_MAX + 1e-6, f"{label} channel {channel:.2f} um, not within 0 to {CHANNEL_MAX}")
    print(f"channels {channel_x:.2f} um and {channel_y:.2f} um")


def check_bus(design, failures):
    pins = design["pins"]
    bits = sorted(int(m.group(1)) for n in pins for m in [re.fullmatch(r"nbr_in\[(\d+)\]", n)] if m)
    failures.check(len(bits) == 528, f"{len(bits)} nbr_in pins, not 528")
    misaligned = [b for b in bits
                  if f"nbr_out[{b}]" not in pins or pins[f"nbr_out[{b}]"]["y"] != pins[f"nbr_in[{b}]"]["y"]]
    failures.check(not misaligned, f"{len(misaligned)} bus bits differ in height, first {misaligned[:1]}")


def clock_port(design, macros, net, drivers, pin_of):
    """Follows buffers, inverters and clock gates back to the clock port."""
    for _ in range(32):
        ports = [b for a, b in design["nets"].get(net, []) if a == "PIN"]
        if ports:
            return ports[0]
        if net not in drivers:
            return None
        instance = drivers[net]
        inputs = [p for p in ("CLK", "A") if p in macros[design["components"][instance]["master"]]["pins"]]
        if not inputs:
            return None
        net = pin_of.get((instance, inputs[0]))
    return None


def check_scan(design, macros, failures, require_chains):
    components = design["components"]
    plain = [n for n, c in components.items() if PLAIN_FLOP.match(c["master"]) and not NO_TWIN.match(c["master"])]
    failures.check(not plain, f"{len(plain)} flops without scan, first {plain[:1]}")
    unscanned = [n for n, c in components.items() if NO_TWIN.match(c["master"])]
    scan = {n for n, c in components.items() if SCAN_FLOP.match(c["master"])}
    print(f"{len(scan)} scan flops, {len(unscanned)} flops without a scan twin (asynchronous)")

    # Chains from each scan input through SI and QN to a scan output
    pin_of = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_of[(instance, pin)] = net
            if instance in components and macros[components[instance]["master"]]["pins"].get(pin) == "OUTPUT":
                drivers[net] = instance
    sinks = {}
    for (instance, pin), net in pin_of.items():
        sinks.setdefault(net, []).append((instance, pin))

    # Repair may put buffers and inverters into a chain's nets
    def follow(net):
        found = []
        ports = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for instance, pin in sinks.get(current, []):
                if instance == "PIN":
                    ports.append(pin)
                elif pin == "SI" and instance in scan:
                    found.append(instance)
                elif REPEATER.match(components[instance]["master"]) and pin == "A":
                    queue.append(pin_of.get((instance, "Y")))
        return found, ports

    chained = set()
    for port in sorted(p for p in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", p)):
        net = design["pins"][port]["net"]
        members = []
        clocks = set()
        ends = []
        while True:
            found, ports = follow(net)
            ends = [p for p in ports if p.startswith("scan_out")]
            if len(found) != 1:
                failures.check(not found, f"chain from {port} forks after {len(members)} flops")
                break
            flop = found[0]
            if flop in chained or flop in members:
                failures.check(False, f"chain from {port} loops at {flop}")
                break
            members.append(flop)
            clocks.add(clock_port(design, macros, pin_of.get((flop, "CLK")), drivers, pin_of))
            net = pin_of.get((flop, "QN"))
        if not members:
            continue
        failures.check(bool(ends), f"chain from {port} ends after {len(members)} flops without a scan output")
        failures.check(len(clocks) == 1, f"chain from {port} mixes clocks {sorted(map(str, clocks))}")
        chained.update(members)
        print(f"chain {port} to {ends[0] if ends else '?'}: {len(members)} flops on {sorted(map(str, clocks))}")
    if require_chains:
        missing = sorted(scan - chained)
        failures.check(not missing, f"{len(missing)} scan flops on no chain, first {missing[:1]}")


def check_layers(level, design, failures):
    top = LEVEL_INDEX[LEVELS[level]["top_layer"]]
    high = sorted(l for l in design["routed_layers"] if LEVEL_INDEX.get(l, 99) > top)
    failures.check(not high, f"signal wires on {high}, above {LEVELS[level]['top_layer']}")


LEVEL_INDEX = {name: index for index, name in enumerate(LAYER_ORDER)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--build", default="build", help="build folder (default build)")
    parser.add_argument("--placed", help="placed DEF (default BUILD/LEVEL/pnr/10_detail_place.def)")
    parser.add_argument("--floorplan", help="DEF after taps, before scan (default BUILD/LEVEL/pnr/4_taps.def)")
    parser.add_argument("--settings", help="flow settings (default flow/LEVEL/settings.tcl)")
    parser.add_argument("--tech", help="technology set-up (default BUILD/tech/tech.json)")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as the slice's abstract")
    parser.add_argument("--unstitched", action="store_true", help="scan chains are not stitched yet")
    args = parser.parse_args()
    level = args.level
    placed = args.placed or f"{args.build}/{level}/pnr/10_detail_place.def"
    floorplan = args.floorplan or f"{args.build}/{level}/pnr/4_taps.def"
    tech_path = args.tech or f"{args.build}/tech/tech.json"
    settings_path = args.settings or f"flow/{level}/settings.tcl"

    try:
        tech = json.loads(Path(tech_path).read_text())
        lefs = tech["lefs"] + tech["macro_lefs"] + args.lef
        if level == "lc_top" and not args.lef:
            lefs.append(f"{args.build}/lc_slice/pnr/views/lc_slice.lef")
        macros = read_lefs(lefs)
        settings = read_settings(settings_path)
        design = read_def(placed)
        planned = read_def(floorplan)
        for found in (design, planned):
            unknown = {c["master"] for c in found["components"].values()} - set(macros)
            if unknown:
                raise ValueError(f"no LEF for {sorted(unknown)[:3]}")
    except (OSError, ValueError, KeyError) as error:
        print(f"check_floorplan: cannot run: {error}")
        return 2

    failures = Failures()
    check_settings(level, settings, failures)

    if level == "lc_slice":
        planned_utilization = utilization(planned, macros)
        failures.check(abs(planned_utilization - SLICE_UTILIZATION) <= UTILIZATION_TOLERANCE,
                       f"floorplan utilization {100 * planned_utilization:.1f}%, not {100 * SLICE_UTILIZATION:.0f}%")
        print(f"utilization {100 * planned_utilization:.1f}% at the floorplan, "
              f"{100 * utilization(design, macros):.1f}% placed")
    else:
        print(f"own utilization outside the slices {100 * utilization(planned, macros, ('lc_slice',)):.1f}% "
              f"at the floorplan, {100 * utilization(design, macros, ('lc_slice',)):.1f}% placed")
        check_array(design, macros, failures)
        check_bus(design, failures)

    check_pins(level, design, failures)
    check_sram_row(level, design, macros, failures)
    check_layers(level, design, failures)
    unplaced = [n for n, c in design["components"].items() if c["x"] is None]
    failures.check(not unplaced, f"{len(unplaced)} cells unplaced, first {unplaced[:1]}")
    check_scan(design, macros, failures, not args.unstitched)

    for item in failures.items:
        print(f"FAIL {item}")
    print(f"check_floorplan {level}: {'FAIL' if failures.items else 'PASS'}")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
