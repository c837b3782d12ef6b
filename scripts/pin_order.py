#!/usr/bin/env python3
# ============================================================================
# pin_order.py  Pin order table of each edge from a DEF
# ============================================================================

import re
import sys
import textwrap

NAME = "pin-order"
EDGES = ("west", "north", "east", "south")

# DEF orientations as maps of a shape point about the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


def fail(reason):
    print(f"CHECK {NAME} FAIL n/a 0 ({reason})")
    sys.exit(1)


def statements(handle):
    """DEF statements of the PINS section, with the header's values."""
    units = None
    die = None
    declared = None
    pins = []
    current = []
    in_pins = False
    for number, line in enumerate(handle, 1):
        words = line.split()
        if not words:
            continue
        if not in_pins:
            if words[0] == "UNITS":
                match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line.strip())
                if not match:
                    raise ValueError(f"line {number}: UNITS not read")
                units = int(match.group(1))
            elif words[0] == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) < 2:
                    raise ValueError(f"line {number}: DIEAREA not read")
                xs = [int(x) for x, _ in points]
                ys = [int(y) for _, y in points]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "PINS":
                if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                    raise ValueError(f"line {number}: PINS header not read")
                declared = int(words[1])
                in_pins = True
            continue
        if words[:2] == ["END", "PINS"]:
            if current:
                raise ValueError(f"line {number}: pin statement without its ';'")
            return units, die, declared, pins
        current.extend(words)
        if words[-1] == ";":
            pins.append((number, current))
            current = []
    raise ValueError("no complete PINS section")


def parse_pin(number, words):
    """Name, use and shapes (layer, x1, y1, x2, y2) in DEF units."""
    if words[0] != "-" or len(words) < 2:
        raise ValueError(f"line {number}: pin statement does not start with '- NAME'")
    name = words[1]
    use = "SIGNAL"
    shapes = []
    pending = []
    placed = False
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            keyword = words[index + 1]
            if keyword == "USE":
                use = words[index + 2]
            elif keyword == "PORT":
                if pending:
                    raise ValueError(f"line {number}: {name} has a port without placement")
            elif keyword == "LAYER":
                match = re.match(r"(\S+)(?: (?:MASK|SPACING|DESIGNRULEWIDTH) \d+)* "
                                 r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 " ".join(words[index + 2:index + 14]))
                if not match:
                    raise ValueError(f"line {number}: LAYER of {name} not read")
                layer = match.group(1)
                values = [int(value) for value in match.groups()[1:]]
                pending.append((layer, values))
            elif keyword in ("POLYGON", "VIA"):
                raise ValueError(f"line {number}: {keyword} shape of {name} not handled")
            elif keyword in ("PLACED", "FIXED", "COVER"):
                text = " ".join(words[index + 2:index + 7])
                match = re.match(r"\( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b", text)
                if not match:
                    raise ValueError(f"line {number}: placement of {name} not read")
                origin_x, origin_y = int(match.group(1)), int(match.group(2))
                transform = ORIENTATIONS[match.group(3)]
                for layer, (x1, y1, x2, y2) in pending:
                    corners = [transform(x1, y1), transform(x2, y2)]
                    xs = [origin_x + x for x, _ in corners]
                    ys = [origin_y + y for _, y in corners]
                    shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
                pending = []
                placed = True
        index += 1
    if pending or (not placed and use not in ("POWER", "GROUND")):
        raise ValueError(f"line {number}: {name} is not placed")
    return name, use, shapes


def edge_of(shapes, die):
    """The one edge that every shape of the pin touches, or None."""
    x_low, y_low, x_high, y_high = die
    found = set()
    for _, x1, y1, x2, y2 in shapes:
        touched = set()
        if x1 == x_low:
            touched.add("west")
        if x2 == x_high:
            touched.add("east")
        if y1 == y_low:
            touched.add("south")
        if y2 == y_high:
            touched.add("north")
        if len(touched) != 1:
            return None
        found |= touched
    return found.pop() if len(found) == 1 else None


def table(rows, headers):
    widths = [max(len(str(row[column])) for row in rows + [headers]) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{headers[column]:<{widths[column]}}" for column in range(len(headers))).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(row[column]):<{widths[column]}}" for column in range(len(headers))).rstrip())
    lines.append(rule)
    return lines


def main():
    if len(sys.argv) != 4:
        fail("usage: pin_order.py DEF OUTPUT RUN")
    def_path, output, run = sys.argv[1:]

    try:
        with open(def_path) as handle:
            units, die, declared, raw = statements(handle)
        if units is None or die is None:
            raise ValueError("no UNITS or DIEAREA before the PINS section")
        if declared != len(raw):
            raise ValueError(f"PINS declares {declared} pins and holds {len(raw)}")
        parsed = [parse_pin(number, words) for number, words in raw]
    except (OSError, ValueError, UnicodeDecodeError) as error:
        fail(f"{def_path}: {error}")

    edges = {edge: [] for edge in EDGES}
    supplies = []
    stray = []
    for name, use, shapes in parsed:
        if use in ("POWER", "GROUND"):
            supplies.append((name, sorted({shape[0] for shape in shapes})))
            continue
        edge = edge_of(shapes, die) if shapes else None
        if edge is None:
            stray.append(name)
            continue
        along = [(x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2 for _, x1, y1, x2, y2 in shapes]
        layers = "/".join(sorted({shape[0] for shape in shapes}))
        edges[edge].append((sum(along) / len(along) / units, name, layers))

    counts = " ".join(f"{edge} {len(edges[edge])}" for edge in EDGES)
    print(f"Pins: {counts}, supply {len(supplies)}, off every edge {len(stray)}")
    for name in stray[:10]:
        print(f"  off every edge: {name}")
    if stray:
        print(f"CHECK {NAME} FAIL {len(stray)} 0")
        sys.exit(1)

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    signal = sum(len(pins) for pins in edges.values())
    supply_text = " and ".join(name for name, _ in supplies)
    supply_layers = ", ".join(sorted({layer for _, layers in supplies for layer in layers}))

    def paragraph(sentences):
        return textwrap.wrap(" ".join(sentences), 78) + [""]

    text = [
        ".. " + "=" * 76,
        ".. pin_order.rst  Pin order of lme_slice along each edge",
        ".. " + "=" * 76,
        "",
        f".. Generated by scripts/pin_order.py from the final DEF of {run}.",
        "",
        "=" * 19,
        "lme_slice pin order",
        "=" * 19,
        "",
    ]
    text += paragraph([
        f"The lme_slice block measures {width:.3f} x {height:.3f} um and has {signal:,} signal pins on its edges.",
        f"This document is generated by scripts/pin_order.py from the final DEF of {run}",
        "and gives the pins of each edge in order along it.",
        "A position is the centre of the pin shape, measured from the lower-left corner of the block,",
        "so the west and east edges run from south to north and the north and south edges from west to east.",
    ])
    if supplies:
        text += paragraph([
            f"The supply pins {supply_text} have their shapes on {supply_layers} inside the block",
            "and belong to no edge.",
        ])
    headers = {"west": "y (um)", "east": "y (um)", "north": "x (um)", "south": "x (um)"}
    direction = {"west": "south to north", "east": "south to north", "north": "west to east", "south": "west to east"}
    for number, edge in enumerate(EDGES, 1):
        pins = sorted(edges[edge])
        title = f"{number} {edge.capitalize()} edge"
        text += [title, "=" * len(title), ""]
        if not pins:
            text += paragraph([f"The {edge} edge holds no pin."])
            continue
        layers = sorted({layer for _, _, layer in pins})
        text += paragraph([
            f"The {edge} edge holds {len(pins)} pin{'s' if len(pins) > 1 else ''} on {' and '.join(layers)}, listed from",
            f"{direction[edge]} in the following table.",
        ])
        rows = [(index, name, layer, f"{position:.3f}") for index, (position, name, layer) in enumerate(pins, 1)]
        text += table(rows, ("Order", "Pin", "Layer", headers[edge]))
        text.append("")

    try:
        with open(output, "w") as handle:
            handle.write("\n".join(text).rstrip() + "\n")
    except OSError as error:
        fail(str(error))
    print(f"CHECK {NAME} PASS 0 0")


if __name__ == "__main__":
    main()
