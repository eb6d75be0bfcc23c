#!/usr/bin/env python3
"""Metal revision 1 as a gate-level patch of the spare base, mapped onto its spare cells."""
import argparse
import gzip
import itertools
import math
import re
import sys

from eco_cones import Netlist, NetlistError, read_lefs

SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL", "ICG", "fake")
GROUP_SHARE = 6
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)
CROSSING_UM = 60

# spare kind -> input pins, output pin
KINDS = {
    "and4": (["A", "B", "C", "D"], "Y"),
    "and3": (["A", "B", "C"], "Y"),
    "and2": (["A", "B"], "Y"),
    "nand2": (["A", "B"], "Y"),
    "nor2": (["A", "B"], "Y"),
    "or2": (["A", "B"], "Y"),
    "inv": (["A"], "Y"),
    "buf": (["A"], "Y"),
    "ao21": (["A1", "A2", "B"], "Y"),
    "oa21": (["A1", "A2", "B"], "Y"),
    "xor2": (["A", "B"], "Y"),
    "hb": (["A"], "Y"),
    "tiehi": ([], "H"),
    "tielo": ([], "L"),
}


class PatchError(Exception):
    pass


def read_functions(paths):
    """each cell's output functions from Liberty, as Python expressions of its input pins"""
    functions = {}
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            depth = 1
            index = match.end()
            while depth and index < len(text):
                depth += (text[index] == "{") - (text[index] == "}")
                index += 1
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", text[match.end():index], re.S):
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", pin.group(2))
                if function:
                    expression = function.group(1)
                    for old, new in (("!", " not "), ("*", " and "), ("&", " and "), ("+", " or "), ("|", " or ")):
                        expression = expression.replace(old, new)
                    functions.setdefault(match.group(1), {})[pin.group(1)] = compile(expression.strip(), "<liberty>", "eval")
    return functions


class Design:
    def __init__(self, netlist, masters, def_path):
        self.cells = netlist.cells
        self.masters = masters
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if masters[master]["pins"][pin]["direction"] == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.position = {}
        units = None
        inside = False
        for line in open(def_path):
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    width = masters[match.group(2)]["width"] if "width" in masters[match.group(2)] else 0.0
                    self.position[name] = (int(match.group(3)) / units + width / 2, int(match.group(4)) / units + 0.135)
        self.endpoint_memo = {}

    def master(self, name):
        return self.cells[name][0]

    def pin_net(self, name, pin):
        if name not in self.cells:
            raise PatchError(f"no instance {name}")
        net = self.cells[name][1].get(pin)
        if net is None:
            raise PatchError(f"{name} has no connected pin {pin}")
        return net

    def register(self, base):
        found = [name for name in self.cells if name.split("$")[0] == base and self.master(name).startswith(("SDF", "DFF"))]
        if len(found) != 1:
            raise PatchError(f"register {base}: {len(found)} matches")
        return found[0]

    def endpoints(self, name):
        """registers' pins reached from a gate's outputs through logic alone"""
        if name in self.endpoint_memo:
            return self.endpoint_memo[name]
        master, pins = self.cells[name]
        reached = set()
        for pin, net in pins.items():
            if self.masters[master]["pins"][pin]["direction"] != "OUTPUT":
                continue
            for load, load_pin in self.loads.get(net, []):
                if self.master(load).startswith(SEQUENTIAL):
                    reached.add((load, load_pin))
                else:
                    reached |= self.endpoints(load)
        self.endpoint_memo[name] = frozenset(reached)
        return self.endpoint_memo[name]


class Patch:
    def __init__(self, design):
        self.design = design
        self.gates = []
        self.moves = []
        self.names = set()
        self.functional = None
        self.tapped = False
        self.taps = {}

    def tap(self, net, name):
        """a buffer of the change's own beside the driver of a net that it loads more than once"""
        if net not in self.taps:
            self.taps[net] = self.gate(name, "buf", net, near_input=True)
        return self.taps[net]

    def gate(self, name, kind, *inputs, group=None, near_input=False, midway=False):
        if name in self.names:
            raise PatchError(f"gate {name} twice")
        self.names.add(name)
        pins, output = KINDS[kind]
        if len(inputs) != len(pins):
            raise PatchError(f"{name}: {kind} takes {len(pins)} inputs")
        self.gates.append({"name": name, "kind": kind, "inputs": dict(zip(pins, inputs)), "output": f"metal1_{name}",
                           "group": group, "near_input": near_input, "midway": midway})
        return f"metal1_{name}"

    def move(self, inst, pin, net):
        old = self.design.pin_net(inst, pin)
        self.moves.append((inst, pin, old, net))


def reset_tree(design, register):
    """nets of a reset register's buffer tree: net -> 1 where it carries the reset, 0 its inverse"""
    root = design.pin_net(register, "QN")
    tree = {root: 0}
    frontier = [root]
    while frontier:
        net = frontier.pop()
        for load, _ in design.loads.get(net, []):
            master = design.master(load)
            if master.startswith(BUFFERS + INVERTERS):
                out = design.pin_net(load, "Y")
                tree[out] = tree[net] ^ (1 if master.startswith(INVERTERS) else 0)
                frontier.append(out)
    return tree


def final_gate(design, register):
    """the gate that drives a register's D, through one inverter at most"""
    net = design.pin_net(register, "D")
    gate, _ = design.drivers[net]
    if design.master(gate).startswith(INVERTERS):
        gate, _ = design.drivers[design.pin_net(gate, "A")]
    return gate


def cone_inputs(design, register, own, tree):
    """nets where logic from outside a counter enters its register's data cone"""
    found = []
    seen = set()
    memo = {}

    def depends_on_own(net):
        if net in memo:
            return memo[net]
        memo[net] = False
        if net not in design.drivers or net in tree:
            return False
        gate, _ = design.drivers[net]
        master = design.master(gate)
        if master.startswith(SEQUENTIAL):
            memo[net] = gate in own
            return memo[net]
        memo[net] = any(depends_on_own(other) for pin, other in design.cells[gate][1].items()
                        if design.masters[master]["pins"][pin]["direction"] != "OUTPUT")
        return memo[net]

    def walk(net):
        if net in seen or net in tree:
            return
        seen.add(net)
        gate, _ = design.drivers[net]
        master = design.master(gate)
        if master.startswith(SEQUENTIAL):
            if gate not in own:
                found.append(net)
            return
        if not depends_on_own(net):
            found.append(net)
            return
        for pin, other in design.cells[gate][1].items():
            if design.masters[master]["pins"][pin]["direction"] != "OUTPUT":
                walk(other)

    walk(design.pin_net(register, "D"))
    return sorted(found)


def evaluate(design, net, values, tree, memo):
    """a net's value with the given nets set, the reset off"""
    if net in values:
        return values[net]
    if net in memo:
        return memo[net]
    if net in tree:
        return tree[net] == 0
    gate, pin = design.drivers[net]
    master, pins = design.cells[gate]
    if master.startswith(SEQUENTIAL):
        raise PatchError(f"the cone reaches register {gate}")
    inputs = {name: evaluate(design, other, values, tree, memo) for name, other in pins.items()
              if design.masters[master]["pins"][name]["direction"] != "OUTPUT"}
    memo[net] = bool(eval(design.functions[master][pin], {}, inputs))
    return memo[net]


def events_table(design, register, counter_registers, inputs, tree):
    """a low bit's next value from a counter at zero, for each value of the cone's other inputs"""
    zero = {design.pin_net(other, "QN"): True for other in counter_registers}
    table = []
    for values in itertools.product([False, True], repeat=len(inputs)):
        known = dict(zero)
        known.update(zip(inputs, values))
        table.append(evaluate(design, design.pin_net(register, "D"), known, tree, {}))
    return table


def events_gates(patch, name, inputs, table):
    """gates that give the events' value of a low bit from the cone's inputs, for the tables
    that this block's counters have: one input as it is or inverted, a two-input gate, the
    parity of three, or their majority with any inputs inverted"""
    rows = list(itertools.product([0, 1], repeat=len(inputs)))
    truth = [int(value) for value in table]

    def matches(function):
        return all(int(function(*row)) == bit for row, bit in zip(rows, truth))

    if len(inputs) == 1 or any(matches(lambda *row, i=i: row[i]) for i in range(len(inputs))):
        for i in range(len(inputs)):
            if matches(lambda *row, i=i: row[i]):
                return inputs[i]
    for i in range(len(inputs)):
        if matches(lambda *row, i=i: 1 - row[i]):
            return patch.gate(f"{name}_inv", "inv", inputs[i])
    if len(inputs) == 2:
        for kind, function in (("and2", lambda x, y: x & y), ("nor2", lambda x, y: 1 - (x | y)),
                               ("nand2", lambda x, y: 1 - (x & y)), ("or2", lambda x, y: x | y),
                               ("xor2", lambda x, y: x ^ y)):
            if matches(function):
                return patch.gate(name, kind, *inputs)
    if len(inputs) == 3:
        if matches(lambda x, y, z: x ^ y ^ z):
            return patch.gate(f"{name}_b", "xor2", patch.gate(f"{name}_a", "xor2", inputs[0], inputs[1]), inputs[2])
        if matches(lambda x, y, z: 1 - (x ^ y ^ z)):
            parity = patch.gate(f"{name}_b", "xor2", patch.gate(f"{name}_a", "xor2", inputs[0], inputs[1]), inputs[2])
            return patch.gate(f"{name}_c", "inv", parity)
        for flips in itertools.product([0, 1], repeat=3):
            if not matches(lambda *row: int(sum(bit ^ flip for bit, flip in zip(row, flips)) >= 2)):
                continue
            # majority (x and y) or (z and (x or y)), z the input read as it is
            order = sorted(range(3), key=lambda i: (flips[i], i))
            z, x, y = order[0], order[1], order[2]
            if flips[z] or flips[x] != flips[y]:
                raise PatchError(f"{name}: no gates for the majority with inputs inverted as {flips}")
            if flips[x]:
                both = patch.gate(f"{name}_both", "nor2", inputs[x], inputs[y])
                either = patch.gate(f"{name}_either", "nand2", inputs[x], inputs[y])
            else:
                both = patch.gate(f"{name}_both", "and2", inputs[x], inputs[y])
                either = patch.gate(f"{name}_either", "or2", inputs[x], inputs[y])
            return patch.gate(name, "ao21", inputs[z], either, both)
    raise PatchError(f"{name}: no gates for the events' table {truth} of {len(inputs)} inputs")


def counter_clear(design, patch, counter, width, low_bits, clearing, reset_register, reset_high, reset_low):
    """Bits from low_bits up are zero after a clear, so their final gate takes the clear as a
    reset. The low bits take the events of the read's own cycle, computed from the inputs of
    their cone."""
    tree = reset_tree(design, reset_register)
    registers = [design.register(f"u_cfg.{counter}[{bit}]") for bit in range(width)]
    taken = patch.gate(f"{counter}_taken", "and4", *clearing, reset_low)
    keep = patch.gate(f"{counter}_keep", "nor2", reset_high, taken)
    drop = None
    for bit in range(low_bits, width):
        gate = final_gate(design, registers[bit])
        moved = 0
        for pin, net in design.cells[gate][1].items():
            if net in tree:
                if tree[net] == 0:
                    patch.move(gate, pin, keep)
                else:
                    if drop is None:
                        drop = patch.gate(f"{counter}_drop", "or2", reset_high, taken)
                    patch.move(gate, pin, drop)
                moved += 1
        if not moved:
            raise PatchError(f"{counter}[{bit}]: no reset pin on {gate}")
    # The low bits' data input ends the counter's carry chain, the block's slowest path here,
    # so their cycle's events enter through the scan multiplexer of the flip-flop instead:
    # SE takes scan_en or the clear, and SI takes the chain while scan_en is high and the
    # events while it is low.
    own = set(registers)
    for bit in range(low_bits):
        register = registers[bit]
        inputs = cone_inputs(design, register, own, tree)
        if not 1 <= len(inputs) <= 3:
            raise PatchError(f"{counter}[{bit}]: {len(inputs)} nets enter its cone")
        table = events_table(design, register, registers, inputs, tree)
        if patch.tapped and len(inputs) > 1:
            inputs = [patch.tap(net, f"event_tap{len(patch.taps)}") if design.master(design.drivers[net][0]).startswith(SEQUENTIAL)
                      else net for net in inputs]
        events = events_gates(patch, f"{counter}_events{bit}", inputs, table)
        enable = design.pin_net(register, "SE")
        if patch.functional is None:
            patch.functional = patch.gate("scan_enable_low", "inv", enable)
        loaded = patch.gate(f"{counter}_load{bit}", "and2", events, patch.functional)
        select = patch.gate(f"{counter}_select{bit}", "or2", enable, taken)
        scan_in = patch.gate(f"{counter}_scan_in{bit}", "ao21", enable, design.pin_net(register, "SI"), loaded)
        patch.move(register, "SE", select)
        patch.move(register, "SI", scan_in)


def broadcast_root(design, registers, pin):
    """the net at the head of the buffer chain that feeds one pin of every register"""
    nets = {design.pin_net(register, pin) for register in registers}
    if len(nets) != 1:
        raise PatchError(f"{pin} of {len(registers)} registers comes from {len(nets)} nets")
    net = nets.pop()
    inverted = 0
    while True:
        gate, _ = design.drivers[net]
        master = design.master(gate)
        if not master.startswith(BUFFERS + INVERTERS):
            return net, inverted
        source = design.pin_net(gate, "A")
        if len(design.loads[source]) != 1:
            return net, inverted
        inverted ^= 1 if master.startswith(INVERTERS) else 0
        net = source


def net_layers(def_path, names):
    """the metal layers of each named net's wiring in a DEF, and its length in DEF units"""
    layers = {name: set() for name in names}
    lengths = {name: 0 for name in names}
    inside = False
    current = None
    for line in open(def_path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match:
            current = match.group(1).replace("\\", "")
        if current in layers:
            layers[current].update(re.findall(r"(?:ROUTED|NEW) (M\d)", line))
            layers[current].update(f"M{upper}" for upper in re.findall(r"VIA\d(\d)", line))
            segment = re.search(r"\( (-?\d+) (-?\d+) [^)]*\) \( (-?\d+|\*) (-?\d+|\*)", line)
            if segment:
                x, y, x2, y2 = segment.groups()
                lengths[current] += abs(int(x2) - int(x)) if x2 != "*" else abs(int(y2) - int(y))
    return layers, lengths


def build(design, def_path, tapped_address=False, revision_through_scan=False):
    patch = Patch(design)
    qn = lambda base: design.pin_net(design.register(base), "QN")
    ra = [qn(f"u_cfg.read_address[{bit}]") for bit in range(14)]
    ca = [qn(f"u_parser.cmd_addr[{bit}]") for bit in range(14)]
    state = [qn(f"u_cfg.exec_state[{bit}]") for bit in range(4)]
    write = qn("u_parser.cmd_write")

    def true_output(net, label):
        """the inverter that the base already has on a register's inverted output"""
        found = [design.pin_net(load, "Y") for load, _ in design.loads[net] if design.master(load).startswith(INVERTERS)]
        if not found:
            raise PatchError(f"{label} has no inverter")
        return sorted(found)[0]

    # The true outputs from the base's own inverters where it has them, so that fewer new pins
    # crowd the groups beside the counters. The speed grade's read mux has no room for more load
    # on the address registers, so there the decode reads them through an inverter and a buffer
    # of its own beside each register.
    own = {}
    patch.tapped = tapped_address
    if tapped_address:
        for bit in (0, 1, 2, 5):
            own[f"read_bit{bit}"] = patch.gate(f"read_bit{bit}", "inv", ra[bit], near_input=True)
        ra = [patch.gate(f"read_tap{bit}", "buf", net, near_input=True) if bit < 5 else net for bit, net in enumerate(ra)]

    def positive(net, name):
        if name in own:
            return own[name]
        found = [design.pin_net(load, "Y") for load, _ in design.loads[net] if design.master(load).startswith(INVERTERS)]
        return sorted(found)[0] if found else patch.gate(name, "inv", net)

    # Only register reads reach the select cycle, so the decode takes address bits 6:0, as the
    # RTL does. Where bit 6 lies far from the state register, at the band's other end, it
    # crosses once, through a buffer beside its register and one halfway.
    value_registers = {design.register(f"u_cfg.register_value[{bit}]") for bit in range(16)}
    bit6_register = design.register("u_cfg.read_address[6]")
    state_register = design.register("u_cfg.exec_state[0]")
    if distance(design.position[bit6_register], design.position[state_register]) > CROSSING_UM:
        bit6 = true_output(ra[6], "read_address[6]")
        crossing = patch.gate("read_bit6", "buf", bit6, near_input=True)
        crossing = patch.gate("read_bit6_repeat", "buf", crossing, midway=True)
    else:
        found = [design.pin_net(load, "Y") for load, _ in design.loads[ra[6]] if design.master(load).startswith(INVERTERS)]
        bit6 = sorted(found)[0] if found else None
        crossing = bit6 or patch.gate("read_bit6", "inv", ra[6])

    bit5 = positive(ra[5], "read_bit5")
    bit0 = positive(ra[0], "read_bit0")
    bit1 = positive(ra[1], "read_bit1")
    bit2 = positive(ra[2], "read_bit2")

    # the east bits and the state first, so that bit 6, which comes last, meets a single gate
    block = patch.gate("read_block", "and3", bit5, ra[4], ra[3])
    select = patch.gate("select_state", "and4", state[3], state[2], state[1], positive(state[0], "exec_state0"))
    selected = patch.gate("read_selected", "and2", block, select)
    low_skipped = patch.gate("low_skipped", "and3", ra[2], bit1, ra[0])
    low_response = patch.gate("low_response", "and3", ra[2], bit1, bit0)
    low_run = patch.gate("low_run", "and3", bit2, ra[1], ra[0])
    east_revision = patch.gate("east_revision", "and4", block, bit2, ra[1], bit0)
    revision = patch.gate("revision_select", "and2", crossing, east_revision)

    # The read mux takes address bit 6 as 0: its loads of the true bit read a tie-low cell, and
    # those of the register's inverted output a tie-high cell. The chain keeps its own load.
    def mux_loads(net, inverted):
        found = []
        for load, pin in design.loads[net]:
            if inverted and design.master(load).startswith(INVERTERS):
                continue
            if design.master(load).startswith(SEQUENTIAL):
                reached = {(load, pin)}
            else:
                reached = set(design.endpoints(load))
            if {end for end, _ in reached} <= value_registers:
                found.append((load, pin))
            elif not (inverted and all(end_pin == "SI" for _, end_pin in reached)):
                raise PatchError(f"read_address[6] feeds {load}, which reaches more than the read mux")
        return found

    true_loads = mux_loads(bit6, False) if bit6 else []
    inverted_loads = mux_loads(ra[6], True)
    if not true_loads and not inverted_loads:
        raise PatchError("read_address[6] feeds nothing of the read mux")
    if true_loads:
        ignore6 = patch.gate("read_ignore6", "tielo")
        for load, pin in true_loads:
            patch.move(load, pin, ignore6)
    if inverted_loads:
        ignore6_n = patch.gate("read_ignore6_n", "tiehi")
        for load, pin in inverted_loads:
            patch.move(load, pin, ignore6_n)

    # counters; the reset nets are the nearest of the tree that stay below M5
    reset_register = design.register("u_cfg.reset_q")
    tree = reset_tree(design, reset_register)
    layers, lengths = net_layers(def_path, list(tree))

    # The inverse reset from the tree's net nearest the counters that stays below M5, so that
    # its new loads do not move its wires onto the held layers, and the reset itself from a
    # spare inverter beside them: the tree's nets of that level are far or reach M5.
    centre = mean([design.position[design.register(f"u_cfg.skipped[{bit}]")] for bit in range(16)])
    options = [net for net, value in tree.items() if value == 0 and not layers[net] - {"M1", "M2", "M3", "M4"}]
    if not options:
        raise PatchError("the reset tree has no inverse reset net below M5")
    reset_low = min(options, key=lambda net: (distance(design.position[design.drivers[net][0]], centre), net))
    reset_high = patch.gate("reset_high", "inv", reset_low)
    counter_clear(design, patch, "skipped", 16, 2, (crossing, selected, low_skipped), reset_register, reset_high, reset_low)
    counter_clear(design, patch, "response_overflow", 16, 1, (crossing, selected, low_response), reset_register, reset_high, reset_low)
    counter_clear(design, patch, "run_overflow", 16, 1, (crossing, selected, low_run), reset_register, reset_high, reset_low)

    # REVISION: one AND-OR and one tie cell for each bit. Where the read mux has no room for a
    # gate before D, the bit loads its tie through the flip-flop's scan multiplexer, as the
    # counters' low bits load their events.
    for bit in range(4):
        register = design.register(f"u_cfg.register_value[{bit}]")
        tie = patch.gate(f"revision_tie{bit}", "tiehi" if bit == 0 else "tielo", group=f"revision{bit}")
        if not revision_through_scan:
            value = patch.gate(f"revision_bit{bit}", "ao21", revision, tie, design.pin_net(register, "D"), group=f"revision{bit}")
            patch.move(register, "D", value)
            continue
        enable = design.pin_net(register, "SE")
        loaded = patch.gate(f"revision_load{bit}", "and2", tie, patch.functional, group=f"revision{bit}")
        select = patch.gate(f"revision_select{bit}", "or2", enable, revision)
        scan_in = patch.gate(f"revision_bit{bit}", "ao21", enable, design.pin_net(register, "SI"), loaded)
        patch.move(register, "SE", select)
        patch.move(register, "SI", scan_in)

    # command decode of the new addresses 0x0062 to 0x0065
    cmd_a = patch.gate("cmd_high_a", "and4", ca[13], ca[12], ca[11], ca[10])
    cmd_b = patch.gate("cmd_high_b", "and3", ca[9], ca[8], ca[7])
    cmd_65 = patch.gate("cmd_bits65", "nor2", ca[6], ca[5])
    cmd_21 = patch.gate("cmd_bits21", "xor2", ca[2], ca[1])
    cmd_low = patch.gate("cmd_low", "and3", ca[4], ca[3], cmd_21)
    new = patch.gate("cmd_new", "and4", cmd_a, cmd_b, cmd_65, cmd_low)
    old = patch.gate("cmd_old", "inv", new)
    is_write = patch.gate("cmd_write", "inv", write)

    # kind and action of the request: a new address reads (kind 1, action 1) or is written
    # (kind 0, action 0), where it was unmapped (kind 3, action 0)
    def entry_registers(bit):
        return [design.register(f"u_cfg.g_entry[{entry}].stored_request[{bit}]") for entry in range(8)]

    def insert(bit, plain, inverted):
        root, polarity = broadcast_root(design, entry_registers(bit), "D")
        loads = list(design.loads[root])
        net = plain(root) if polarity == 0 else inverted(root)
        for load, pin in loads:
            patch.move(load, pin, net)

    insert(39, lambda root: patch.gate("kind1", "and2", root, old),
           lambda root: patch.gate("kind1", "or2", root, new))
    new_write_n = patch.gate("cmd_new_write_n", "nand2", new, is_write)
    insert(38, lambda root: patch.gate("kind0", "and2", root, new_write_n),
           lambda root: patch.gate("kind0", "or2", root, patch.gate("cmd_new_write", "inv", new_write_n)))
    insert(16, lambda root: patch.gate("action0", "ao21", new, write, root),
           lambda root: patch.gate("action0", "oa21", old, is_write, root))

    # taps whose net the events' gates did not read
    read = {net for gate in patch.gates for net in gate["inputs"].values()}
    unused = {tap for tap in patch.taps.values() if tap not in read}
    patch.gates = [gate for gate in patch.gates if gate["output"] not in unused]
    return patch


def mean(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def read_spares(path):
    spares = {}
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        name, master, x, y, group = line.split()[:5]
        kind = name.split("_")[2]
        spares[name] = {"master": master, "kind": kind, "at": (float(x), float(y)), "group": group}
    return spares


def map_spares(design, patch, spares):
    """nearest free spare for each gate, after the gates settle between their fixed pins"""
    gates = {gate["output"]: gate for gate in patch.gates}
    loads_of = {}
    for gate in patch.gates:
        for net in gate["inputs"].values():
            loads_of.setdefault(net, []).append(gate["name"])
    moved_to = {}
    for inst, pin, old, net in patch.moves:
        moved_to.setdefault(net, []).append(inst)
    fixed = {}
    for gate in patch.gates:
        points = []
        for net in gate["inputs"].values():
            if net not in gates:
                points.append(design.position[design.drivers[net][0]])
        for inst in moved_to.get(gate["output"], []):
            points.append(design.position[inst])
        fixed[gate["name"]] = points
    # a buffer that drives a long new wire stands at its source
    place = {}
    for gate in patch.gates:
        if gate["near_input"]:
            place[gate["name"]] = design.position[design.drivers[next(iter(gate["inputs"].values()))][0]]
    for _ in range(40):
        for gate in patch.gates:
            if gate["near_input"]:
                continue
            points = list(fixed[gate["name"]])
            for net in gate["inputs"].values():
                if net in gates and gates[net]["name"] in place and not (gates[net]["near_input"] or gates[net]["midway"]):
                    points.append(place[gates[net]["name"]])
            for other in loads_of.get(gate["output"], []):
                if other in place:
                    points.append(place[other])
            if points:
                place[gate["name"]] = mean(points)
    # a repeater halves the way from its driver to the centre of its loads
    for gate in patch.gates:
        if gate["midway"]:
            source = next(iter(gate["inputs"].values()))
            start = place[gates[source]["name"]] if source in gates else design.position[design.drivers[source][0]]
            ends = [place[other] for other in loads_of.get(gate["output"], []) if other in place]
            if ends:
                end = mean(ends)
                place[gate["name"]] = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
    free = dict(spares)
    choice = {}
    used_groups = set()
    # the REVISION bits first, each in a group of its own that keeps both tie polarities
    for bit in range(4):
        gate = next(item for item in patch.gates if item["name"] == f"revision_bit{bit}")
        tie = next(item for item in patch.gates if item["name"] == f"revision_tie{bit}")
        candidates = []
        for name, spare in free.items():
            if spare["kind"] != "ao21" or spare["group"] in used_groups:
                continue
            group = [other for other, item in free.items() if item["group"] == spare["group"]]
            ties = {kind: [other for other in group if free[other]["kind"] == kind] for kind in ("tiehi", "tielo")}
            if ties["tiehi"] and ties["tielo"]:
                candidates.append((distance(spare["at"], place[gate["name"]]), name, ties[tie["kind"]][0]))
        if not candidates:
            raise PatchError(f"no group holds a free AND-OR gate and both tie cells for REVISION bit {bit}")
        _, name, tie_name = min(candidates)
        choice[gate["name"]] = name
        choice[tie["name"]] = tie_name
        used_groups.add(free[name]["group"])
        del free[name]
        del free[tie_name]
    # keep the other tie cells of those groups for a later revision of the bits
    reserved = {name for name, spare in free.items() if spare["group"] in used_groups and spare["kind"] in ("tiehi", "tielo")}
    # A group gives at most GROUP_SHARE of its cells to one change, so that the new wires of a
    # dense cone spread over neighbouring groups instead of crowding one.
    used = {}
    for name in choice.values():
        used[spares[name]["group"]] = used.get(spares[name]["group"], 0) + 1
    # Taps of the change's own go first, so that the cap has not yet filled the groups beside
    # their registers.
    order = sorted((gate for gate in patch.gates if gate["name"] not in choice),
                   key=lambda gate: (not (patch.tapped and gate["near_input"]), -len(fixed[gate["name"]])))
    for gate in order:
        at = place.get(gate["name"])
        options = [(distance(spare["at"], at) if at else 0.0, name) for name, spare in free.items()
                   if spare["kind"] == gate["kind"] and name not in reserved and used.get(spare["group"], 0) < GROUP_SHARE]
        if not options:
            raise PatchError(f"no free spare of kind {gate['kind']} for {gate['name']}")
        _, name = min(options)
        choice[gate["name"]] = name
        used[free[name]["group"]] = used.get(free[name]["group"], 0) + 1
        del free[name]
    return choice, place, reserved


def tcl_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--avoid", help="spares that an earlier round of routing could not reach")
    parser.add_argument("--tapped-address", action="store_true", help="the decode reads the address through cells of its own")
    parser.add_argument("--revision-through-scan", action="store_true", help="REVISION's bits load through their scan multiplexers")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        design = Design(Netlist(args.netlist, masters), masters, args.def_path)
        design.functions = read_functions(args.liberty)
        patch = build(design, args.def_path, args.tapped_address, args.revision_through_scan)
        spares = read_spares(args.spares)
        if args.avoid:
            for name in open(args.avoid).read().split():
                spares.pop(name, None)
        for name in spares:
            if name not in design.cells:
                raise PatchError(f"spare {name} is not in the netlist")
        choice, place, reserved = map_spares(design, patch, spares)
    except (NetlistError, PatchError, KeyError) as error:
        print(f"metal patch: {error}", file=sys.stderr)
        sys.exit(1)

    # one record a line: 'use SPARE NET' ties the spare's output to a new net, 'pin INST PIN NET'
    # connects a pin, 'tie SPARE PIN' is the spare input's old tie
    lines = []
    report = []
    for gate in patch.gates:
        spare = choice[gate["name"]]
        pins, output = KINDS[gate["kind"]]
        lines.append(f"net {gate['output']}")
    for gate in patch.gates:
        spare = choice[gate["name"]]
        pins, output = KINDS[gate["kind"]]
        lines.append(f"pin {spare} {output} {gate['output']}")
        for pin, net in gate["inputs"].items():
            lines.append(f"pin {spare} {pin} {net}")
        at = spares[spare]["at"]
        ideal = place.get(gate["name"], at)
        report.append(f"{gate['name']:22s} {gate['kind']:6s} {spare:28s} {at[0]:7.1f} {at[1]:6.1f}  "
                      f"{distance(at, ideal):5.1f} um from its pins' centre")
    for inst, pin, old, net in patch.moves:
        lines.append(f"pin {inst} {pin} {net}")
        report.append(f"move {inst}/{pin}: {old} -> {net}")
    report.append(f"gates {len(patch.gates)}, pins moved {len(patch.moves)}, tie cells kept for later revisions "
                  f"{' '.join(sorted(reserved))}")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    kinds = {}
    for gate in patch.gates:
        kinds[gate["kind"]] = kinds.get(gate["kind"], 0) + 1
    print("metal patch: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    print(f"metal patch: {len(patch.gates)} spares used, {len(patch.moves)} pins moved")


if __name__ == "__main__":
    main()
