# the 1.333 GHz speed grade: release 1.1's function built in its own folder, with its own
# design description (core clock 0.75 ns) and constraints
design = "build/fast/src/design.json"

[files]
synth = "build/fast/1_synth.v"
def = "build/fast/6_final.def"
gds = "build/fast/6_final.gds"

[[mode]]
name = "func"
sdc = ["fast/flow/constraints/mds_func.sdc"]

[[mode]]
name = "shift"
sdc = ["fast/flow/constraints/mds_shift.sdc"]
