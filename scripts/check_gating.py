#!/usr/bin/env python3
# ============================================================================
# check_gating.py  Share of flops behind a clock gate
# ============================================================================

import sys
from collections import Counter

import netlist

NAME = "gating"
LIMIT = 90.0

path = netlist.netlist_path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/1_synth.v", NAME)
try:
    design = netlist.Netlist(path)
except (OSError, netlist.NetlistError) as error:
    netlist.fail_to_run(NAME, f"{path}: {error}")
drivers = design.drivers()
print(f"read {path}: module {design.top}, {len(design.instances)} instances")


# ----------------------------------------------------------------------------
# Clock source of a register
# ----------------------------------------------------------------------------

def clock_source(bits):
    """Walk back from a clock pin through buffers and inverters."""
    if len(bits) != 1:
        return "unconnected"
    net = design.net(bits[0])
    for _ in range(64):
        if net in design.ports:
            return "port"
        if net not in drivers:
            return "undriven"
        instance, _pin = drivers[net]
        master, pins = design.instances[instance]
        if netlist.CLOCK_GATE.match(master):
            return "gate"
        if not netlist.CLOCK_BUFFER.match(master) or "A" not in pins:
            return "logic"
        net = design.net(pins["A"][0])
    return "loop"


# ----------------------------------------------------------------------------
# Census
# ----------------------------------------------------------------------------

flops = Counter()
latches = Counter()
masters = Counter()
for name, (master, pins) in design.instances.items():
    if netlist.FLOP.match(master):
        flops[clock_source(pins.get("CLK", []))] += 1
        masters[master.split("_")[0]] += 1
    elif netlist.LATCH.match(master):
        latches[clock_source(pins.get("CLK", []))] += 1
        masters[master.split("_")[0]] += 1

total = sum(flops.values())
print("sequential cells: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
print("flop clocks: " + ", ".join(f"{source} {count}" for source, count in sorted(flops.items())))
if latches:
    print("latch clocks (not in the share): "
          + ", ".join(f"{source} {count}" for source, count in sorted(latches.items())))
else:
    print("latches: none")
if total == 0:
    netlist.fail_to_run(NAME, "no flops found")
for source in ("unconnected", "undriven", "loop"):
    if flops[source]:
        netlist.fail_to_run(NAME, f"{flops[source]} flops whose clock pin is {source}")

share = 100.0 * flops["gate"] / total
verdict = "PASS" if share >= LIMIT else "FAIL"
print(f"CHECK {NAME} {verdict} {share:.1f}% {LIMIT:.0f}%")
sys.exit(0 if verdict == "PASS" else 1)
