import re
import sys


# The kit's SRAM views charge clock energy on every edge, whatever the chip enable does,
# so the copies lose every power group and keep their timing unchanged.
def strip(text):
    lines = text.splitlines(keepends=True)
    kept = []
    depth = 0
    skipping = 0
    removed = 0
    for line in lines:
        opens = line.count("{")
        closes = line.count("}")
        if skipping:
            depth += opens - closes
            if depth <= 0:
                skipping = 0
            continue
        if re.match(r"\s*(internal_power|leakage_power)\s*\(", line):
            removed += 1
            depth = opens - closes
            skipping = 1 if depth > 0 else 0
            continue
        if re.match(r"\s*cell_leakage_power\s*:", line):
            removed += 1
            continue
        kept.append(line)
    return "".join(kept), removed


def main(source, target):
    with open(source) as handle:
        text = handle.read()
    copy, removed = strip(text)
    if removed == 0:
        sys.exit(f"{source}: no power table found")
    if copy.count("{") != copy.count("}"):
        sys.exit(f"{source}: braces unbalanced after stripping")
    if "timing" not in copy:
        sys.exit(f"{source}: no timing group left")
    with open(target, "w") as handle:
        handle.write(copy)
    print(f"{target}: {removed} power groups removed")


if __name__ == "__main__":
    main(*sys.argv[1:])
