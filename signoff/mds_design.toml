design = "design.json"

[files]
synth = "build/mds/1_synth.v"
def = "build/mds/6_final.def"
gds = "build/mds/6_final.gds"
