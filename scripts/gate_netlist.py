"""Flat gate netlist reading for the checks"""

import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
KIT_LEFS = [
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeregfile_32x46.lef",
    "lef/fakeregfile_64x64.lef",
]
KIT_MODELS = "verilog/stdcell"
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


def say(tag, text):
    print(f"{tag}: {text}", flush=True)


def kit_path(relative):
    path = os.path.join(KIT, relative)
    if not os.path.exists(path):
        raise NetlistError(f"kit file {path} is missing")
    return path


def read_pin_directions():
    """Pin directions of every kit cell and macro, from the LEF views."""
    directions = {}
    for relative in KIT_LEFS:
        master = None
        pin = None
        with open(kit_path(relative)) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][re.sub(r"\[\d+\]$", "", pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


class Instance:
    def __init__(self, master, name, pins, start, end):
        self.master = master
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


class Netlist:
    """One flat module: ports, instances and the driver and loads of every bit."""

    def __init__(self, path):
        self.path = path
        if not os.path.exists(path):
            raise NetlistError(f"netlist {path} is missing")
        with open(path) as netlist_file:
            self.text = netlist_file.read()
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        self._parse()

    def _parse(self):
        tokens = [(match.group(0), match.start()) for match in TOKEN.finditer(self.text)]
        position = 0
        modules = 0

        def expect(value):
            nonlocal position
            if tokens[position][0] != value:
                raise NetlistError(f"{self.path}: '{value}' expected near offset {tokens[position][1]}, found '{tokens[position][0]}'")
            position += 1

        def statement_end():
            nonlocal position
            while tokens[position][0] != ";":
                position += 1
            position += 1

        def range_of():
            nonlocal position
            if tokens[position][0] != "[":
                return None
            msb = int(tokens[position + 1][0])
            expect_index = position + 2
            if tokens[expect_index][0] == ":":
                lsb = int(tokens[expect_index + 1][0])
                position = expect_index + 3
            else:
                lsb = msb
                position = expect_index + 1
            return msb, lsb

        def expression():
            """Bits of an expression, most significant first."""
            nonlocal position
            word = tokens[position][0]
            if word == "{":
                position += 1
                bits = []
                while True:
                    bits += expression()
                    if tokens[position][0] == ",":
                        position += 1
                        continue
                    expect("}")
                    return bits
            if "'" in word:
                position += 1
                width, value = word.split("'")
                base = value[0].lower()
                digits = value[1:].replace("_", "")
                if base == "b":
                    binary = digits
                else:
                    binary = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
                binary = binary.rjust(int(width), "0")[-int(width):]
                return [f"1'b{bit}" for bit in binary]
            position += 1
            name = word
            bounds = range_of()
            if bounds is None:
                if name in self.widths and self.widths[name] is not None:
                    msb, lsb = self.widths[name]
                    return self._bits(name, msb, lsb)
                return [name]
            return self._bits(name, *bounds)

        while position < len(tokens):
            word, offset = tokens[position]
            if word == "module":
                modules += 1
                if modules > 1:
                    raise NetlistError(f"{self.path}: more than one module; a flat netlist is expected")
                statement_end()
            elif word in ("input", "output", "inout", "wire"):
                position += 1
                bounds = range_of()
                names = []
                while tokens[position][0] != ";":
                    if tokens[position][0] != ",":
                        names.append(tokens[position][0])
                    position += 1
                position += 1
                for name in names:
                    self.widths[name] = bounds
                    if word != "wire":
                        self.ports[name] = (word, bounds)
            elif word == "assign":
                position += 1
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assignment of unequal widths near offset {offset}")
                self.assigns += list(zip(left, right))
            elif word == "endmodule":
                position += 1
            elif re.match(r"[A-Za-z_\\]", word):
                master = word
                name = tokens[position + 1][0]
                position += 2
                expect("(")
                pins = {}
                while tokens[position][0] != ")":
                    if tokens[position][0] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = tokens[position][0]
                    position += 1
                    expect("(")
                    if tokens[position][0] == ")":
                        pins[pin] = []
                    else:
                        pins[pin] = expression()
                    expect(")")
                position += 1
                end = tokens[position][1] + 1
                expect(";")
                self.instances[name] = Instance(master, name, pins, offset, end)
            else:
                raise NetlistError(f"{self.path}: cannot read '{word}' near offset {offset}")

    @staticmethod
    def _bits(name, msb, lsb):
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, name):
        direction, bounds = self.ports[name]
        if bounds is None:
            return [name]
        return self._bits(name, *bounds)

    def connect(self, directions):
        """Find the driver and the loads of every bit."""
        self.drivers = {}
        self.loads = {}
        for name, (direction, _) in self.ports.items():
            for bit in self.port_bits(name):
                if direction == "input":
                    self.drivers[bit] = ("port", name)
                else:
                    self.loads.setdefault(bit, []).append(("port", name))
        for instance in self.instances.values():
            pin_directions = directions.get(instance.master)
            if pin_directions is None:
                raise NetlistError(f"no LEF view of cell {instance.master} ({instance.name})")
            for pin, bits in instance.pins.items():
                direction = pin_directions.get(pin)
                if direction is None:
                    raise NetlistError(f"cell {instance.master} has no pin {pin} ({instance.name})")
                for bit in bits:
                    if direction == "OUTPUT":
                        self.drivers[bit] = (instance.name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((instance.name, pin))
        for left, right in self.assigns:
            self.loads.setdefault(right, []).append(("assign", left))
            self.drivers[left] = ("assign", right)


def port_declarations(netlist):
    """Bench variables named as the netlist's ports, for a connection by name."""
    lines = []
    for name, (direction, bounds) in sorted(netlist.ports.items()):
        width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width}{name};")
    return lines


def trace_back(netlist, bit, through):
    """Follow a bit back through buffers and inverters to its source.

    Gives the source (instance or port name, pin) and the number of inverters
    passed; through maps a master pattern to 0 (buffer) or 1 (inverter).
    """
    inversions = 0
    for _ in range(256):
        driver = netlist.drivers.get(bit)
        if driver is None:
            raise NetlistError(f"nothing drives {bit}")
        kind, pin = driver
        if kind in ("port", "assign"):
            if kind == "assign":
                bit = pin
                continue
            return driver, inversions
        instance = netlist.instances[kind]
        inverting = None
        for pattern, value in through.items():
            if re.match(pattern, instance.master):
                inverting = value
        if inverting is None:
            return driver, inversions
        inversions += inverting
        inputs = [bits[0] for name, bits in instance.pins.items() if name != pin and bits]
        bit = inputs[0]
    raise NetlistError(f"no source found behind {bit}")


def cell_flavour(master):
    match = CELL_NAME.match(master)
    return FLAVOURS[match.group(2)] if match else None


def kit_cell_models(masters, own_models, path):
    """Write the kit's RVT models of these cells under their own flavour's names.

    Cells that the project models itself are left out, and so are the kit's
    cells without function (taps, fillers, decaps).
    """
    wanted = {}
    for master in masters:
        match = CELL_NAME.match(master)
        if not match or master in own_models:
            continue
        wanted.setdefault(f"{match.group(1)}_ASAP7_75t_R", []).append(master)
    sources = sorted(name for name in os.listdir(kit_path(KIT_MODELS)) if re.match(r"asap7sc7p5t_\w+_RVT_TT_\d+\.v$", name))
    found = {}
    primitives = []
    for source in sources:
        with open(os.path.join(kit_path(KIT_MODELS), source)) as model_file:
            text = model_file.read()
        primitives += re.findall(r"`ifdef _udp_def_\w+_\s.*?endprimitive\s*`endif", text, re.S)
        for match in re.finditer(r"^module (\w+) .*?^endmodule", text, re.S | re.M):
            if match.group(1) in wanted:
                found[match.group(1)] = match.group(0)
    physical = [name for name in wanted if re.match(r"(TAPCELL|FILLER|DECAP)", name)]
    missing = sorted(set(wanted) - set(found) - set(physical))
    if missing:
        raise NetlistError(f"the kit has no model of {', '.join(missing)}")
    with open(path, "w") as output:
        output.write("`timescale 1ns/10ps\n")
        for primitive in primitives:
            output.write(primitive + "\n")
        for name in sorted(wanted):
            for master in sorted(wanted[name]):
                if name in physical:
                    output.write(f"module {master};\nendmodule\n")
                else:
                    output.write(re.sub(rf"\b{name}\b", master, found[name], count=1) + "\n")
    return sorted(masters)


def main_guard(function):
    """Run a check's main, and turn an unexpected error into a failure."""
    try:
        status = function()
    except NetlistError as error:
        print(f"FAIL: {error}", flush=True)
        status = 1
    sys.exit(status)
