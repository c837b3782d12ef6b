# ============================================================================
# netlist.py  Flat gate-level netlist reader for the checks
# ============================================================================

import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

STDCELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")

# Output pins of the ASAP7 cells and the fakeram macros
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}


class NetlistError(Exception):
    pass


def fail_to_run(name, message):
    print(f"CHECK {name} FAIL n/a n/a ({message})")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Database to netlist
# ----------------------------------------------------------------------------

def netlist_path(path, name):
    """Return a Verilog netlist for path, writing one from a database."""
    if not os.path.isfile(path):
        fail_to_run(name, f"cannot read {path}")
    if not path.endswith(".odb"):
        return path
    out_dir = os.path.join(ROOT, "build", "checks")
    os.makedirs(out_dir, exist_ok=True)
    stem = os.path.splitext(os.path.basename(path))[0]
    verilog = os.path.join(out_dir, f"{stem}_{name}.v")
    env = dict(os.environ, ODB=os.path.abspath(path), NETLIST=verilog)
    result = subprocess.run(
        ["openroad", "-no_init", "-exit", os.path.join(ROOT, "scripts", "write_netlist.tcl")],
        env=env, capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or not os.path.isfile(verilog):
        fail_to_run(name, f"openroad could not write a netlist from {path}: "
                          f"{result.stderr.strip()[-200:]}")
    print(f"read {path} through write_verilog into {verilog}")
    return verilog


# ----------------------------------------------------------------------------
# Parser
# ----------------------------------------------------------------------------

def clean_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.replace(" ", "")


def split_bits(expression, widths):
    """Net bits of a connection, most significant first."""
    expression = expression.strip()
    if expression == "":
        return []
    if expression.startswith("{"):
        parts = re.findall(r"\\\S+|[^,\s{}]+", expression)
        bits = []
        for part in parts:
            bits.extend(split_bits(part, widths))
        return bits
    if re.match(r"^\d+'[bh]", expression):
        return ["<const>"]
    name = clean_name(expression)
    if name in widths:
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.top = None
        self.instances = {}      # name -> (master, {pin: [bits]})
        self.ports = {}          # bit -> direction
        self.assigns = 0
        self.read()

    def read(self):
        with open(self.path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, flags=re.M)
        if len(modules) != 1:
            raise NetlistError(f"expected one flat module, found {len(modules)}")
        self.top = modules[0]
        text = re.sub(r"\bendmodule\b", ";", text)

        widths = {}
        aliases = []
        instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
        connection = re.compile(r"\.\s*(\w+)\s*\(([^()]*)\)")
        for statement in text.split(";"):
            head = statement.lstrip()
            if not head:
                continue
            keyword = head.split(None, 1)[0]
            if keyword in ("input", "output", "inout", "wire", "reg", "tri"):
                match = re.match(r"\w+\s*(?:wire\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", head, re.S)
                names = [clean_name(n) for n in re.findall(r"\\\S+|[^,\s]+", match.group(4))]
                for name in names:
                    if match.group(1):
                        widths[name] = (int(match.group(2)), int(match.group(3)))
                    if keyword in ("input", "output", "inout"):
                        for bit in split_bits(name, widths):
                            self.ports[bit] = keyword
                continue
            if keyword == "module":
                continue
            if keyword == "assign":
                lhs, rhs = head[len("assign"):].split("=", 1)
                aliases.append((lhs, rhs))
                continue
            match = instance.match(statement)
            if not match:
                raise NetlistError(f"unparsed statement: {head[:120]!r}")
            master, name, body = match.groups()
            pins = {pin: split_bits(expr, widths) for pin, expr in connection.findall(body)}
            self.instances[clean_name(name)] = (master, pins)

        # Assigned bits join one net
        self.alias = {}
        for lhs, rhs in aliases:
            left = split_bits(lhs, widths)
            right = split_bits(rhs, widths)
            if len(left) != len(right):
                raise NetlistError(f"assign of unequal widths: {lhs.strip()} = {rhs.strip()}")
            for a, b in zip(left, right):
                self.union(a, b)
            self.assigns += 1

    def union(self, a, b):
        root_a, root_b = self.net(a), self.net(b)
        if root_a != root_b:
            self.alias[root_a] = root_b

    def net(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    # ------------------------------------------------------------------------
    # Connectivity
    # ------------------------------------------------------------------------

    def drivers(self):
        """Net -> (instance, pin) of its driving output."""
        table = {}
        for name, (master, pins) in self.instances.items():
            for pin, bits in pins.items():
                if pin in OUTPUT_PINS:
                    for bit in bits:
                        table[self.net(bit)] = (name, pin)
        return table

    def loads(self):
        """Net -> list of (instance, pin) inputs."""
        table = {}
        for name, (master, pins) in self.instances.items():
            for pin, bits in pins.items():
                if pin not in OUTPUT_PINS:
                    for bit in bits:
                        table.setdefault(self.net(bit), []).append((name, pin))
        return table
