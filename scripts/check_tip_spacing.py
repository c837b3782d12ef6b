#!/usr/bin/env python3
# ============================================================================
# check_tip_spacing.py  Spacing at line ends on M1 to M3
# ============================================================================

import sys

import klayout.db as db

NAME = "tip-spacing"

# ASAP7 design rule manual, section 3.12 (M1 to M3), in nm
LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}
TIP_MAX = 36
NARROW_TIP = 24
SIDE_TO_SIDE = 18
TIP_TO_SIDE = 25
WIDE_TIPS = 27
NARROW_TIPS = 31
CORNER_TO_CORNER = 20
REACH = max(SIDE_TO_SIDE, TIP_TO_SIDE, WIDE_TIPS, NARROW_TIPS, CORNER_TO_CORNER)


def fail(reason):
    print(f"CHECK {NAME} FAIL n/a 0 ({reason})")
    sys.exit(1)


# Facing edges share a stretch along their direction; others meet corner to corner
def overlap(first, second):
    if first.dy() == 0 and second.dy() == 0:
        low = max(min(first.x1, first.x2), min(second.x1, second.x2))
        high = min(max(first.x1, first.x2), max(second.x1, second.x2))
        return high - low
    if first.dx() == 0 and second.dx() == 0:
        low = max(min(first.y1, first.y2), min(second.y1, second.y2))
        high = min(max(first.y1, first.y2), max(second.y1, second.y2))
        return high - low
    return 0


# Rule and least spacing for a pair of whole edges, lengths in nm
def rule_for(first, second, dbu):
    if overlap(first, second) <= 0:
        return "S.6 corner-to-corner", CORNER_TO_CORNER
    lengths = sorted((first.length() * dbu * 1000, second.length() * dbu * 1000))
    short, long = lengths
    if short > TIP_MAX:
        return "S.1 side-to-side", SIDE_TO_SIDE
    if long > TIP_MAX:
        return "S.2 tip-to-side", TIP_TO_SIDE
    if short >= NARROW_TIP:
        return "S.3 tip-to-tip", WIDE_TIPS
    return "S.4-5 tip-to-tip", NARROW_TIPS


def main():
    if len(sys.argv) != 2:
        fail("usage: check_tip_spacing.py GDS")
    path = sys.argv[1]

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} not read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu

    store = db.DeepShapeStore()
    store.threads = 4
    misses = []
    for name, (number, datatype) in LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            fail(f"{path} has no {name} layer ({number}/{datatype})")
        region = db.Region(layout.begin_shapes(top, index), store)
        if region.is_empty():
            fail(f"{path} has no {name} shapes")

        pairs = region.space_check(int(round(REACH / 1000 / dbu)), True)
        count = 0
        worst = None
        for pair in pairs.each():
            rule, limit = rule_for(pair.first, pair.second, dbu)
            gap = pair.distance() * dbu * 1000
            if gap >= limit:
                continue
            count += 1
            misses.append((name, rule, gap, limit, pair.bbox()))
            if worst is None or gap - limit < worst[0] - worst[1]:
                worst = (gap, limit, rule)
        text = "none under its rule" if worst is None else f"worst {worst[2]} {worst[0]:.1f} nm against {worst[1]} nm"
        print(f"{name}: {pairs.count()} edge pairs within {REACH} nm, {count} under their rule, {text}")

    for name, rule, gap, limit, box in misses[:20]:
        print(f"  {name} {rule} {gap:.1f} nm < {limit} nm at "
              f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um")
    verdict = "FAIL" if misses else "PASS"
    print(f"CHECK {NAME} {verdict} {len(misses)} 0")
    if misses:
        sys.exit(1)


if __name__ == "__main__":
    main()
