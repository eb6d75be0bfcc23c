#!/usr/bin/env python3
"""Make the speed grade's design description from another.

Usage: design_fast.py SOURCE OUTPUT SDC [RTL_ROOT]

The description keeps the sources, bench and clocks of SOURCE, with the core clock at 750 ps
(1.333 GHz at SS) and the flow constraints set to SDC. With RTL_ROOT, the RTL files are taken
from that folder's copy of rtl/ instead.
"""
import json
import sys

CORE_PERIOD_NS = 0.75

source, output, sdc = sys.argv[1:4]
root = sys.argv[4] if len(sys.argv) > 4 else None
design = json.load(open(source))
if root:
    design["files"] = [f"{root}/{name}" for name in design["files"]]
core = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(core) != 1:
    sys.exit("design_fast.py: no single clk entry in the design description")
core[0]["period_ns"] = CORE_PERIOD_NS
core[0]["target_ns"] = CORE_PERIOD_NS
design["flow"]["sdc"] = [sdc]
with open(output, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
