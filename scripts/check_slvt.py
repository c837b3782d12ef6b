#!/usr/bin/env python3
# ============================================================================
# check_slvt.py  SLVT share of the standard cells
# ============================================================================

import re
import sys
from collections import Counter

import netlist

NAME = "slvt"
LIMIT = 32.0

path = netlist.netlist_path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/1_synth.v", NAME)
try:
    design = netlist.Netlist(path)
except (OSError, netlist.NetlistError) as error:
    netlist.fail_to_run(NAME, f"{path}: {error}")

# ----------------------------------------------------------------------------
# Census by threshold flavour
# ----------------------------------------------------------------------------

flavours = Counter()
skipped = Counter()
for master, _ in design.instances.values():
    match = netlist.STDCELL.search(master)
    if not match:
        skipped["macros and other masters"] += 1
    elif netlist.PHYSICAL.match(master):
        skipped["tap, fill and decap cells"] += 1
    else:
        flavours[match.group(1)] += 1

total = sum(flavours.values())
print(f"read {path}: module {design.top}, {len(design.instances)} instances")
print(f"counted {total} standard cells: "
      + ", ".join(f"{flavour} {flavours[flavour]}" for flavour in ("L", "R", "SL")))
for what, count in skipped.items():
    print(f"not counted: {count} {what}")
if total == 0:
    netlist.fail_to_run(NAME, "no standard cells found")

share = 100.0 * flavours["SL"] / total
verdict = "PASS" if share <= LIMIT else "FAIL"
print(f"CHECK {NAME} {verdict} {share:.1f}% {LIMIT:.0f}%")
sys.exit(0 if verdict == "PASS" else 1)
