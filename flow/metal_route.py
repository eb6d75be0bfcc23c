#!/usr/bin/env python3
"""Scratch layout for routing a metal revision's nets, and the splice of their wiring back."""
import argparse
import os
import re
import sys

WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
NAME = re.compile(r"\s*- (\S+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)")


def sections(lines):
    """line ranges of the SPECIALNETS and NETS sections"""
    marks = {}
    for index, line in enumerate(lines):
        for key in ("SPECIALNETS", "END SPECIALNETS", "NETS", "END NETS"):
            if line.startswith(key + " ") or line.rstrip() == key:
                marks.setdefault(key, index)
    for key in ("SPECIALNETS", "END SPECIALNETS", "NETS", "END NETS"):
        if key not in marks:
            raise SystemExit(f"metal route: no {key} section")
    return marks


def nets(lines, start, end):
    """each net's name, its lines from '-' to ';', in order"""
    found = []
    index = start
    while index < end:
        match = NAME.match(lines[index])
        if not match:
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        found.append((match.group(1), first, index + 1))
        index += 1
    return found


def split_net(text):
    """the net's header (name, pins, properties) and its routing text"""
    position = text.find("+ ROUTED")
    if position < 0:
        return text.rstrip().rstrip(";").rstrip(), ""
    header = text[:position].rstrip()
    return header, text[position + len("+ ROUTED"):].rstrip().rstrip(";").rstrip()


def layer_number(piece):
    """the highest layer a piece of wiring touches: its metal, or the upper metal of its via"""
    words = piece.split()
    number = int(words[0][1:])
    via = re.search(r"\)\s+[Vv][Ii][Aa](\d)(\d)\w*\s*$", piece)
    if via:
        number = max(number, int(via.group(2)))
    return number


def split_layers(routing, held_from):
    """pieces of wiring below the first held metal, and those on or above it"""
    lower, upper = [], []
    for piece in re.split(r"\bNEW\b", routing):
        piece = " ".join(piece.replace("TAPER", " ").split())
        if not piece:
            continue
        (upper if layer_number(piece) >= held_from else lower).append(piece)
    return lower, upper


def special_paths(routing, spacing):
    """regular wiring as special paths of explicit width, with the wire ends drawn out"""
    paths = []
    for piece in re.split(r"\bNEW\b", routing):
        words = piece.replace("TAPER", " ").split()
        if not words:
            continue
        layer = words[0]
        body = " ".join(words[1:])
        points = []
        last = None
        for match in POINT.finditer(body):
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            points.append((x, y))
            last = (x, y)
        rect = re.search(r"RECT \(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", body)
        via = re.search(r"\)\s+([A-Za-z]\w*)\s*$", body)
        width = WIDTH[layer] + 2 * spacing.get(layer, 0)
        half = width // 2
        if rect:
            x, y = points[0]
            x1, y1, x2, y2 = (int(value) for value in rect.groups())
            x1, x2 = x1 - spacing.get(layer, 0), x2 + spacing.get(layer, 0)
            y1, y2 = y1 - spacing.get(layer, 0), y2 + spacing.get(layer, 0)
            # a special wire's width must be even, so an odd patch grows by one unit
            if x2 - x1 >= y2 - y1:
                across = y2 - y1 + (y2 - y1) % 2
                paths.append(f"{layer} {across} ( {x + x1} {y + (y1 + y2) // 2} ) ( {x + x2} * )")
            else:
                across = x2 - x1 + (x2 - x1) % 2
                paths.append(f"{layer} {across} ( {x + (x1 + x2) // 2} {y + y1} ) ( * {y + y2} )")
        elif via and not (via.group(1) == "RECT"):
            x, y = points[0]
            paths.append(f"{layer} {width} ( {x} {y} ) {via.group(1)}")
        elif len(points) >= 2:
            for (xa, ya), (xb, yb) in zip(points, points[1:]):
                if ya == yb:
                    low, high = sorted((xa, xb))
                    paths.append(f"{layer} {width} ( {low - half} {ya} ) ( {high + half} * )")
                elif xa == xb:
                    low, high = sorted((ya, yb))
                    paths.append(f"{layer} {width} ( {xa} {low - half} ) ( * {high + half} )")
                else:
                    raise SystemExit(f"metal route: a diagonal wire in '{piece.strip()}'")
            if via:
                xb, yb = points[-1]
                paths.append(f"{layer} {width} ( {xb} {yb} ) {via.group(1)}")
        elif len(points) == 1:
            x, y = points[0]
            paths.append(f"{layer} {width} ( {x - half} {y} ) ( {x + half} * )")
        else:
            raise SystemExit(f"metal route: cannot read the wire '{piece.strip()}'")
    return paths


def ndr_spacing(lines):
    """extra spacing of each non-default rule over the layer's default, as half-width growth"""
    rules = {}
    current = None
    inside = False
    for line in lines:
        if line.startswith("NONDEFAULTRULES"):
            inside = True
            continue
        if line.startswith("END NONDEFAULTRULES"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match:
            current = match.group(1)
            rules[current] = {}
        match = re.match(r"\s*\+ LAYER (M\d) WIDTH (\d+) SPACING (\d+)", line)
        if match and current:
            layer, width, spacing = match.group(1), int(match.group(2)), int(match.group(3))
            rules[current][layer] = max(0, (spacing - WIDTH[layer]) // 2 + (width - WIDTH[layer]) // 2)
    return rules


def scratch(args):
    lines = open(args.def_path).read().split("\n")
    marks = sections(lines)
    routed = {name.replace("\\", "") for name in open(args.nets).read().split()}
    rules = ndr_spacing(lines)
    special = []
    regular = []
    held = []
    seen = set()
    for name, first, last in nets(lines, marks["NETS"] + 1, marks["END NETS"]):
        text = "\n".join(lines[first:last])
        header, routing = split_net(text)
        plain = name.replace("\\", "")
        if plain in routed:
            seen.add(plain)
            lower, upper = split_layers(routing, args.held_from) if args.keep_wires else (routing, [])
            if args.keep_wires and lower:
                regular.append(header + "\n      + ROUTED " + "\n      NEW ".join(lower) + " ;")
            else:
                regular.append(header + " ;")
            if upper:
                rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
                spacing = rules.get(rule.group(1), {}) if rule else {}
                held.append(plain)
                special.append(f"    - {name}\n      + ROUTED " + "\n      NEW ".join(special_paths(" NEW ".join(upper), spacing)) + " ;")
            continue
        if not routing:
            special.append(header + " ;")
            continue
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
        spacing = rules.get(rule.group(1), {}) if rule else {}
        header = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", header)
        paths = special_paths(routing, spacing)
        special.append(header + "\n      + ROUTED " + "\n      NEW ".join(paths) + " ;")
    missing = routed - seen
    if missing:
        raise SystemExit(f"metal route: {len(missing)} nets to route are not in the layout, such as {sorted(missing)[0]}")
    old_special = lines[marks["SPECIALNETS"] + 1:marks["END SPECIALNETS"]]
    count = int(lines[marks["SPECIALNETS"]].split()[1]) + len(special)
    out = lines[:marks["SPECIALNETS"]]
    out.append(f"SPECIALNETS {count} ;")
    out.extend(old_special)
    out.extend(special)
    out.append("END SPECIALNETS")
    out.append(f"NETS {len(regular)} ;")
    out.extend(regular)
    out.extend(lines[marks["END NETS"]:])
    with open(args.output, "w") as handle:
        handle.write("\n".join(out))
    with open(args.output + ".held", "w") as handle:
        handle.write("\n".join(held) + "\n")
    print(f"metal route: {len(regular)} nets to route, {len(held)} of them with wire on held layers kept as special wiring, "
          f"{len(special) - len(held)} nets held as special wiring")


def splice(args):
    lines = open(args.def_path).read().split("\n")
    marks = sections(lines)
    routed_lines = open(args.routed).read().split("\n")
    routed_marks = sections(routed_lines)
    wiring = {}
    for name, first, last in nets(routed_lines, routed_marks["NETS"] + 1, routed_marks["END NETS"]):
        header, routing = split_net("\n".join(routed_lines[first:last]))
        wiring[name] = routing
    out = lines[:marks["NETS"] + 1]
    replaced = 0
    cursor = marks["NETS"] + 1
    for name, first, last in nets(lines, marks["NETS"] + 1, marks["END NETS"]):
        out.extend(lines[cursor:first])
        cursor = last
        if name not in wiring:
            out.extend(lines[first:last])
            continue
        header, _ = split_net("\n".join(lines[first:last]))
        if wiring[name]:
            out.append(header + "\n      + ROUTED " + wiring[name].strip() + " ;")
        else:
            out.append(header + " ;")
        replaced += 1
        del wiring[name]
    out.extend(lines[cursor:])
    if wiring:
        raise SystemExit(f"metal route: {len(wiring)} routed nets are not in the layout, such as {sorted(wiring)[0]}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(out))
    print(f"metal route: wiring of {replaced} nets spliced into the layout")


def violations(args):
    """the router's violations that touch a net of the revision; the others lie between held
    wires of the scratch layout, whose own widths and spacings the check there does not read"""
    routed = {name.replace("\\", "") for name in open(args.nets).read().split()}
    text = open(args.drc).read()
    found = 0
    kept = []
    for block in re.split(r"(?=violation type:)", text):
        if not block.startswith("violation type:"):
            continue
        sources = {name.replace("\\", "") for name in re.findall(r"net:(\S+)", block)}
        if sources & routed:
            found += 1
            kept.append(block)
            print("metal route: " + " ".join(block.split()))
    text = "".join(kept)
    print(f"metal route: {found} router violations on the revision's nets")
    if found and args.avoid:
        # the used spares within 2 um of a violation go on the list that the next round avoids
        used = set()
        for line in open(args.edits):
            words = line.split()
            if len(words) == 4 and words[0] == "pin" and words[1].startswith("spare_"):
                used.add(words[1])
        boxes = [tuple(float(value) for value in match) for match in
                 re.findall(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text)]
        avoid = set(open(args.avoid).read().split()) if os.path.exists(args.avoid) else set()
        for line in open(args.spares):
            name, _, x, y = line.split()[:4]
            if name in used and any(box[0] - 2 <= float(x) <= box[2] + 2 and box[1] - 2 <= float(y) <= box[3] + 2 for box in boxes):
                avoid.add(name)
        with open(args.avoid, "w") as handle:
            handle.write("\n".join(sorted(avoid)) + "\n")
        print(f"metal route: {len(avoid)} spares to avoid: {' '.join(sorted(avoid))}")
    if found:
        sys.exit(1)


def wire_lengths(routing):
    lengths = {}
    for piece in re.split(r"\bNEW\b", routing):
        words = piece.replace("TAPER", " ").split()
        if not words:
            continue
        layer = words[0]
        points = []
        last = None
        for match in POINT.finditer(" ".join(words[1:])):
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            points.append((x, y))
            last = (x, y)
        length = sum(abs(xa - xb) + abs(ya - yb) for (xa, ya), (xb, yb) in zip(points, points[1:]))
        lengths[layer] = lengths.get(layer, 0) + length
        via = re.search(r"\)\s+(VIA\w*|via\w*)\s*$", piece)
        if via:
            lengths.setdefault(via.group(1), 0)
    return lengths


def report(args):
    def routing_of(path):
        lines = open(path).read().split("\n")
        marks = sections(lines)
        found = {}
        for name, first, last in nets(lines, marks["NETS"] + 1, marks["END NETS"]):
            found[name] = split_net("\n".join(lines[first:last]))[1]
        return found

    base = routing_of(args.def_path)
    final = routing_of(args.routed)
    changed = sorted(name for name in final if base.get(name) != final[name])
    gone = sorted(name for name in base if name not in final)
    lines = [f"nets rerouted {len(changed)} ({len([name for name in changed if name not in base])} of them new), nets gone {len(gone)}"]
    layers = {}
    longest = []
    for name in changed:
        lengths = wire_lengths(final[name])
        total = sum(value for key, value in lengths.items() if key.startswith("M"))
        longest.append((total, name, sorted(key for key, value in lengths.items() if key.startswith("M") and value)))
        for key, value in lengths.items():
            if key.startswith("M"):
                layers[key] = layers.get(key, 0) + value
    lines.append("wire of the rerouted nets by layer: " + ", ".join(f"{key} {value / 1000:.1f} um" for key, value in sorted(layers.items())))
    for total, name, used in sorted(longest, reverse=True)[:5]:
        lines.append(f"longest: {name} {total / 1000:.1f} um on {' '.join(used)}")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"metal report: {line}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["scratch", "splice", "violations", "report"])
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--nets")
    parser.add_argument("--routed")
    parser.add_argument("--drc")
    parser.add_argument("--edits")
    parser.add_argument("--spares")
    parser.add_argument("--avoid")
    parser.add_argument("--output")
    parser.add_argument("--held-from", type=int, default=5, help="first metal whose wires the router must not touch")
    parser.add_argument("--keep-wires", action="store_true",
                        help="the routed nets keep their wires, for the router to prune and extend")
    args = parser.parse_args()
    {"scratch": scratch, "splice": splice, "violations": violations, "report": report}[args.mode](args)


if __name__ == "__main__":
    main()
