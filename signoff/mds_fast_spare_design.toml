# the speed grade's spare base: release 1.2's layout with spare cells, release 1.1's function at
# the speed grade's clock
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
