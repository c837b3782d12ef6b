#!/usr/bin/env python3
# ============================================================================
# faults.py  Faulty copies of the netlists and RTL
# ============================================================================

import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import netlist  # noqa: E402

INSTANCE = re.compile(r"^([ \t]*)([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(([^;]*)\);", re.M)
CONNECTION = re.compile(r"\.\s*(\w+)\s*\(([^()]*)\)")


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def escaped(expression):
    """Connection text, with the space that ends an escaped name kept."""
    expression = expression.strip()
    return expression + " " if expression.startswith("\\") else expression


def rewrite_instances(text, edits):
    """Replace the instances named in edits by the text each edit returns."""
    done = set()

    def replace(match):
        name = netlist.clean_name(match.group(3))
        if name not in edits:
            return match.group(0)
        done.add(name)
        pins = {pin: escaped(expression) for pin, expression in CONNECTION.findall(match.group(4))}
        return edits[name](match.group(1), match.group(2), match.group(3), pins)

    text = INSTANCE.sub(replace, text)
    missing = set(edits) - done
    if missing:
        sys.exit(f"faults: {len(missing)} instances not found in the text, e.g. {sorted(missing)[0]}")
    return text


def connection_text(text, names):
    """Pin connections of the named instances as written in the text."""
    wanted = set(names)
    found = {}
    for match in INSTANCE.finditer(text):
        name = netlist.clean_name(match.group(3))
        if name in wanted:
            found[name] = {pin: escaped(expression) for pin, expression in CONNECTION.findall(match.group(4))}
    return found


def cell(indent, master, name, pins):
    body = ",\n".join(f"{indent}  .{pin}({expression})" for pin, expression in pins.items())
    return f"{indent}{master} {name} (\n{body}\n{indent});"


# ----------------------------------------------------------------------------
# Clock gating taken out
# ----------------------------------------------------------------------------

def ungate(arguments):
    """Bypass clock gates and load their enables through hold multiplexers.

    Every bypassed gate becomes a buffer from its clock to its gated clock.
    A flop behind one then gets AO22 on its D pin, which holds its value
    unless every bypassed gate on its clock path is enabled, so that the
    workload still passes.
    """
    design = netlist.Netlist(arguments.input)
    drivers = design.drivers()
    text = read(arguments.input)

    gates = sorted(name for name, (master, _) in design.instances.items()
                   if netlist.CLOCK_GATE.match(master) and (arguments.units or not name.endswith(".u_icg")))
    loads = {name: f"ungate_load_{index}" for index, name in enumerate(gates)}
    connections = connection_text(text, gates)

    def gate_above(bits):
        """Bypassed gate driving a clock pin, through clock buffers."""
        net = design.net(bits[0])
        while net in drivers:
            instance, _ = drivers[net]
            master, pins = design.instances[instance]
            if instance in loads:
                return instance
            if not master.startswith(("BUF", "HB")):
                return None
            net = design.net(pins["A"][0])
        return None

    # Load enable of each gate, anded with that of a bypassed gate above
    added = []
    wires = []
    for name in gates:
        load = loads[name]
        pins = connections[name]
        above = gate_above(design.instances[name][1]["CLK"])
        own = f"{load}_own" if above else load
        added.append(cell("  ", "OR2x2_ASAP7_75t_R", f"{load}_or", {"A": pins["ENA"], "B": pins["SE"], "Y": own}))
        if above:
            added.append(cell("  ", "AND2x2_ASAP7_75t_R", f"{load}_and", {"A": own, "B": loads[above], "Y": load}))
            wires.append(own)
        added.append(cell("  ", "INVx1_ASAP7_75t_R", f"{load}_inv", {"A": load, "Y": f"{load}_n"}))
        wires += [load, f"{load}_n"]

    # Hold multiplexer of each flop
    edits = {}
    held = 0
    for name, (master, pins) in design.instances.items():
        if not netlist.FLOP.match(master) or "RESETN" in pins:
            continue
        gate = gate_above(pins["CLK"])
        if gate is None:
            continue
        held += 1
        load = loads[gate]
        state = f"ungate_state_{held}"
        data = f"ungate_data_{held}"
        wires += [state, data]

        def hold(indent, master, instance, pins, load=load, state=state, data=data):
            added.append(cell("  ", "INVx1_ASAP7_75t_R", f"{state}_inv", {"A": pins["QN"], "Y": state}))
            added.append(cell("  ", "AO22x1_ASAP7_75t_R", f"{data}_mux",
                              {"A1": load, "A2": pins["D"], "B1": f"{load}_n", "B2": state, "Y": data}))
            return cell(indent, master, instance, dict(pins, D=data))

        edits[name] = hold

    def bypass(indent, master, instance, pins):
        return cell(indent, "BUFx2_ASAP7_75t_R", instance, {"A": pins["CLK"], "Y": pins["GCLK"]})

    for name in gates:
        edits[name] = bypass
    text = rewrite_instances(text, edits)

    # New nets are declared ahead of the cells
    header = re.search(r"^\s*module\s[^;]*;", text, flags=re.M)
    declarations = "".join(f"\n  wire {wire};" for wire in wires)
    text = text[:header.end()] + declarations + text[header.end():]
    text = re.sub(r"^endmodule\b", lambda _: "\n".join(added) + "\nendmodule", text, count=1, flags=re.M)
    write(arguments.output, text)
    units = sum(1 for name in gates if name.endswith(".u_icg"))
    print(f"faults: bypassed {len(gates) - units} inferred and {units} unit clock gates, "
          f"{held} flops hold through AO22")


# ----------------------------------------------------------------------------
# Broken scan link
# ----------------------------------------------------------------------------

def scan(arguments):
    """Leave the scan input of one mid-chain flop unconnected."""
    design = netlist.Netlist(arguments.input)
    drivers = design.drivers()
    victim = None
    for name, (master, pins) in design.instances.items():
        if not master.startswith("SDF") or len(pins.get("SI", [])) != 1:
            continue
        source = drivers.get(design.net(pins["SI"][0]))
        if source and design.instances[source[0]][0].startswith("SDF"):
            victim = (name, source[0])
            break
    if victim is None:
        sys.exit("faults: no scan flop fed straight from another")

    def unlink(indent, master, instance, pins):
        pins["SI"] = ""
        return cell(indent, master, instance, pins)

    write(arguments.output, rewrite_instances(read(arguments.input), {victim[0]: unlink}))
    print(f"faults: SI of {victim[0]} left open (was QN of {victim[1]})")


# ----------------------------------------------------------------------------
# Lost reset in the RTL
# ----------------------------------------------------------------------------

def xprop(arguments):
    """Join the RTL of design.json into one file without the BIST done reset."""
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = json.load(handle)["files"]
    parts = []
    for name in files:
        text = read(os.path.join(ROOT, name))
        if name == "rtl/lme_mbist.sv":
            text, count = re.subn(r"(if \(rst\) begin\n)[ \t]*done_q\s*<= 1'b0;\n", r"\1", text)
            if count != 1:
                sys.exit("faults: no reset of done_q in rtl/lme_mbist.sv")
        parts.append(f"// {name}\n{text}")
    write(arguments.output, "\n".join(parts))
    print(f"faults: {len(files)} RTL files joined, done_q of lme_mbist without reset")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="fault", required=True)

command = commands.add_parser("ungate")
command.add_argument("input")
command.add_argument("output")
command.add_argument("--units", action="store_true", help="bypass the five unit gates as well")
command.set_defaults(run=ungate)

command = commands.add_parser("scan")
command.add_argument("input")
command.add_argument("output")
command.set_defaults(run=scan)

command = commands.add_parser("xprop")
command.add_argument("output")
command.set_defaults(run=xprop)

arguments = parser.parse_args()
arguments.run(arguments)
