#!/usr/bin/env python3
"""Hold a grade's abstract to another's: the same macro size, pins, layers and shapes.

Usage: check_lef.py REFERENCE.lef CANDIDATE.lef
"""
import sys
from collections import defaultdict


def read_lef(path):
    vias = {}
    macro = {"pins": {}, "obs": []}
    lines = [line.strip() for line in open(path) if line.strip() and not line.lstrip().startswith("#")]
    index = 0
    current = None
    layer = None
    while index < len(lines):
        words = lines[index].rstrip(";").split()
        index += 1
        if not words:
            continue

        # via definitions, compared as their text
        if words[0] == "VIA" and len(words) == 2 and current is None:
            name, body = words[1], []
            while index < len(lines) and not lines[index].startswith(f"END {name}"):
                body.append(" ".join(lines[index].split()))
                index += 1
            index += 1
            vias[name] = tuple(body)
            continue

        if words[0] == "MACRO":
            macro["name"] = words[1]
        elif words[0] in ("SIZE", "CLASS", "ORIGIN", "FOREIGN", "SYMMETRY") and current is None:
            macro[words[0]] = " ".join(words[1:])
        elif words[0] == "PIN":
            current = {"DIRECTION": None, "USE": None, "shapes": []}
            macro["pins"][words[1]] = current
        elif words[0] == "OBS":
            current = {"shapes": macro["obs"]}
        elif words[0] in ("DIRECTION", "USE") and current is not None:
            current[words[0]] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON") and current is not None:
            current["shapes"].append((layer, words[0], tuple(round(float(value), 4) for value in words[1:] if value != "MASK")))
        elif words[0] == "VIA" and current is not None:
            current["shapes"].append(("via", words[3], (round(float(words[1]), 4), round(float(words[2]), 4))))
        elif words[0] == "END" and len(words) > 1 and (words[1] in macro["pins"] or words[1] == "OBS"):
            current = None
        elif words[0] == "END" and len(words) == 1 and current is not None and "DIRECTION" not in current:
            current = None
    return vias, macro


def main():
    reference_path, candidate_path = sys.argv[1], sys.argv[2]
    ref_vias, ref = read_lef(reference_path)
    new_vias, new = read_lef(candidate_path)
    failures = 0

    def item(name, ok, text):
        nonlocal failures
        print(f"check: {'pass' if ok else 'FAIL'}  {name}: {text}")
        failures += not ok

    if not ref["pins"] or not new["pins"]:
        item("lef_read", False, f"no pins read from {reference_path if not ref['pins'] else candidate_path}")
        print(f"check: {failures} failed")
        return 1

    # outline
    fields = ("name", "CLASS", "SIZE", "ORIGIN", "FOREIGN", "SYMMETRY")
    differing = [field for field in fields if ref.get(field) != new.get(field)]
    item("lef_size", not differing,
         f"macro {new.get('name')} of {new.get('SIZE')} um" if not differing
         else "; ".join(f"{field} {ref.get(field)} against {new.get(field)}" for field in differing))

    # pins and their direction and use
    missing = sorted(set(ref["pins"]) - set(new["pins"]))
    extra = sorted(set(new["pins"]) - set(ref["pins"]))
    kinds = [name for name in sorted(set(ref["pins"]) & set(new["pins"]))
             if (ref["pins"][name]["DIRECTION"], ref["pins"][name]["USE"]) != (new["pins"][name]["DIRECTION"], new["pins"][name]["USE"])]
    item("lef_pins", not (missing or extra or kinds),
         f"{len(new['pins'])} pins with the same names, directions and uses" if not (missing or extra or kinds)
         else f"missing {missing[:5]}, extra {extra[:5]}, other direction or use {kinds[:5]}")

    # layers of pins and blockages
    def layers(macro):
        found = defaultdict(set)
        for name, pin in macro["pins"].items():
            for shape in pin["shapes"]:
                found[shape[0]].add(name)
        for shape in macro["obs"]:
            found[shape[0]].add("OBS")
        return found
    ref_layers, new_layers = layers(ref), layers(new)
    moved = sorted(layer for layer in set(ref_layers) | set(new_layers) if ref_layers.get(layer) != new_layers.get(layer))
    item("lef_layers", not moved,
         f"{len(new_layers)} layers carry the same pins and blockages" if not moved
         else f"layers whose pins or blockages differ: {moved}")

    # shapes, pin by pin, then blockages and via definitions
    shifted = [name for name in sorted(set(ref["pins"]) & set(new["pins"]))
               if sorted(ref["pins"][name]["shapes"]) != sorted(new["pins"][name]["shapes"])]
    shapes = sum(len(pin["shapes"]) for pin in new["pins"].values())
    item("lef_pin_shapes", not shifted,
         f"{shapes} pin shapes equal" if not shifted
         else f"{len(shifted)} pins with other shapes: " + ", ".join(shifted[:8]))
    same_obs = sorted(ref["obs"]) == sorted(new["obs"])
    item("lef_blockages", same_obs,
         f"{len(new['obs'])} blockage shapes equal" if same_obs
         else f"{len(ref['obs'])} blockage shapes against {len(new['obs'])}, not the same")
    same_vias = sorted(ref_vias.values()) == sorted(new_vias.values())
    item("lef_vias", same_vias,
         f"{len(new_vias)} via definitions equal" if same_vias else "via definitions differ")

    print(f"check: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
