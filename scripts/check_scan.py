#!/usr/bin/env python3
# ============================================================================
# check_scan.py  Shift simulation of the sixteen scan chains
# ============================================================================

import glob
import os
import re
import subprocess
import sys

import netlist

NAME = "scan"
CHAINS = 16
BALANCE = 5.0
PATTERN = 256

# Repair buffers on a long hop between two chain stages, so that a chain that
# ends far from its port still traces
MAX_BUFFERS = 32

path = netlist.netlist_path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/4_place.odb", NAME)
try:
    design = netlist.Netlist(path)
except (OSError, netlist.NetlistError) as error:
    netlist.fail_to_run(NAME, f"{path}: {error}")
loads = design.loads()
print(f"read {path}: module {design.top}, {len(design.instances)} instances")

# ----------------------------------------------------------------------------
# Chains in the netlist
# ----------------------------------------------------------------------------

SCAN_FLOP = re.compile(r"^SDF")


def next_stage(net, chain):
    """Scan input, lockup latch or scan output that a chain net reaches."""
    found = []
    frontier = [(net, 0)]
    for _ in range(MAX_BUFFERS + 1):
        following = []
        for current, inversions in frontier:
            if current == design.net(f"scan_out[{chain}]"):
                found.append(("port", None, inversions))
            for instance, pin in loads.get(current, []):
                master, pins = design.instances[instance]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif netlist.LATCH.match(master) and pin == "D":
                    found.append(("latch", instance, inversions))
                elif netlist.CLOCK_BUFFER.match(master) and pin == "A":
                    inverting = master.startswith(("INV", "CKINV"))
                    following.append((design.net(pins["Y"][0]), inversions + inverting))
        frontier = following
    return found


def trace(chain):
    """Flops of one chain in order, and the inverters between them."""
    flops = []
    inversions = 0
    net = design.net(f"scan_in[{chain}]")
    seen = set()
    while True:
        stages = next_stage(net, chain)
        ends = [stage for stage in stages if stage[0] == "port"]
        cells = [stage for stage in stages if stage[0] != "port"]
        if ends and not cells:
            return flops, inversions + ends[0][2], None
        if len(cells) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            others = [other for other in range(CHAINS) if net == design.net(f"scan_out[{other}]")]
            if others:
                return flops, inversions, f"ends at scan_out[{others[0]}]"
            return flops, inversions, f"{len(cells)} scan loads after {where}"
        kind, instance, extra = cells[0]
        if instance in seen:
            return flops, inversions, f"loop at {instance}"
        seen.add(instance)
        inversions += extra
        pins = design.instances[instance][1]
        if kind == "flop":
            flops.append(instance)
            net = design.net(pins["QN"][0])
        else:
            net = design.net(pins["Q"][0])


scan_flops = {name for name, (master, _) in design.instances.items() if SCAN_FLOP.match(master)}
structure = [trace(chain) for chain in range(CHAINS)]
on_chains = set()
for flops, _, _ in structure:
    on_chains.update(flops)
unchained = len(scan_flops - on_chains)
print(f"scan flops {len(scan_flops)}, on chains {len(on_chains)}, on no chain {unchained}")
if not scan_flops:
    netlist.fail_to_run(NAME, "no scan flops in the netlist")

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

root = netlist.ROOT
work = os.path.join(root, "build", "checks", "scan", os.path.splitext(os.path.basename(path))[0])
os.makedirs(work, exist_ok=True)
cells = os.path.join(work, "asap7_timed.v")
vvp = os.path.join(work, "scan.vvp")
if os.path.exists(vvp):
    os.remove(vvp)

longest = max(len(flops) for flops, _, _ in structure)
cycles = max(longest, len(scan_flops) // CHAINS) + PATTERN
steps = [
    ["python3", os.path.join(root, "scripts", "cell_models.py"), cells, "--timed"],
    ["iverilog", "-g2012", "-o", vvp, "-s", "lme_scan_tb",
     os.path.join(root, "tests", "scan", "lme_scan_tb.sv"), path, "-l", cells]
    + sorted(glob.glob(os.path.join(root, "tb", "models", "*.sv"))),
    ["vvp", "-n", vvp, f"+cycles={cycles}"],
]
for step in steps:
    try:
        result = subprocess.run(step, capture_output=True, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        netlist.fail_to_run(NAME, f"{step[0]}: {error}")
    if result.returncode != 0:
        errors = [line for line in result.stderr.splitlines() if "sorry" not in line]
        netlist.fail_to_run(NAME, f"{step[0]} failed: {' '.join(errors[:3])[:300]}")
print(f"shifted {cycles} cycles of random bits with scan_en and test_mode high")

samples = []
for line in result.stdout.splitlines():
    match = re.match(r"SCAN (\d+) ([01]{16}) ([01xz]{16})$", line)
    if match:
        samples.append((match.group(2)[::-1], match.group(3)[::-1]))
if len(samples) != cycles or "SCAN done" not in result.stdout:
    netlist.fail_to_run(NAME, f"simulation gave {len(samples)} of {cycles} cycles")

# ----------------------------------------------------------------------------
# Arrival of each chain's bits
# ----------------------------------------------------------------------------


def arrival(chain, inverted):
    """Shortest delay after which scan_out repeats scan_in, if any."""
    bits_in = [sample[0][chain] for sample in samples]
    bits_out = [sample[1][chain] for sample in samples]
    for delay in range(cycles - PATTERN // 2):
        parity = (delay + inverted) % 2
        if all(bits_out[t] == str(int(bits_in[t - delay]) ^ parity) for t in range(delay, cycles)):
            return delay
    return None


lengths = []
failures = 0
for chain, (flops, inversions, problem) in enumerate(structure):
    delay = arrival(chain, inversions)
    if problem:
        status = f"broken ({problem})"
    elif delay is None:
        status = "pattern never arrives"
    elif delay != len(flops):
        status = f"arrives after {delay} cycles"
    else:
        status = "ok"
    if status != "ok":
        failures += 1
    lengths.append(len(flops))
    print(f"chain {chain:2d}: {len(flops):5d} flops, {inversions} extra inversions, "
          f"shift delay {delay if delay is not None else '-':>5}, {status}")

spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 100.0
print(f"lengths {min(lengths)} to {max(lengths)}, spread {spread:.1f}% of the longest")
print("not checked: capture, the functional clock path and shift timing")

verdict = "PASS" if failures == 0 and unchained == 0 and spread <= BALANCE else "FAIL"
print(f"CHECK {NAME} {verdict} {spread:.1f}% {BALANCE:.0f}%")
sys.exit(0 if verdict == "PASS" else 1)
