# the 1.333 GHz speed grade: the sources as they ship with the grade's own design description
# (core clock 0.75 ns) and constraints, and its layout with spare cells
design = "build/fast/src/design.json"

[files]
synth = "build/fast/1_synth.v"
def = "build/fast_spare/6_final.def"
gds = "build/fast_spare/6_final.gds"

[[mode]]
name = "func"
sdc = ["fast/flow/constraints/mds_func.sdc"]

[[mode]]
name = "shift"
sdc = ["fast/flow/constraints/mds_shift.sdc"]

# the layout with spares against the routed layout that the spare stage starts from
[frozen]
start = "build/fast/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the spare cells and their groups' tie cells are added in free sites with inputs tied and outputs open; they drive nothing and no cell of the routed layout moves"
