#!/usr/bin/env python3
"""Point a patched copy's design description at the copy's own sources."""
import json
import sys

root = sys.argv[1]
path = f"{root}/design.json"
design = json.load(open(path))
design["files"] = [f"{root}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{root}/{name}" for name in design["bench"]["files"]]
with open(path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
