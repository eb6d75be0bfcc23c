design = "build/eco/src/design.json"

[files]
synth = "build/eco/1_synth.v"
def = "build/eco/6_final.def"
gds = "build/eco/6_final.gds"

[frozen]
start = "build/mds/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco_*"]
reason = "the functional ECO adds the copied fan-in cones and the new registers, and removes the gates that only the old cones used"
