#!/usr/bin/env python3
"""Make the speed grade's design description from release 1.1's, in the speed grade's copy.

Usage: design_fast.py ROOT SDC [BENCH_FILE ...]

ROOT holds design.json as committed and the patched rtl/ and tb/. The description is pointed
at ROOT's sources, its core clock is set to 750 ps (1.333 GHz at SS), its flow constraints to
SDC, and the speed grade's own bench files (already copied into ROOT/tb) join the bench.
"""
import json
import sys

CORE_PERIOD_NS = 0.75

root, sdc, extra = sys.argv[1], sys.argv[2], sys.argv[3:]
path = f"{root}/design.json"
design = json.load(open(path))
design["files"] = [f"{root}/{name}" for name in design["files"]]
bench = design["bench"]
bench["files"] = [f"{root}/{name}" for name in bench["files"]] + [f"{root}/tb/{name}" for name in extra]
core = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(core) != 1:
    sys.exit("design_fast.py: no single clk entry in the design description")
core[0]["period_ns"] = CORE_PERIOD_NS
core[0]["target_ns"] = CORE_PERIOD_NS
design["flow"]["sdc"] = [sdc]
with open(path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
