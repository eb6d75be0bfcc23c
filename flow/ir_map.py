import argparse
import csv
import math
import os
import re
import struct
import sys
import zlib

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--ir-dir", required=True, help="a sign-off output folder that holds ir/NET.voltage.csv")
parser.add_argument("--mode", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="mds_top")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--ground", nargs="*", default=["VSS"])
parser.add_argument("--bin", type=float, default=5.0, help="bin of the gridded view, um")
parser.add_argument("--limit-pct", type=float)
parser.add_argument("--supply", type=float, help="supply in V; default the one in ir/NET.log")
arguments = parser.parse_args()


class Unreadable(Exception):
    pass


def columns(header, path, wanted):
    found = {}
    for key, names in wanted.items():
        matches = [index for index, name in enumerate(header) if name.strip().lower() in names]
        if len(matches) != 1:
            raise Unreadable(f"{path}: no column {' or '.join(sorted(names))} in {header}")
        found[key] = matches[0]
    return found


def read_rows(path, wanted, numeric):
    if not os.path.isfile(path):
        raise Unreadable(f"no file {path}")
    with open(path, newline="") as source:
        reader = csv.reader(source)
        header = next(reader, None)
        if not header:
            raise Unreadable(f"{path}: empty")
        index = columns(header, path, wanted)
        values = {key: [] for key in numeric}
        for row in reader:
            if len(row) != len(header):
                raise Unreadable(f"{path}: line {reader.line_num}: {len(row)} fields for {len(header)} columns")
            try:
                for key in numeric:
                    values[key].append(float(row[index[key]]))
            except ValueError:
                raise Unreadable(f"{path}: line {reader.line_num}: not a number in {row}")
    if not values[numeric[0]]:
        raise Unreadable(f"{path}: no rows")
    return {key: numpy.array(value) for key, value in values.items()}


def read_log(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no file {path}")
    figures = {}
    for line in open(path):
        match = re.match(r"\s*(Supply voltage|Worstcase IR drop)\s*:\s*(\S+)\s*V\b", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


def die_size(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no file {path}")
    units = None
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("DIEAREA"):
                corners = [int(value) for value in re.findall(r"-?\d+", line)]
                if units is None or len(corners) != 4:
                    break
                return (corners[2] - corners[0]) / units, (corners[3] - corners[1]) / units
    raise Unreadable(f"{path}: no DIEAREA with its units")


def worst_per_bin(x, y, value, size, width, height):
    columns_count = math.ceil(width / size - 1e-9)
    rows_count = math.ceil(height / size - 1e-9)
    column = numpy.clip((x / size).astype(int), 0, columns_count - 1)
    row = numpy.clip((y / size).astype(int), 0, rows_count - 1)
    worst = numpy.full((rows_count, columns_count), -numpy.inf)
    numpy.maximum.at(worst, (row, column), value)
    count = numpy.zeros((rows_count, columns_count), dtype=int)
    numpy.add.at(count, (row, column), 1)
    return worst, count


# colours from dark blue over green and yellow to red
RAMP = numpy.array([[40, 40, 130], [30, 110, 200], [40, 170, 120], [200, 200, 40], [235, 120, 30], [200, 20, 20]], float)


def colour(share):
    position = numpy.clip(share, 0.0, 1.0) * (len(RAMP) - 1)
    low = numpy.minimum(position.astype(int), len(RAMP) - 2)
    fraction = (position - low)[..., None]
    return RAMP[low] * (1 - fraction) + RAMP[low + 1] * fraction


# 5 x 7 glyphs, one hex byte a row with the leftmost pixel in bit 4
GLYPHS = {
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c",
    "A": "0e1111111f1111", "B": "1e11111e11111e", "C": "0e11101010110e", "D": "1c12111111121c",
    "E": "1f10101e10101f", "F": "1f10101e101010", "G": "0e11101711110f", "H": "1111111f111111",
    "I": "0e04040404040e", "J": "0702020202120c", "K": "11121418141211", "L": "1010101010101f",
    "M": "111b1515111111", "N": "11111915131111", "O": "0e11111111110e", "P": "1e11111e101010",
    "Q": "0e11111115120d", "R": "1e11111e141211", "S": "0f10100e01011e", "T": "1f040404040404",
    "U": "1111111111110e", "V": "11111111110a04", "W": "1111111515150a",
    "X": "11110a040a1111", "Y": "1111110a040404", "Z": "1f01020408101f",
    "a": "00000e010f110f", "b": "1010161911111e", "c": "00000e1010110e",
    "d": "01010d1311110f", "e": "00000e111f100e", "f": "0609081c080808", "g": "000f11110f010e",
    "h": "10101619111111", "i": "04000c0404040e", "j": "0200060202120c",
    "k": "10101214181412", "l": "0c04040404040e", "m": "00001a15151111", "n": "00001619111111",
    "o": "00000e1111110e", "p": "00001e111e1010", "q": "00000d130f0101", "r": "00001619101010",
    "s": "00000e100e011e", "t": "08081c08080906", "u": "0000111111130d", "v": "00001111110a04",
    "w": "0000111115150a", "x": "0000110a040a11", "y": "000011110f010e", "z": "00001f0204081f",
    " ": "00000000000000", ".": "00000000000c0c", ",": "000000000c0408", ":": "000c0c000c0c00",
    "%": "18190204081303", "(": "02040808080402", ")": "08040202020408", "+": "0004041f040400",
    "-": "0000001f000000", "_": "0000000000001f", "/": "00010204081000", "=": "00001f001f0000",
    ";": "000c0c000c0408", "?": "0e110102040004",
}


def draw_text(image, text, left, top, scale=2, ink=(0, 0, 0)):
    for character in text:
        rows = GLYPHS.get(character, GLYPHS["?"])
        for row in range(7):
            bits = int(rows[2 * row:2 * row + 2], 16)
            for column in range(5):
                if bits & (0x10 >> column):
                    y, x = top + row * scale, left + column * scale
                    image[y:y + scale, x:x + scale] = ink
        left += 6 * scale
    return left


def write_png(path, image):
    pixels = numpy.clip(image, 0, 255).astype(numpy.uint8)
    height, width = pixels.shape[:2]
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n")
        target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        target.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        target.write(chunk(b"IEND", b""))


# Heat map drawn at 1 um a bin and 3 pixels a um, north up. Each cell reports its supply at
# one point, so a bin that holds none takes the worst of its neighbours within 2 um; what
# stays empty (macro interiors) is grey.
def picture(path, drop, width, height, supply_mv, net, worst, worst_at, limit_pct):
    scale = 3
    map_drop, _ = worst_per_bin(drop["x"], drop["y"], drop["drop"], 1.0, width, height)
    for _ in range(2):
        padded = numpy.pad(map_drop, 1, constant_values=-numpy.inf)
        neighbours = numpy.max([padded[1 + dy:1 + dy + map_drop.shape[0], 1 + dx:1 + dx + map_drop.shape[1]]
                                for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        map_drop = numpy.where(numpy.isfinite(map_drop), map_drop, neighbours)
    rows_count, columns_count = map_drop.shape
    margin, title, bar_gap, bar_width, label_width = 16, 56, 24, 24, 200
    image_width = margin + columns_count * scale + bar_gap + bar_width + label_width
    image_height = title + rows_count * scale + 40
    image = numpy.full((image_height, image_width, 3), 255.0)
    top_of_bar = worst if worst > 0 else 1.0
    filled = numpy.isfinite(map_drop)
    tiles = numpy.where(filled[..., None], colour(numpy.where(filled, map_drop, 0) / top_of_bar), 190.0)
    tiles = numpy.repeat(numpy.repeat(tiles[::-1], scale, axis=0), scale, axis=1)
    image[title:title + rows_count * scale, margin:margin + columns_count * scale] = tiles

    # worst pin marked with a cross
    cross_x = margin + int(worst_at[0] * scale)
    cross_y = title + int((height - worst_at[1]) * scale)
    for offset in range(-8, 9):
        for thickness in (-2, -1, 0, 1, 2):
            shade = (255, 255, 255) if abs(thickness) == 2 else (0, 0, 0)
            for px, py in ((cross_x + offset, cross_y + thickness), (cross_x + thickness, cross_y + offset)):
                if 0 <= py < image_height and 0 <= px < image_width:
                    image[py, px] = shade

    # scale bar in mV and % of the supply
    bar_left = margin + columns_count * scale + bar_gap
    bar_height = rows_count * scale
    shares = numpy.linspace(1.0, 0.0, bar_height)[:, None]
    image[title:title + bar_height, bar_left:bar_left + bar_width] = colour(numpy.repeat(shares, bar_width, axis=1))
    for index in range(6):
        value = top_of_bar * index / 5
        row = title + int(round((1 - value / top_of_bar) * (bar_height - 1)))
        image[row, bar_left - 4:bar_left + bar_width + 4] = 0
        draw_text(image, f"{value:.1f} mV {100 * value / supply_mv:.2f} %", bar_left + bar_width + 8, max(0, row - 7))
    limit_note = ""
    if limit_pct is not None:
        limit_mv = limit_pct * supply_mv / 100
        limit_note = f", limit {limit_mv:.1f} mV ({limit_pct:g} %)"
        if limit_mv <= top_of_bar:
            row = title + int(round((1 - limit_mv / top_of_bar) * (bar_height - 1)))
            image[row - 2:row + 3, bar_left - 10:bar_left + bar_width + 4] = 0
            limit_note += " marked on the bar"
        else:
            limit_note += " above the bar"

    draw_text(image, f"{arguments.top} {net} static drop, {arguments.mode}, supply {supply_mv / 1000:.2f} V", margin, 8)
    draw_text(image, f"worst {worst:.1f} mV ({100 * worst / supply_mv:.2f} %) at the cross{limit_note}; "
                     "grey: no supply pin", margin, 30)
    draw_text(image, "0", margin, title + bar_height + 8)
    draw_text(image, f"{width:.1f} x {height:.1f} um", margin + columns_count * scale - 12 * 19, title + bar_height + 8)
    write_png(path, image)


def render(net, log, supply, width, height):
    voltage_path = os.path.join(arguments.ir_dir, "ir", f"{net}.voltage.csv")
    current_path = os.path.join(arguments.ir_dir, "ir", f"{net}.current.csv")
    log_path = os.path.join(arguments.ir_dir, "ir", f"{net}.log")
    pins = read_rows(voltage_path, {"x": {"x location"}, "y": {"y location"}, "voltage": {"voltage"}},
                     ["x", "y", "voltage"])
    segments = read_rows(current_path, {"x0": {"node0 x location"}, "y0": {"node0 y location"},
                                        "x1": {"node1 x location"}, "y1": {"node1 y location"},
                                        "current": {"current"}}, ["x0", "y0", "x1", "y1", "current"])
    supply_mv = 1000 * supply

    # drop below the supply on a power net, rise above its own level on a ground net
    drop = {"x": pins["x"], "y": pins["y"]}
    if net in arguments.ground:
        drop["drop"] = 1000 * (pins["voltage"] - log.get("Supply voltage", 0.0))
    else:
        drop["drop"] = 1000 * (supply - pins["voltage"])
    outside = (pins["x"] < 0) | (pins["y"] < 0) | (pins["x"] > width) | (pins["y"] > height)
    if outside.any():
        raise Unreadable(f"{voltage_path}: {int(outside.sum())} pins outside the {width} x {height} um die")
    worst_index = int(numpy.argmax(drop["drop"]))
    worst = float(drop["drop"][worst_index])
    worst_at = (float(pins["x"][worst_index]), float(pins["y"][worst_index]))

    # the tool's own worst drop, printed to three digits, must agree with the columns as read
    if "Worstcase IR drop" in log:
        stated = 1000 * log["Worstcase IR drop"]
        if abs(stated - worst) > max(0.006 * stated, 0.01):
            raise Unreadable(f"{log_path}: worst drop {stated:.2f} mV, but {voltage_path} gives {worst:.2f} mV")

    grid, count = worst_per_bin(drop["x"], drop["y"], drop["drop"], arguments.bin, width, height)
    middle_x = (segments["x0"] + segments["x1"]) / 2
    middle_y = (segments["y0"] + segments["y1"]) / 2
    current, _ = worst_per_bin(middle_x, middle_y, 1000 * numpy.abs(segments["current"]), arguments.bin, width, height)

    stem = os.path.join(arguments.out, f"{arguments.top}_ir_{arguments.mode}_{net}")
    with open(stem + ".csv", "w", newline="") as target:
        target.write(f"# generated-by: flow/ir_map.py from {voltage_path} and {current_path}\n")
        writer = csv.writer(target)
        writer.writerow(["x_um", "y_um", "width_um", "height_um", "pins", "worst_drop_mv", "worst_drop_pct",
                         "largest_segment_current_ma"])
        for row in range(grid.shape[0]):
            for column in range(grid.shape[1]):
                left, bottom = column * arguments.bin, row * arguments.bin
                cell = (min(arguments.bin, width - left), min(arguments.bin, height - bottom))
                has_pins = count[row, column] > 0
                has_current = numpy.isfinite(current[row, column])
                writer.writerow([f"{left:g}", f"{bottom:g}", f"{cell[0]:.3f}", f"{cell[1]:.3f}", count[row, column],
                                 f"{grid[row, column]:.3f}" if has_pins else "",
                                 f"{100 * grid[row, column] / supply_mv:.3f}" if has_pins else "",
                                 f"{current[row, column]:.4f}" if has_current else ""])
    picture(stem + ".png", drop, width, height, supply_mv, net, worst, worst_at, arguments.limit_pct)
    largest = int(numpy.argmax(numpy.abs(segments["current"])))
    print(f"ir_map: {arguments.mode} {net}: {len(drop['drop'])} pins, worst drop {worst:.2f} mV "
          f"({100 * worst / supply_mv:.2f} % of {supply:.2f} V) at {worst_at[0]:.1f}, {worst_at[1]:.1f} um; "
          f"largest segment current {1000 * abs(segments['current'][largest]):.2f} mA at "
          f"{middle_x[largest]:.1f}, {middle_y[largest]:.1f} um; wrote {stem}.png and .csv")


try:
    os.makedirs(arguments.out, exist_ok=True)
    width, height = die_size(arguments.def_file)
    logs = {net: read_log(os.path.join(arguments.ir_dir, "ir", f"{net}.log")) for net in arguments.nets}

    # the percentage counts from the power nets' supply, also on ground nets
    supply = arguments.supply
    if supply is None:
        levels = [log.get("Supply voltage") for net, log in logs.items() if net not in arguments.ground]
        if not levels or None in levels or max(levels) <= 0:
            raise Unreadable(f"no supply voltage in the logs of {' '.join(arguments.nets)}, and none given")
        supply = max(levels)
    for net in arguments.nets:
        render(net, logs[net], supply, width, height)
except Unreadable as error:
    sys.exit(f"ir_map: FAIL  {error}")
