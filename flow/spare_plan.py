#!/usr/bin/env python3
"""Place the spare-cell groups of a routed layout and check them against their targets."""
import argparse
import gzip
import re
import tomllib

import numpy

FILL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^"\s)]+)"?\s*\)', re.M)


def read_lefs(paths):
    masters = {}
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    masters[name] = {"class": None, "size": None}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and words[1:] == [name]:
                    name = None
    return masters


def liberty_cells(paths):
    cells = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            cells.update(LIBERTY_CELL.findall(liberty.read()))
    return cells


def read_def(path, masters):
    units = None
    cells = []
    statement = ""
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                statement += " " + line.strip()
                if not statement.endswith(";"):
                    continue
                match = COMPONENT.match(statement.strip())
                statement = ""
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                width, height = masters[master]["size"]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                left, bottom = int(x) / units, int(y) / units
                cells.append({
                    "name": name.replace("\\", ""),
                    "master": master,
                    "box": (left, bottom, left + width, bottom + height),
                    "block": masters[master]["class"] == "BLOCK",
                })
    if units is None:
        raise SystemExit(f"{path}: no UNITS line")
    return units, cells


def name_pattern(text):
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


# Parts of equal cell count: the longer side of each part is cut at the count's quantile,
# parts split into their floor and ceiling halves.
def bisect(x, y, index, parts):
    if parts == 1:
        return [index]
    low = parts // 2
    px, py = x[index], y[index]
    if px.max() - px.min() >= py.max() - py.min():
        order = numpy.lexsort((py, px))
    else:
        order = numpy.lexsort((px, py))
    ordered = index[order]
    cut = round(len(index) * low / parts)
    return bisect(x, y, ordered[:cut], low) + bisect(x, y, ordered[cut:], parts - low)


def nearest(points_x, points_y, sites_x, sites_y, chunk=2000):
    index = numpy.empty(len(points_x), dtype=int)
    distance = numpy.empty(len(points_x))
    for start in range(0, len(points_x), chunk):
        dx = points_x[start:start + chunk, None] - sites_x[None, :]
        dy = points_y[start:start + chunk, None] - sites_y[None, :]
        squared = dx * dx + dy * dy
        best = squared.argmin(axis=1)
        index[start:start + chunk] = best
        distance[start:start + chunk] = numpy.sqrt(squared[numpy.arange(len(best)), best])
    return index, distance


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--slow-liberty", nargs="+", required=True)
parser.add_argument("--fast-liberty", nargs="+", required=True)
parser.add_argument("--settings", nargs="+", required=True)
parser.add_argument("--groups", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

# a later settings file replaces whole tables of an earlier one
settings = {}
for path in args.settings:
    with open(path, "rb") as settings_file:
        settings.update(tomllib.load(settings_file))
suffix = settings["suffix"]
mix = settings["group"]["cells"]
tie_master = settings["group"]["tie"] + suffix
targets = settings["targets"]
lines = []
failures = []


def say(text=""):
    lines.append(text)
    print(text)


def judge(passed, text):
    say(f"{'pass' if passed else 'FAIL'}  {text}")
    if not passed:
        failures.append(text)


# masters in the views that the flow reads
masters = read_lefs(args.lef)
corners = {"slow": liberty_cells(args.slow_liberty), "fast": liberty_cells(args.fast_liberty)}
wanted = sorted({entry["master"] + suffix for entry in mix} | {tie_master})
missing = [f"{master} not in the LEFs" for master in wanted if master not in masters]
for corner, cells in corners.items():
    missing += [f"{master} not in the {corner} Liberty" for master in wanted if master not in cells]
judge(not missing, f"masters: {len(wanted)} in the LEFs and both corners' Liberty" if not missing else f"masters: {', '.join(missing)}")
if missing:
    raise SystemExit(1)

units, cells = read_def(args.layout, masters)
logic = [cell for cell in cells if not cell["block"] and not FILL.match(cell["master"])]
blocks = [cell["box"] for cell in cells if cell["block"]]
x = numpy.array([(cell["box"][0] + cell["box"][2]) / 2 for cell in logic])
y = numpy.array([(cell["box"][1] + cell["box"][3]) / 2 for cell in logic])
logic_area = sum((cell["box"][2] - cell["box"][0]) * (cell["box"][3] - cell["box"][1]) for cell in logic)


def centroid(index):
    return float(x[index].mean()), float(y[index].mean())


# spread over the logic
parts = bisect(x, y, numpy.arange(len(logic)), settings["spread"]["parts"])
centres = [centroid(part) for part in parts]

# configuration region: the registers clustered by x, each cluster's box with a margin
region = settings["region"]
included = [name_pattern(text) for text in region["registers"]]
excluded = [name_pattern(text) for text in region["except"]]
members = sorted(
    (cell for cell in logic if REGISTER.match(cell["master"])
     and any(pattern.match(cell["name"]) for pattern in included)
     and not any(pattern.match(cell["name"]) for pattern in excluded)),
    key=lambda cell: cell["box"][0] + cell["box"][2])
clusters = []
for cell in members:
    middle = (cell["box"][0] + cell["box"][2]) / 2
    if not clusters or middle - clusters[-1]["right"] > region["gap_um"]:
        clusters.append({"cells": []})
    clusters[-1]["cells"].append(cell)
    clusters[-1]["right"] = middle
# a cluster may split again by y, at the same gap
if region.get("split_y"):
    columns, clusters = clusters, []
    for column in columns:
        for cell in sorted(column["cells"], key=lambda cell: cell["box"][1] + cell["box"][3]):
            middle = (cell["box"][1] + cell["box"][3]) / 2
            if not clusters or clusters[-1]["column"] is not column or middle - clusters[-1]["top"] > region["gap_um"]:
                clusters.append({"cells": [], "column": column})
            clusters[-1]["cells"].append(cell)
            clusters[-1]["top"] = middle
strays = [cell["name"] for cluster in clusters if len(cluster["cells"]) < region["least_registers"] for cell in cluster["cells"]]
clusters = [cluster for cluster in clusters if len(cluster["cells"]) >= region["least_registers"]]
if len(clusters) != len(region["least_groups"]):
    raise SystemExit(f"{len(clusters)} clusters of configuration registers, {len(region['least_groups'])} expected")
margin = region["margin_um"]
rectangles = []
for cluster in clusters:
    boxes = [cell["box"] for cell in cluster["cells"]]
    rectangles.append((min(box[0] for box in boxes) - margin, min(box[1] for box in boxes) - margin,
                       max(box[2] for box in boxes) + margin, max(box[3] for box in boxes) + margin))


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


# groups added in each part of the region up to its least count
added = []
for rectangle, least in zip(rectangles, region["least_groups"]):
    present = sum(inside(centre, rectangle) for centre in centres)
    if present >= least:
        continue
    local = numpy.flatnonzero((x >= rectangle[0]) & (x <= rectangle[2]) & (y >= rectangle[1]) & (y <= rectangle[3]))
    extra = [centroid(part) for part in bisect(x, y, local, least - present)]
    centres += extra
    added.append(len(extra))

# A centre that falls on a macro, or within the rows' clearance of 1.08 um beside it and
# 0.54 um above and below it, moves to the nearest cell of the logic.
halo_x, halo_y = 1.08, 0.54


def off_macros(centre):
    if not any(box[0] - halo_x <= centre[0] <= box[2] + halo_x and box[1] - halo_y <= centre[1] <= box[3] + halo_y for box in blocks):
        return centre, 0
    closest = int(numpy.hypot(x - centre[0], y - centre[1]).argmin())
    return (float(x[closest]), float(y[closest])), 1


moved = 0
for number, centre in enumerate(centres):
    centres[number], shifted = off_macros(centre)
    moved += shifted

# Cells in the macro channels lie beyond the reach of groups that follow the density. While
# any cell is out of reach, a group goes to the centroid of the uncovered cells within half
# the reach of the farthest one, which covers that cell.
reach_um = targets["reach_um"]
covering = 0
while True:
    _, reach = nearest(x, y, numpy.array([centre[0] for centre in centres]), numpy.array([centre[1] for centre in centres]))
    farthest = int(reach.argmax())
    if reach[farthest] <= reach_um:
        break
    near = numpy.flatnonzero((reach > reach_um) & (numpy.hypot(x - x[farthest], y - y[farthest]) <= reach_um / 2))
    centre, shifted = off_macros(centroid(near))
    centres.append(centre)
    moved += shifted
    covering += 1

# the group list
names = [f"g{number:03d}" for number in range(len(centres))]
group_area = masters[tie_master]["size"][0] * masters[tie_master]["size"][1]
for entry in mix:
    width, height = masters[entry["master"] + suffix]["size"]
    group_area += entry["count"] * width * height
group_lines = []
for name, (cx, cy) in zip(names, centres):
    group_lines.append(f"group {name} {round(cx * units)} {round(cy * units)}")
    for entry in mix:
        for k in range(entry["count"]):
            group_lines.append(f"cell {name} spare_{name}_{entry['kind']}_{k} {entry['master']}{suffix}")
    group_lines.append(f"tie {name} spare_{name}_tie {tie_master} spare_{name}_tie_net")

# count and area
per_group = sum(entry["count"] for entry in mix) + 1
spares = per_group * len(centres)
area = group_area * len(centres)
share = 100 * area / logic_area
say(f"groups      {len(centres)}: {len(parts)} over the logic, {' and '.join(map(str, added)) or 'none'} added in the configuration region, "
    f"{covering} for reach in the macro channels and at the core's edges, {moved} centres moved off a macro")
say(f"spares      {spares} cells, {per_group} a group, {group_area:.3f} um2 a group")
low, high = targets["area_pct"]
judge(low <= share <= high, f"spare area  {area:.1f} um2, {share:.2f}% of {logic_area:.1f} um2 of standard cells "
      f"({len(logic)} cells without macros, taps, fill and decaps), target {low}% to {high}%")

# reach: every cell of the logic to its nearest group centre
group_x = numpy.array([centre[0] for centre in centres])
group_y = numpy.array([centre[1] for centre in centres])
serving, reach = nearest(x, y, group_x, group_y)
worst = int(reach.argmax())
judge(reach[worst] <= reach_um, f"reach       {reach[worst]:.1f} um from {logic[worst]['name']} to {names[serving[worst]]}, "
      f"mean {reach.mean():.1f} um, target at most {reach_um} um")

# units: each cell goes with its nearest register, each group with most of the cells it serves
registers = numpy.flatnonzero([bool(REGISTER.match(cell["master"])) for cell in logic])
owner, _ = nearest(x, y, x[registers], y[registers])
unit_names = [logic[index]["name"].split(".")[0] if "." in logic[index]["name"] else "top" for index in registers]
cell_unit = [unit_names[index] for index in owner]
tally = {}
for number in range(len(centres)):
    served = [cell_unit[index] for index in numpy.flatnonzero(serving == number)]
    if served:
        tally[number] = max(sorted(set(served)), key=served.count)
    else:
        tally[number] = cell_unit[int(numpy.hypot(x - group_x[number], y - group_y[number]).argmin())]
say()
say(f"{'unit':<12} {'cells':>7} {'share':>7} {'groups':>7} {'share':>7}")
for unit in sorted(set(cell_unit), key=lambda unit: (-cell_unit.count(unit), unit)):
    count = cell_unit.count(unit)
    groups = sum(1 for value in tally.values() if value == unit)
    say(f"{unit:<12} {count:>7} {100 * count / len(logic):>6.1f}% {groups:>7} {100 * groups / len(centres):>6.1f}%")
say()

# the configuration region against twice the change's need
if strays:
    say(f"region      {len(strays)} registers apart from the clusters left out: {', '.join(strays)}")
for number, (rectangle, least) in enumerate(zip(rectangles, region["least_groups"])):
    count = sum(inside(centre, rectangle) for centre in centres)
    say(f"region {number}    x {rectangle[0]:.1f} to {rectangle[2]:.1f} um, y {rectangle[1]:.1f} to {rectangle[3]:.1f} um, "
        f"{count} groups (at least {least})")
in_region = sum(any(inside(centre, rectangle) for rectangle in rectangles) for centre in centres)
kinds = {}
for entry in mix:
    kinds[entry["kind"]] = kinds.get(entry["kind"], 0) + entry["count"]
factor = targets["need_factor"]
for kind, need in settings["need"].items():
    have = kinds.get(kind, 0) * in_region
    judge(have >= factor * need, f"region {kind:<6} {have:>3} spares, need {need}, at least {factor * need}")

say()
say(f"{len(failures)} failed")
with open(args.report, "w") as out:
    out.write("\n".join(lines) + "\n")
if failures:
    raise SystemExit(1)
with open(args.groups, "w") as out:
    out.write("\n".join(group_lines) + "\n")
