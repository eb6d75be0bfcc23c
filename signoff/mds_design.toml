# the sources as they ship, and the 1.2 GHz layout with its spare cells
design = "build/mds/src/design.json"

[files]
synth = "build/mds/1_synth.v"
def = "build/spare/6_final.def"
gds = "build/spare/6_final.gds"

# the layout with spares against the routed layout that the spare stage starts from
[frozen]
start = "build/mds/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the spare cells and their groups' tie cells are added in free sites with inputs tied and outputs open; they drive nothing and no cell of the routed layout moves"
