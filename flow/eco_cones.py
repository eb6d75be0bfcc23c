#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class NetlistError(Exception):
    pass


def read_lefs(paths):
    masters = {}
    master = None
    pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    master = {"class": "", "pins": {}}
                    masters[words[1]] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    master["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    master["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
    return masters


def constant_bits(text):
    size, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if any(c in "xXzZ" for c in digits):
        raise NetlistError(f"unknown constant {text}")
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    width = int(size) if size else max(1, number.bit_length())
    return ["1'b1" if number >> bit & 1 else "1'b0" for bit in reversed(range(width))]


class Netlist:
    """A flat gate-level module: its ports, and each instance with its pins' bit nets."""

    def __init__(self, path, masters):
        self.masters = masters
        self.ports = {}
        self.vectors = {}
        self.cells = {}
        self.order = []
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = []
        for match in TOKEN.finditer(text):
            escaped, word, constant, number, other = match.groups()
            if escaped is not None:
                self.tokens.append(("id", escaped))
            elif word is not None:
                self.tokens.append(("word", word))
            elif constant is not None:
                self.tokens.append(("const", constant))
            elif number is not None:
                self.tokens.append(("num", number))
            else:
                self.tokens.append(("punct", other))
        self.position = 0
        self.parse()
        del self.tokens

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise NetlistError(f"expected '{value}' at token {self.position}, found '{token[1]}'")
        self.position += 1
        return token

    def parse(self):
        modules = 0
        while self.peek()[0] != "end":
            kind, value = self.take()
            if value != "module":
                raise NetlistError(f"expected a module, found '{value}'")
            modules += 1
            if modules > 1:
                raise NetlistError("more than one module: the netlist must be flat")
            self.top = self.take()[1]
            while self.take()[1] != ";":
                pass
            self.parse_body()

    def parse_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def bits(self, name, bounds):
        if bounds is None:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def parse_body(self):
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return
            if value in ("input", "output", "inout", "wire"):
                bounds = self.parse_range()
                while True:
                    name = self.take()[1]
                    if bounds is not None:
                        self.vectors[name] = bounds
                    if value != "wire":
                        for bit in self.bits(name, bounds):
                            self.ports[bit] = value
                    if self.take()[1] == ";":
                        break
            elif value == "assign":
                raise NetlistError("assign statements are not supported; write the netlist without them")
            elif kind in ("word", "id"):
                self.parse_instance(value)
            else:
                raise NetlistError(f"unexpected '{value}' in the module body")

    def parse_expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.parse_expression())
                if self.take()[1] == "}":
                    return bits
        if value == ")":
            return []
        self.take()
        if kind == "const":
            return constant_bits(value)
        if kind not in ("word", "id"):
            raise NetlistError(f"unexpected '{value}' in a connection")
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                return self.bits(value, (high, low))
            self.take("]")
            return [f"{value}[{high}]"]
        return self.bits(value, self.vectors.get(value))

    def parse_instance(self, master):
        name = self.take()[1]
        if master not in self.masters:
            raise NetlistError(f"cell {master} of {name} is in no LEF")
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = self.parse_expression()
            self.take(")")
            if len(bits) == 1 and pin in self.masters[master]["pins"]:
                pins[pin] = bits[0]
            elif bits:
                width = len(bits)
                for offset, bit in enumerate(bits):
                    bit_pin = f"{pin}[{width - 1 - offset}]"
                    if bit_pin not in self.masters[master]["pins"]:
                        raise NetlistError(f"{name}: {master} has no pin {bit_pin}")
                    pins[bit_pin] = bit
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.cells:
            raise NetlistError(f"instance {name} appears twice")
        self.cells[name] = (master, pins)
        self.order.append(name)

    def direction(self, name, pin):
        return self.masters[self.cells[name][0]]["pins"][pin]["direction"]


def read_patterns(path):
    patterns = []
    with open(path) as source:
        for line in source:
            line = line.split("#", 1)[0].strip()
            if line:
                patterns.append(line)
    return patterns


def pattern_regex(pattern):
    return re.compile("".join(".*" if char == "*" else re.escape(char) for char in pattern) + r"\Z")


def register_base(name):
    return name.split("$", 1)[0]


def tcl_word(text):
    if re.search(r"[{}\s\\]", text) or not text:
        if "{" in text or "}" in text:
            raise NetlistError(f"name {text} holds a brace")
        return "{" + text + "}"
    if re.search(r"[\[\]$;\"]", text):
        return "{" + text + "}"
    return text


def main():
    parser = argparse.ArgumentParser(description="Copies the fan-in cones of changed and new registers from a new netlist into an edit file for the layout.")
    parser.add_argument("--netlist", required=True, help="new flat netlist from synthesis")
    parser.add_argument("--database", required=True, help="netlist written from the start database")
    parser.add_argument("--registers", required=True, help="patterns of the registers whose next state changes")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--output", required=True, help="edit file to write")
    parser.add_argument("--register-cells", default=r"^(DFF|SDF|DHL|DLL)", help="masters that are registers")
    parser.add_argument("--clock-gate-cells", default=r"^ICG", help="masters that are clock gates")
    parser.add_argument("--tie-high", default="TIEHIx1_ASAP7_75t_R")
    parser.add_argument("--tie-low", default="TIELOx1_ASAP7_75t_R")
    parser.add_argument("--scan-twin", nargs=2, default=[r"^DFF([HL])QNx([0-9]+)_ASAP7_75t_(R|L|SL)$", r"SDF\1x\2_ASAP7_75t_\3"],
                        metavar=("PATTERN", "REPLACEMENT"), help="how a new register's master becomes its scan twin")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    register_cell = re.compile(args.register_cells)
    gate_cell = re.compile(args.clock_gate_cells)
    new = Netlist(args.netlist, masters)
    old = Netlist(args.database, masters)

    def kind_of(netlist, name):
        master = netlist.cells[name][0]
        if gate_cell.search(master):
            return "gate"
        if register_cell.search(master):
            return "register"
        lef_class = masters[master]["class"]
        if lef_class.startswith("BLOCK"):
            return "macro"
        if lef_class in ("CORE TIEHIGH", "CORE TIELOW"):
            return "tie"
        return "logic"

    # drivers and loads of the new netlist's nets
    driver = {}
    loads = {}
    for name in new.order:
        master, pins = new.cells[name]
        for pin, net in pins.items():
            if new.direction(name, pin) == "OUTPUT":
                if net in driver:
                    raise NetlistError(f"net {net} has two drivers")
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for port, direction in new.ports.items():
        if direction == "input":
            driver[port] = ("port", port)

    new_registers = sorted(name for name in new.cells if kind_of(new, name) == "register")
    old_registers = {name for name in old.cells if kind_of(old, name) == "register"}
    added = [name for name in new_registers if name not in old_registers]
    lacking = sorted(old_registers - set(new_registers))
    changed = []
    for pattern in read_patterns(args.registers):
        regex = pattern_regex(pattern)
        matched = [name for name in new_registers if regex.match(register_base(name)) or regex.match(name)]
        if not matched:
            raise NetlistError(f"pattern {pattern} matches no register of the new netlist")
        for name in matched:
            if name not in old_registers:
                raise NetlistError(f"{name} matches {pattern} but is new; new registers are found without a pattern")
            if name not in changed:
                changed.append(name)
    changed.sort()
    targets = sorted(changed + added)

    # A register that reads a new register must be a target, or the database keeps its old
    # next state; the same holds for clock-gate enables and macro inputs.
    target_set = set(targets)
    for name in added:
        master, pins = new.cells[name]
        queue = [net for pin, net in pins.items() if new.direction(name, pin) == "OUTPUT"]
        seen = set(queue)
        while queue:
            net = queue.pop()
            for load, pin in loads.get(net, []):
                kind = kind_of(new, load)
                if kind in ("logic", "tie"):
                    for out_pin, out_net in new.cells[load][1].items():
                        if new.direction(load, out_pin) == "OUTPUT" and out_net not in seen:
                            seen.add(out_net)
                            queue.append(out_net)
                elif kind == "register" and load in target_set:
                    continue
                else:
                    raise NetlistError(f"{load} ({kind}) reads new register {name} but is not listed as changed")

    # cones, copied in a fixed order: targets by name, inputs in netlist order
    lines = []
    copied = {}
    leaves = {}
    net_names = {}
    counts = {"cells": 0, "ties": 0}
    cell_number = [0]
    net_number = [0]

    def next_cell():
        cell_number[0] += 1
        return f"eco_cell_{cell_number[0]}"

    def next_net():
        net_number[0] += 1
        return f"eco_net_{net_number[0]}"

    def tie(value):
        name = next_cell()
        net = next_net()
        lines.append(f"eco_cell {name} {args.tie_high if value else args.tie_low}")
        pin = [pin for pin, info in masters[args.tie_high if value else args.tie_low]["pins"].items()
               if info["direction"] == "OUTPUT"][0]
        lines.append(f"eco_pin {name} {pin} net {net}")
        counts["ties"] += 1
        leaves[("constant", str(value))] = True
        return f"net {net}"

    def source(net, user):
        """The edit file's words for what drives a net, copying the cone behind it."""
        if net in ("1'b0", "1'b1"):
            return tie(net == "1'b1")
        if net not in driver:
            raise NetlistError(f"net {net} read by {user} has no driver")
        cell, pin = driver[net]
        if cell == "port":
            leaves[("port", net)] = True
            return f"port {tcl_word(net)}"
        kind = kind_of(new, cell)
        if kind == "register":
            if cell not in old_registers and cell not in added:
                raise NetlistError(f"register {cell} is in neither netlist")
            leaves[("register", cell, pin)] = True
            return f"register {tcl_word(cell)} {pin}"
        if kind == "macro":
            if cell not in old.cells:
                raise NetlistError(f"macro {cell} is not in the database")
            leaves[("macro", cell, pin)] = True
            return f"macro {tcl_word(cell)} {tcl_word(pin)}"
        if kind == "gate":
            raise NetlistError(f"the data cone of {user} reaches clock gate {cell}")
        if kind == "tie":
            return tie(masters[new.cells[cell][0]]["class"] == "CORE TIEHIGH")
        if (cell, pin) not in net_names:
            copy(cell)
        return f"net {net_names[(cell, pin)]}"

    def copy(cell):
        master, pins = new.cells[cell]
        name = next_cell()
        copied[cell] = name
        counts["cells"] += 1
        lines.append(f"eco_cell {name} {master}")
        for pin, net in pins.items():
            if new.direction(cell, pin) == "OUTPUT":
                if loads.get(net):
                    net_names[(cell, pin)] = next_net()
                    lines.append(f"eco_pin {name} {pin} net {net_names[(cell, pin)]}")
        for pin, net in pins.items():
            if new.direction(cell, pin) != "OUTPUT":
                lines.append(f"eco_pin {name} {pin} {source(net, cell)}")

    # new registers, each with the registers of the database that share its clock net
    twin_pattern = re.compile(args.scan_twin[0])
    clock_groups = {}
    for name in added:
        master, pins = new.cells[name]
        twin, replaced = twin_pattern.subn(args.scan_twin[1], master)
        if not replaced or twin not in masters:
            raise NetlistError(f"no scan twin for {master} of new register {name}")
        clock_net = pins.get("CLK")
        if clock_net not in driver:
            raise NetlistError(f"new register {name} has no clock")
        cell, pin = driver[clock_net]
        gate = f"port:{clock_net}" if cell == "port" else cell
        if gate not in clock_groups:
            siblings = sorted(load for load, pin in loads.get(clock_net, [])
                              if pin == "CLK" and load in old_registers)
            if not siblings:
                raise NetlistError(f"new register {name} shares its clock with no register of the database")
            clock_groups[gate] = siblings
            lines.append(f"eco_clock_group {tcl_word(gate)} [list {' '.join(tcl_word(s) for s in siblings)}]")
        lines.append(f"eco_register {tcl_word(name)} {twin} {tcl_word(gate)}")
    for name in targets:
        master, pins = new.cells[name]
        lines.append(f"eco_data {tcl_word(name)} {source(pins['D'], name)}")

    kinds = {}
    for leaf in leaves:
        kinds[leaf[0]] = kinds.get(leaf[0], 0) + 1
    summary = (f"{len(changed)} changed registers, {len(added)} new registers, {counts['cells']} cells copied, "
               f"{counts['ties']} tie cells, leaves: " +
               ", ".join(f"{kinds.get(kind, 0)} {kind}" for kind in ("register", "port", "macro", "constant")))
    with open(args.output, "w") as out:
        out.write(f"# {summary}\n")
        out.write("".join(line + "\n" for line in lines))
    print(f"eco_cones: {summary}")
    print(f"eco_cones: changed {' '.join(changed)}")
    print(f"eco_cones: new {' '.join(added)}")
    if lacking:
        print(f"eco_cones: {len(lacking)} registers of the database are not in the new netlist, and they stay: {' '.join(lacking[:20])}")


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        sys.exit(f"eco_cones: {error}")
