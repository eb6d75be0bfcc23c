import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--drop-output", action="append", default=[])
parser.add_argument("--merge-clones", action="store_true")
parser.add_argument("--invert-driver", metavar="PORT")
arguments = parser.parse_args()

text = open(arguments.source).read()
cell = re.compile(r"^(\s*)(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);\n", re.S | re.M)
connection = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    sys.exit(f"{arguments.source}: {message}")


def pins(body):
    return {pin: net.strip() for pin, net in connection.findall(body)}


# outputs that the reference lacks become plain wires
start = text.index("module ")
end = text.index(");", start)
header = text[start:end]
for port in arguments.drop_output:
    header, count = re.subn(r"(?<=[(,\s])" + re.escape(port) + r"\s*(,\s*)?(?=[\s)]|$)", "", header)
    if count != 1:
        fail(f"port {port} found {count} times in the module header")
    header = re.sub(r",\s*$", "", header)
text = text[:start] + header + text[end:]
for port in arguments.drop_output:
    text, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"\1wire\2" + port + ";", text, count=1, flags=re.M)
    if count != 1:
        fail(f"no output declaration of {port}")

# The scan insertion clones a clock gate for each further phase group as NAME_phaseN. The
# clones are merged back into NAME, whose output takes over their loads, since the checker
# pairs no clone whose clock comes from another root multiplexer.
if arguments.merge_clones:
    gates = {}
    for match in cell.finditer(text):
        if match.group(2).startswith("ICG"):
            gates[match.group(3).strip().lstrip("\\")] = pins(match.group(4))
    renamed = {}

    def merge(match):
        name = match.group(3).strip().lstrip("\\")
        original = re.sub(r"_phase[0-3]$", "", name)
        if name not in gates or original == name:
            return match.group(0)
        if original not in gates:
            fail(f"clone {name} has no original {original}")
        renamed[gates[name]["GCLK"]] = gates[original]["GCLK"]
        return ""

    text = cell.sub(merge, text)

    def reconnect(match):
        net = match.group(2).strip()
        if net not in renamed:
            return match.group(0)
        new = renamed[net]
        return f".{match.group(1)}({new}{' ' if new.startswith(chr(92)) else ''})"

    text = connection.sub(reconnect, text)
    print(f"{len(renamed)} clock-gate clones merged")

# a deliberate fault: the buffer that drives PORT becomes an inverter
if arguments.invert_driver:
    port = arguments.invert_driver
    inverted = []

    def invert(match):
        if pins(match.group(4)).get("Y") != port:
            return match.group(0)
        if not match.group(2).startswith("BUF"):
            fail(f"{port} is driven by {match.group(2)}, not a buffer")
        inverted.append(match.group(3).strip())
        return match.group(0).replace(match.group(2), "INVx2_ASAP7_75t_R", 1)

    text = cell.sub(invert, text)
    if len(inverted) != 1:
        fail(f"{len(inverted)} buffers drive {port}")
    print(f"driver of {port} ({inverted[0]}) inverted")

with open(arguments.target, "w") as out:
    out.write(text)
