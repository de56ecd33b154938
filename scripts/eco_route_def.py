"""Reading of the LEF and DEF text that the spare-cell ECO scripts share."""
import re


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def register_name(instance):
    """A register's name as in the RTL: brackets plain, synthesis suffix off."""
    return unescape(instance).split("$")[0]


def read_lef_macros(paths):
    """Size in um and pins (direction, use) of every macro in the LEF files."""
    macros = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT",
                                      use.group(1) if use else "SIGNAL")
            macros[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "pins": pins,
            }
    return macros


def section(text, name):
    """Start and end offsets of a DEF section's body, between its header and END line."""
    start = re.search(r"^%s\s+\d+\s*;\s*$" % name, text, re.M)
    if not start:
        return None
    end = re.search(r"^END\s+%s\s*$" % name, text[start.end():], re.M)
    return start.end(), start.end() + end.start()


def read_units(text):
    return int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))


def read_components(text):
    """Name to (master, status, x, y, orientation) of every component."""
    begin, end = section(text, "COMPONENTS")
    components = {}
    for entry in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);\s*$", text[begin:end], re.S | re.M):
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry.group(3))
        if place:
            status, x, y, orient = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
        else:
            status, x, y, orient = "UNPLACED", 0, 0, "N"
        components[entry.group(1)] = (entry.group(2), status, x, y, orient)
    return components


def net_entries(text):
    """Name to (start, end) offsets of each entry of the NETS section, the final ';' included."""
    begin, end = section(text, "NETS")
    entries = {}
    name = None
    start = 0
    position = begin
    for line in text[begin:end].splitlines(keepends=True):
        stripped = line.strip()
        if name is None and stripped.startswith("- "):
            name = stripped.split()[1]
            start = position
        if name is not None and stripped.endswith(";"):
            entries[name] = (start, position + len(line.rstrip("\n")))
            name = None
        position += len(line)
    return entries


def split_entry(entry):
    """The connection part of a net entry and its routing lines."""
    position = re.search(r"^\s*\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b", entry, re.M)
    if not position:
        return entry.rstrip().rstrip(";").rstrip(), []
    head = entry[:position.start()].rstrip()
    wiring = re.sub(r"\s*;\s*$", "", entry[position.start():])
    return head, [line for line in wiring.split("\n") if line.strip()]


def entry_pins(head):
    """Instance pins and ports of a net entry's connection part."""
    pins = []
    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
        pins.append(("PIN" if inst == "PIN" else inst, pin))
    return pins


def routing_layers(lines):
    """Metal and cut layers that a net's routing lines use, vias named apart."""
    layers = set()
    vias = set()
    for line in lines:
        match = re.match(r"\s*(?:\+\s+ROUTED|NEW)\s+(\S+)", line)
        if match:
            layers.add(match.group(1))
        via = re.search(r"\)\s+([A-Za-z]\w*)\s*$", line)
        if via and via.group(1) not in ("RECT", "VIRTUAL"):
            vias.add(via.group(1))
    return layers, vias
