import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--power-netlist", required=True)
parser.add_argument("--liberty", nargs=3, action="append", default=[], metavar=("MODE", "CORNER", "FILE"))
parser.add_argument("--sdc", nargs=2, action="append", default=[], metavar=("MODE", "LOG"),
                    help="log of a layout session that read the mode's constraints on the netlist")
arguments = parser.parse_args()

failures = 0


def result(key, passed, detail):
    global failures
    print(f"check: {'pass' if passed else 'FAIL'}  {key}: {detail}")
    if not passed:
        failures += 1


def finish():
    print(f"check: {failures} failed")
    sys.exit(1 if failures else 0)


class Unparsed(Exception):
    pass


def listed(names, limit=6):
    names = sorted(names)
    return ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


# ports of the top module: name -> (direction, width)
def read_rtl(path):
    text = open(path).read()
    header = re.search(rf"module\s+{arguments.top}\b.*?\)\s*\((.*?)\);", text, re.S)
    if not header:
        raise Unparsed(f"no port list of {arguments.top}")
    ports = {}
    for number, line in enumerate(header.group(1).split("\n"), 1):
        line = line.split("//")[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"(input|output)\s+(?:logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+),?", line)
        if not match:
            raise Unparsed(f"port line {number}: {line}")
        direction, high, low, name = match.groups()
        ports[name] = (direction, abs(int(high) - int(low)) + 1 if high else 1)
    return ports


def bits(ports):
    for name, (direction, width) in ports.items():
        if width == 1:
            yield name, direction
        else:
            for bit in range(width):
                yield f"{name}[{bit}]", direction


# how one view's pins, as name -> direction, differ from another's
def differences(pins, reference, label):
    missing = [name for name in reference if name not in pins]
    extra = [name for name in pins if name not in reference]
    wrong = [name for name in pins if name in reference and pins[name] != reference[name]]
    return ([f"missing against the {label}: {listed(missing)}"] if missing else []) \
        + ([f"not in the {label}: {listed(extra)}"] if extra else []) \
        + ([f"direction differs from the {label}: {listed(wrong)}"] if wrong else [])


# ports of the top module in a flat Verilog netlist, one bit a name
def read_netlist(path):
    header = None
    order = None
    ports = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.split("//")[0].strip()
            if order is None:
                if header is None and re.match(rf"module\s+{re.escape(arguments.top)}\b", line):
                    header = ""
                if header is not None:
                    header += " " + line
                    if line.endswith(";"):
                        match = re.fullmatch(rf"\s*module\s+{re.escape(arguments.top)}\s*\((.*)\)\s*;", header, re.S)
                        if not match:
                            raise Unparsed(f"line {number}: no port list of {arguments.top}")
                        order = [name.strip() for name in match.group(1).split(",") if name.strip()]
                continue
            if not line:
                continue
            match = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
            if not match:
                break
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    if order is None:
        raise Unparsed(f"no module {arguments.top}")
    declared = {name.split("[")[0] for name in ports}
    if set(order) != declared:
        raise Unparsed(f"port list and declarations differ in {listed(set(order) ^ declared)}")
    return ports


# the top cell's box in um, and the names of every top cell
def read_gds(path):
    try:
        import klayout.db
    except ImportError as error:
        raise Unparsed(f"no KLayout module to read it ({error})")
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unparsed(str(error).splitlines()[0])
    cell = layout.cell(arguments.top)
    if cell is None:
        raise Unparsed(f"no cell {arguments.top}")
    box = cell.dbbox()
    return (box.left, box.bottom, box.right, box.top), [top.name for top in layout.top_cells()]


# a layout session that read a mode's constraints on the netlist: the messages of read_sdc
# between its two lines, and the clocks it defined
UNMATCHED = re.compile(r"(WARNING|ERROR).*(not found|does nothing|matches nothing)")


def read_sdc_log(path):
    lines = open(path, errors="replace").read().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("sdc: messages of ")]
    ends = [index for index, line in enumerate(lines) if line.startswith("sdc: read ")]
    if not starts or not ends or ends[-1] < starts[-1]:
        raise Unparsed("the session ended before it had read the constraints" if lines else "the session printed nothing")
    match = re.fullmatch(r"sdc: read (\S+) on (\S+), clocks ?(.*)", lines[ends[-1]])
    if not match:
        raise Unparsed(f"unread line: {lines[ends[-1]]}")
    messages = lines[starts[-1] + 1:ends[-1]]
    return {"sdc": match.group(1), "netlist": match.group(2), "clocks": match.group(3).split(),
            "unmatched": [line.strip() for line in messages if UNMATCHED.search(line)],
            "errors": [line for line in lines if line.startswith(("sdc: error", "sdc: session"))]}


# die and pins of the final DEF, and the extent of the signal wires on each layer
def read_def(path):
    die = None
    units = None
    pins = {}
    wires = {}
    section = None
    pin = None
    layer = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = tuple(int(value) for value in re.findall(r"-?\d+", line))
            elif words[0] in ("PINS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1].replace("\\", "")}
                    pins[pin["name"]] = pin
                if "LAYER" in words:
                    shape = [int(value) for value in re.findall(r"-?\d+", line.split("LAYER", 1)[1].split(None, 1)[1])]
                    pin["layer"] = words[words.index("LAYER") + 1]
                    pin["shape"] = shape
                if "FIXED" in words or "PLACED" in words:
                    at = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                    pin["at"] = (int(at.group(1)), int(at.group(2)))
                    pin["orientation"] = at.group(3)
            elif section == "NETS":
                match = re.search(r"(?:ROUTED|NEW)\s+(\S+)", line)
                if not match:
                    continue
                layer = match.group(1)
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", line)
                box = wires.setdefault(layer, [None, None, None, None])
                x = y = None
                for px, py in points[:2]:
                    x = x if px == "*" else int(px)
                    y = y if py == "*" else int(py)
                    if x is None or y is None:
                        continue
                    box[0] = x if box[0] is None else min(box[0], x)
                    box[1] = y if box[1] is None else min(box[1], y)
                    box[2] = x if box[2] is None else max(box[2], x)
                    box[3] = y if box[3] is None else max(box[3], y)
    if die is None or len(die) != 4 or units is None:
        raise Unparsed("no DIEAREA with its units")
    return die, pins, wires, units


# the block's LEF: size, pins with layer and shapes, obstructions by layer
def read_lef(path):
    macro = None
    size = None
    pins = {}
    obstructions = {}
    context = []
    current = None
    layer = None
    keywords_outside = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "UNITS", "DATABASE", "VIA",
                        "VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET",
                        "PATTERN", "RECT", "LAYER", "RESISTANCE", "END", "PROPERTYDEFINITIONS"}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            where = context[-1] if context else None
            if keyword == "MACRO":
                macro = words[1]
                context.append("MACRO")
            elif where == "MACRO" and keyword in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                pass
            elif where == "MACRO" and keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif where == "MACRO" and keyword == "PIN":
                current = pins.setdefault(words[1], {"direction": None, "use": None, "shapes": []})
                context.append("PIN")
            elif where == "MACRO" and keyword == "OBS":
                context.append("OBS")
            elif where == "PIN" and keyword in ("DIRECTION", "USE"):
                current[keyword.lower()] = words[1]
            elif where == "PIN" and keyword in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL"):
                pass
            elif where == "PIN" and keyword == "PORT":
                context.append("PORT")
            elif where in ("PORT", "OBS") and keyword == "LAYER":
                layer = words[1]
            elif where in ("PORT", "OBS") and keyword == "RECT":
                rectangle = tuple(float(value) for value in words[1:5])
                if where == "PORT":
                    current["shapes"].append((layer, rectangle))
                else:
                    obstructions.setdefault(layer, []).append(rectangle)
            elif where in ("PORT", "OBS") and keyword in ("VIA", "POLYGON", "WIDTH"):
                if keyword == "VIA" and where == "PORT":
                    current["shapes"].append(("VIA", None))
            elif where in ("PORT", "OBS", "PIN") and keyword == "END":
                context.pop()
            elif where == "MACRO" and keyword == "END":
                context.pop()
            elif where is None and keyword == "UNITS":
                context.append("UNITS")
            elif where == "UNITS" and keyword == "DATABASE":
                pass
            elif where == "UNITS" and keyword == "END":
                context.pop()
            elif where is None and keyword in keywords_outside:
                pass
            else:
                raise Unparsed(f"line {number}: {line.strip()}")
    if macro is None or size is None:
        raise Unparsed("no MACRO with a SIZE")
    return macro, size, pins, obstructions


# Liberty as nested groups: (kind, arguments, attributes, children)
def read_liberty(path):
    text = open(path).read()
    token = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = token.match(text, position)
        if not match:
            raise Unparsed(f"line {line}: {text[position:position + 40]!r}")
        value = match.group(0)
        if not (value.isspace() or value.startswith("/*") or value == "\\\n"):
            tokens.append((value, line))
        line += value.count("\n")
        position = match.end()

    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise Unparsed("unexpected end of file")
        value, line = tokens[index]
        if expected is not None and value != expected:
            raise Unparsed(f"line {line}: '{expected}' expected, '{value}' found")
        index += 1
        return value

    def statements():
        attributes = {}
        children = []
        while index < len(tokens) and tokens[index][0] != "}":
            name = take()
            if re.fullmatch(r"[(){}:;,]", name):
                raise Unparsed(f"line {tokens[index - 1][1]}: '{name}' where a name belongs")
            if tokens[index][0] == ":":
                take(":")
                value = take()
                while tokens[index][0] != ";":
                    value += " " + take()
                take(";")
                attributes[name] = value.strip('"')
                continue
            take("(")
            values = []
            while tokens[index][0] != ")":
                value = take()
                if value != ",":
                    values.append(value.strip('"'))
            take(")")
            if tokens[index][0] == "{":
                take("{")
                child_attributes, child_children = statements()
                take("}")
                children.append((name, values, child_attributes, child_children))
            else:
                take(";")
                attributes.setdefault(name, []).append(values)
        return attributes, children

    attributes, children = statements()
    if index != len(tokens) or len(children) != 1 or children[0][0] != "library":
        raise Unparsed("not one library group")
    return children[0]


def numbers(values):
    return [float(value) for entry in values for value in entry.split(",")]


def table_at(group, templates, slew, load):
    attributes = group[2]
    template = templates.get(group[1][0], {}) if group[1] else {}
    values = numbers(attributes["values"][0])
    axes = []
    for number in (1, 2):
        key = f"index_{number}"
        variable = template.get(f"variable_{number}")
        if variable is None:
            break
        points = numbers((attributes.get(key) or template[key])[0])
        axes.append((variable, points))
    point = []
    for variable, points in axes:
        point.append(load if "capacitance" in variable else slew)

    def interpolate(points, at):
        if len(points) == 1:
            return 0, 0, 0.0
        lower = max(0, min(len(points) - 2, sum(1 for value in points if value <= at) - 1))
        return lower, lower + 1, (at - points[lower]) / (points[lower + 1] - points[lower])

    if not axes:
        return values[0]
    if len(axes) == 1:
        low, high, share = interpolate(axes[0][1], point[0])
        return values[low] + share * (values[high] - values[low])
    columns = len(axes[1][1])
    row_low, row_high, row_share = interpolate(axes[0][1], point[0])
    column_low, column_high, column_share = interpolate(axes[1][1], point[1])

    def at(row, column):
        return values[row * columns + column]

    low = at(row_low, column_low) + column_share * (at(row_low, column_high) - at(row_low, column_low))
    high = at(row_high, column_low) + column_share * (at(row_high, column_high) - at(row_high, column_low))
    return low + row_share * (high - low)


# the edge that each port enters by
def expected_edge(name):
    if name.startswith(("rc_valid", "rc_data")):
        return "west"
    if name.startswith("bm_"):
        return "east"
    if name.startswith(("scan_in", "scan_out", "scan_en", "test_mode")):
        return "south"
    return "north"


def edge_of(rectangle, width, height):
    left, bottom, right, top = rectangle
    sides = []
    if abs(left) < 1e-6:
        sides.append("west")
    if abs(right - width) < 1e-6:
        sides.append("east")
    if abs(bottom) < 1e-6:
        sides.append("south")
    if abs(top - height) < 1e-6:
        sides.append("north")
    return sides


def load(key, reader, path, *extra):
    if not os.path.isfile(path):
        result(key, False, f"no file {path}")
        return None
    try:
        return reader(path, *extra)
    except Unparsed as error:
        result(key, False, f"{path}: {error}")
    except (ValueError, IndexError, KeyError) as error:
        result(key, False, f"{path}: unreadable ({error})")
    return None


ports = load("rtl", read_rtl, arguments.rtl)
def_view = load("def", read_def, arguments.def_file)
lef_view = load("lef", read_lef, arguments.lef)
if ports is None or def_view is None:
    finish()
port_bits = dict(bits(ports))

# LEF against the RTL and the DEF
die, def_pins, wires, scale = def_view
if lef_view is not None:
    macro, size, lef_pins, obstructions = lef_view
    def_size = ((die[2] - die[0]) / scale, (die[3] - die[1]) / scale)
    result("lef_size", macro == arguments.top and size == def_size,
           f"{macro} {size[0]} x {size[1]} um, DEF die {def_size[0]} x {def_size[1]} um")

    missing = [name for name in port_bits if name not in lef_pins]
    wrong = [name for name, direction in port_bits.items()
             if name in lef_pins and (lef_pins[name]["direction"] or "").lower() != direction]
    extra = [name for name, pin in lef_pins.items() if name not in port_bits and pin["use"] not in ("POWER", "GROUND")]
    result("lef_pins", not missing and not wrong and not extra,
           f"{len(port_bits) - len(missing)} of {len(port_bits)} ports"
           + (f", missing {listed(missing)}" if missing else "")
           + (f", wrong direction {listed(wrong)}" if wrong else "")
           + (f", not in the RTL {listed(extra)}" if extra else ""))

    misplaced = []
    for name in port_bits:
        if name not in lef_pins:
            continue
        shapes = [shape for shape in lef_pins[name]["shapes"] if shape[0] != "VIA"]
        pin = def_pins.get(name)
        if pin is None or "at" not in pin or pin.get("orientation") != "N" or len(shapes) != 1:
            misplaced.append(f"{name} (not one shape, or not placed N in the DEF)")
            continue
        x, y = pin["at"]
        shape = pin["shape"]
        placed = tuple(round(value / scale, 4) for value in (x + shape[0], y + shape[1], x + shape[2], y + shape[3]))
        layer, rectangle = shapes[0]
        rectangle = tuple(round(value, 4) for value in rectangle)
        sides = edge_of(rectangle, *size)
        if layer != pin["layer"] or rectangle != placed or expected_edge(name) not in sides:
            misplaced.append(f"{name} {layer} {rectangle} on {'/'.join(sides) or 'no edge'}, DEF {pin['layer']} {placed}")
    layers = sorted({shape[0] for name in port_bits if name in lef_pins for shape in lef_pins[name]["shapes"]})
    result("lef_pin_places", not misplaced,
           f"{len(port_bits) - len(misplaced)} pins on the DEF's layer and place and on their edge, layers {' '.join(layers)}"
           + (f"; off: {'; '.join(misplaced[:4])}" + (f" and {len(misplaced) - 4} more" if len(misplaced) > 4 else "")
              if misplaced else ""))

    supplies = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    top_layers = {name: sorted({shape[0] for shape in pin["shapes"]} - {"VIA"}) for name, pin in supplies.items()}
    result("lef_supplies", {pin["use"] for pin in supplies.values()} == {"POWER", "GROUND"}
           and all("M9" in layers for layers in top_layers.values()),
           ", ".join(f"{name} {supplies[name]['use']} on {' '.join(layers)}" for name, layers in sorted(top_layers.items()))
           or "no supply pins")

    uncovered = []
    for layer, box in sorted(wires.items()):
        if None in box:
            continue
        wire_box = tuple(value / scale for value in box)
        covering = obstructions.get(layer, [])
        if not covering or not (min(r[0] for r in covering) <= wire_box[0] and min(r[1] for r in covering) <= wire_box[1]
                                and max(r[2] for r in covering) >= wire_box[2] and max(r[3] for r in covering) >= wire_box[3]):
            uncovered.append(f"{layer} wires {wire_box[0]:.1f},{wire_box[1]:.1f} to {wire_box[2]:.1f},{wire_box[3]:.1f}")
    routed = sorted(layer for layer, box in wires.items() if None not in box)
    result("lef_obstructions", bool(routed) and not uncovered,
           f"the obstructions of {' '.join(routed)} span the extent of the signal wires on each"
           if not uncovered else "; ".join(uncovered))

# GDS top cell against the DEF die and the LEF size
gds_view = load("gds_box", read_gds, arguments.gds)
if gds_view is not None:
    box, tops = gds_view
    box = tuple(round(value, 4) for value in box)
    die_box = tuple(round(value / scale, 4) for value in die)
    gds_size = (round(box[2] - box[0], 4), round(box[3] - box[1], 4))
    lef_size = lef_view[1] if lef_view is not None else None
    result("gds_box", box == die_box and gds_size == lef_size and arguments.top in tops,
           f"{arguments.top} from {box[0]:g}, {box[1]:g} to {box[2]:g}, {box[3]:g} um, DEF die "
           f"{die_box[0]:g}, {die_box[1]:g} to {die_box[2]:g}, {die_box[3]:g} um, "
           + (f"LEF {lef_size[0]:g} x {lef_size[1]:g} um" if lef_size else "no LEF to compare")
           + ("" if arguments.top in tops else f", and {arguments.top} is not a top cell"))
    others = sorted(name for name in tops if name != arguments.top)
    result("gds_top_cells", arguments.top in tops and not others,
           f"{arguments.top} is the only top cell" if not others
           else f"{len(others)} other top cells: {' '.join(others[:5])}")

# netlists against the RTL and the LEF; only the one with supplies has VDD and VSS as ports
lef_signals = {}
lef_supplies = []
if lef_view is not None:
    lef_signals = {name: (pin["direction"] or "").lower() for name, pin in lef_view[2].items()
                   if pin["use"] not in ("POWER", "GROUND")}
    lef_supplies = sorted(name for name, pin in lef_view[2].items() if pin["use"] in ("POWER", "GROUND"))
for key, path, supplied in (("netlist_ports", arguments.netlist, False),
                            ("power_netlist_ports", arguments.power_netlist, True)):
    netlist_ports = load(key, read_netlist, path)
    if netlist_ports is None:
        continue
    signals = {name: direction for name, direction in netlist_ports.items() if direction != "inout"}
    inouts = sorted(name for name, direction in netlist_ports.items() if direction == "inout")
    problems = differences(signals, port_bits, "RTL")
    problems += differences(signals, lef_signals, "LEF") if lef_view is not None else ["no LEF to compare"]
    if inouts != (lef_supplies if supplied else []):
        problems.append(f"supply ports {' '.join(inouts) or 'none'}, LEF supply pins {' '.join(lef_supplies) or 'none'}")
    result(key, not problems, f"{path}: {len(signals)} signal ports"
           + (f" and supplies {' '.join(inouts)}" if inouts else "")
           + (", " + "; ".join(problems) if problems else " equal to the RTL's and the LEF's"))

# Liberty models: ports, operating point, arcs against each port's own clock, pins against the LEF
corner_voltage = {"ss": 0.63, "ff": 0.77}
clock_to_output = {}
for mode, corner, path in arguments.liberty:
    key = f"{mode}_{corner}"
    library = load(f"liberty_{key}", read_liberty, path)
    if library is None:
        continue
    kind, names, attributes, children = library
    templates = {child[1][0]: child[2] for child in children if child[0] == "lu_table_template"}
    cells = [child for child in children if child[0] == "cell" and child[1] == [arguments.top]]
    if len(cells) != 1:
        result(f"liberty_{key}", False, f"{path}: no cell {arguments.top}")
        continue
    cell = cells[0]
    voltage = float(attributes.get("nom_voltage", "nan"))
    area = float(cell[2].get("area", "nan"))
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / scale ** 2
    result(f"liberty_corner_{key}", abs(voltage - corner_voltage.get(corner, -1)) < 1e-6
           and attributes.get("time_unit") == "1ps" and abs(area - die_area) < 0.01,
           f"{names[0]}, {voltage} V, {attributes.get('nom_temperature')} C, time unit {attributes.get('time_unit')}, "
           f"area {area:.1f} um2 (die {die_area:.1f} um2)")

    found = {}
    widths = {}
    for child in cell[3]:
        if child[0] == "pin":
            found[child[1][0]] = child
        elif child[0] == "bus":
            widths[child[1][0]] = (child[2].get("direction"), [grandchild for grandchild in child[3] if grandchild[0] == "pin"])
            for grandchild in child[3]:
                if grandchild[0] == "pin":
                    found[grandchild[1][0]] = grandchild
    bad = []
    for name, (direction, width) in ports.items():
        if width == 1:
            pin = found.get(name)
            if pin is None or pin[2].get("direction") != direction:
                bad.append(name)
        else:
            bus = widths.get(name)
            if bus is None or bus[0] != direction or len(bus[1]) != width \
                    or any(f"{name}[{bit}]" not in found for bit in range(width)):
                bad.append(f"{name}[{width - 1}:0]")
    model_pins = {name: pin[2].get("direction") for name, pin in found.items()}
    against_lef = differences(model_pins, lef_signals, "LEF") if lef_view is not None else ["no LEF to compare"]
    result(f"liberty_ports_{key}", not bad and not against_lef,
           f"{len(ports) - len(bad)} of {len(ports)} ports ({len(port_bits)} bits) with their direction and width"
           + (f", wrong or missing {listed(bad)}" if bad else "")
           + (f"; {'; '.join(against_lef)}" if against_lef else f", {len(model_pins)} pins as in the LEF"))

    def arcs(name):
        pin = found.get(name)
        if pin is None:
            return []
        return [(timing[2].get("related_pin"), timing[2].get("timing_type"), "sdf_cond" in timing[2], timing)
                for timing in pin[3] if timing[0] == "timing"]

    # each clocked port and the clock it must be timed against, in this mode
    if mode == "func":
        clocked = {name: "rc_clk" for name in port_bits if name.startswith(("rc_valid", "rc_data"))}
        clocked.update({name: "clk" for name in port_bits if name.startswith("bm_")})
        clocks = ["clk", "rc_clk"]
    else:
        clocked = {name: f"scan_clk{int(re.search(r'[0-9]+', name).group(0)) // 6}" for name in port_bits
                   if name.startswith(("scan_in[", "scan_out["))}
        clocks = [f"scan_clk{phase}" for phase in range(4)]
    untimed = []
    for name, clock in sorted(clocked.items()):
        types = {arc[1] for arc in arcs(name) if arc[0] == clock}
        needed = {"rising_edge"} if port_bits[name] == "output" else {"setup_rising", "hold_rising"}
        if not needed <= types:
            untimed.append(f"{name} against {clock}")
        for related, kind, early, timing in arcs(name):
            if kind == "rising_edge" and related == clock:
                delays = [table_at(group, templates, 0.0, 10.0) for group in timing[3] if group[0] in ("cell_rise", "cell_fall")]
                if delays:
                    clock_to_output.setdefault(mode, {}).setdefault(corner, {})[(name, clock, early)] = max(delays)
    result(f"liberty_arcs_{key}", bool(clocked) and not untimed,
           f"{len(clocked) - len(untimed)} of {len(clocked)} clocked ports have their checks or clock-to-output against their own clock"
           + (f", missing {listed(untimed)}" if untimed else ""))

    trees = []
    for clock in clocks:
        pin = found.get(clock)
        kinds = {arc[1] for arc in arcs(clock)}
        if pin is None or pin[2].get("clock") != "true" or "max_clock_tree_path" not in kinds:
            trees.append(f"{clock} has no clock tree arc")
            continue
        latest = max(table_at(group, templates, 0.0, 0.0) for arc in arcs(clock) if arc[1] == "max_clock_tree_path"
                     for group in arc[3][3] if group[0] in ("cell_rise", "cell_fall"))
        trees.append(f"{clock} {latest:.1f} ps")
    result(f"liberty_clocks_{key}", not any("no clock" in tree for tree in trees),
           "insertion delay at 0 ps clock slew: " + ", ".join(trees))

# the fast model must be faster on every clock-to-output arc, at 0 ps clock slew and 10 fF
for mode, corners in sorted(clock_to_output.items()):
    if set(corners) != {"ss", "ff"}:
        continue
    slow, fast = corners["ss"], corners["ff"]
    shared = sorted(set(slow) & set(fast))
    slower = [arc for arc in shared if fast[arc] >= slow[arc]]
    if not shared:
        result(f"ff_below_ss_{mode}", False, "no clock-to-output arc in both corners")
        continue
    ratio, arc = max((fast[arc] / slow[arc], arc) for arc in shared)
    sample = next((arc for arc in shared if arc[0] in ("bm_valid", "scan_out[0]") and not arc[2]), arc)
    result(f"ff_below_ss_{mode}", not slower and len(shared) == len(slow) == len(fast),
           f"{len(shared) - len(slower)} of {len(shared)} clock-to-output arcs faster at FF, largest FF/SS {ratio:.2f} "
           f"({arc[0]} from {arc[1]}, {'early' if arc[2] else 'late'}); {sample[0]} from {sample[1]}, late: "
           f"SS {slow[sample]:.1f} ps, FF {fast[sample]:.1f} ps"
           + (f"; not faster: {listed(f'{a[0]} from {a[1]} ' + ('early' if a[2] else 'late') for a in slower)}" if slower else ""))

for mode in sorted({mode for mode, corner, path in arguments.liberty}):
    if mode not in clock_to_output or set(clock_to_output[mode]) != {"ss", "ff"}:
        result(f"ff_below_ss_{mode}", False, "both corners' models are needed to compare them")

# each mode's constraints as read on the netlist: no pattern without an object, and the
# mode's own clocks
mode_clocks = {"func": ["clk", "rc_clk"], "shift": [f"scan_clk{phase}" for phase in range(4)]}
sdc_logs = dict(arguments.sdc)
for mode, clocks in mode_clocks.items():
    if mode not in sdc_logs:
        result(f"sdc_{mode}", False, "no session log given")
        continue
    session = load(f"sdc_{mode}", read_sdc_log, sdc_logs[mode])
    if session is None:
        continue
    problems = [f"{len(session['unmatched'])} warnings: {'; '.join(session['unmatched'][:3])}"] if session["unmatched"] else []
    problems += session["errors"][:2]
    if session["clocks"] != clocks:
        problems.append(f"clocks {' '.join(session['clocks']) or 'none'}, {' '.join(clocks)} expected")
    result(f"sdc_{mode}", not problems, f"{session['sdc']} on {session['netlist']}: "
           + ("; ".join(problems) if problems else f"every object found, clocks {' '.join(clocks)}"))

finish()
