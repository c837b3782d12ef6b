#!/usr/bin/env python3
# ============================================================================
# check_macro_spacing.py  M4 spacing markers against the SRAM abstracts
# ============================================================================

import os
import re
import sys

NAME = "macro-spacing"
RULE = "M4.S.2"
SPACING = 0.040
TOLERANCE = 0.0015


def read_lef(path):
    size = None
    signal = []
    supply = []
    use = "SIGNAL"
    layer = None
    in_pin = False
    in_obs = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                in_pin = True
                use = "SIGNAL"
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "USE" and in_pin:
                use = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and in_pin and not in_obs and layer == "M4":
                rect = tuple(float(value) for value in words[1:5])
                (supply if use in ("POWER", "GROUND") else signal).append(rect)
            elif words[0] == "END" and len(words) > 1 and in_pin:
                in_pin = False
            elif words[0] == "END" and in_obs:
                in_obs = False
    if size is None or not signal or not supply:
        raise ValueError(f"{path}: no size, signal pins or supply pins on M4")
    return size, signal, supply


# Boxes between a signal pin and a supply stripe on the same track, closer
# than the spacing rule allows
def abstract_gaps(signal, supply):
    gaps = []
    for px1, py1, px2, py2 in signal:
        for sx1, sy1, sx2, sy2 in supply:
            low = max(py1, sy1)
            high = min(py2, sy2)
            if high <= low:
                continue
            if 0 < sx1 - px2 < SPACING:
                gaps.append((px2, low, sx1, high))
            elif 0 < px1 - sx2 < SPACING:
                gaps.append((sx2, low, px1, high))
    return gaps


def place(box, orient, origin, size):
    x1, y1, x2, y2 = box
    width, height = size
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    if orient not in ("N", "FN", "S", "FS"):
        raise ValueError(f"orientation {orient} not handled")
    return (origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2)


def read_def(path, masters):
    units = None
    placed = []
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.search(line)
            if match and match.group(2) in masters:
                name, master, x, y, orient = match.groups()
                placed.append((name, master, int(x), int(y), orient))
    if units is None:
        raise ValueError(f"{path}: no UNITS line")
    return [(name, master, x / units, y / units, orient) for name, master, x, y, orient in placed]


def fail(reason):
    print(f"CHECK {NAME} FAIL n/a 0 ({reason})")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: check_macro_spacing.py VIOLATIONS DEF")
    violations, def_path = sys.argv[1:]
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    masters = {"fakeram_256x128", "fakeram_256x64", "fakeram7_64x256"}

    try:
        abstracts = {}
        for master in sorted(masters):
            size, signal, supply = read_lef(os.path.join(lef_dir, master + ".lef"))
            abstracts[master] = (size, abstract_gaps(signal, supply))
        placed = read_def(def_path, masters)
        handle = open(violations)
    except (OSError, ValueError, KeyError) as error:
        fail(str(error))

    gaps = []
    for name, master, x, y, orient in placed:
        size, local = abstracts[master]
        gaps.extend((name, place(box, orient, (x, y), size)) for box in local)
    if not gaps:
        fail("no macro of the abstracts is placed in the DEF")

    markers = []
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            try:
                values = tuple(float(value) for value in words[1:])
            except ValueError:
                values = ()
            if len(values) != 4:
                fail(f"{violations} line {number} not read: {line.strip()}")
            if words[0] == RULE:
                markers.append(values)

    # Markers are edges of the offending gap, so both ends lie on its box
    def inside(point, box):
        x, y = point
        return (box[0] - TOLERANCE <= x <= box[2] + TOLERANCE
                and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE)

    unexplained = []
    macros = set()
    for marker in markers:
        owner = None
        for name, box in gaps:
            if inside(marker[0:2], box) and inside(marker[2:4], box):
                owner = name
                break
        if owner is None:
            unexplained.append(marker)
        else:
            macros.add(owner)

    print(f"{RULE} markers: {len(markers)}, inside an SRAM abstract: {len(markers) - len(unexplained)} "
          f"on {len(macros)} macros, elsewhere: {len(unexplained)}")
    for marker in unexplained[:10]:
        print(f"  elsewhere: {RULE} {' '.join(f'{value:.4f}' for value in marker)}")
    verdict = "FAIL" if unexplained else "PASS"
    print(f"CHECK {NAME} {verdict} {len(unexplained)} 0")
    if unexplained:
        sys.exit(1)


if __name__ == "__main__":
    main()
