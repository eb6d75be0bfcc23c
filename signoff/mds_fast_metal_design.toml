# metal revision 1 of the speed grade: release 1.3's revision at the speed grade's clock
design = "build/fast_metal/src/design.json"

[files]
synth = "build/fast_metal/1_synth.v"
def = "build/fast_metal/6_final.def"
gds = "build/fast_metal/6_final.gds"

[[mode]]
name = "func"
sdc = ["fast/flow/constraints/mds_func.sdc"]

[[mode]]
name = "shift"
sdc = ["fast/flow/constraints/mds_shift.sdc"]
