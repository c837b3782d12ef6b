# ============================================================================
# gds_readback.py  Hand-off GDS read back in KLayout
# ============================================================================

import re
import sys

import klayout.db as kdb


def fail(reason):
    print(f"Read-back GDS failed: {reason}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: gds_readback.py GDS LEF")
    gds, lef = sys.argv[1:]

    # KLayout takes any format it knows, so the GDS header record is
    # checked first
    try:
        with open(lef) as handle:
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", handle.read(), re.M)
        with open(gds, "rb") as handle:
            if handle.read(4) != b"\x00\x06\x00\x02":
                fail(f"{gds} does not start with a GDS header record")
        layout = kdb.Layout()
        layout.read(gds)
    except (OSError, RuntimeError) as error:
        fail(str(error))
    if size is None:
        fail(f"{lef} has no SIZE")
    width, height = (float(value) for value in size.groups())

    tops = layout.top_cells()
    if [cell.name for cell in tops] != ["lme_slice"]:
        fail(f"top cells {[cell.name for cell in tops]}, not lme_slice alone")
    top = tops[0]

    # The outline must match the abstract to the database unit
    box = top.dbbox()
    if max(abs(box.left), abs(box.bottom), abs(box.right - width), abs(box.top - height)) > layout.dbu:
        fail(f"box {box} differs from the abstract's {width} x {height} um")

    layers = [index for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty()]
    if not layers:
        fail("no layer holds a shape")
    cells = sum(1 for _ in layout.each_cell())
    print(f"Read-back GDS: top cell {top.name}, box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um "
          f"as in lme_slice.lef, {len(layers)} layers with shapes, {cells} cells")


if __name__ == "__main__":
    main()
