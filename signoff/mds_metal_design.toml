design = "build/metal/src/design.json"

[files]
synth = "build/metal/1_synth.v"
def = "build/metal/6_final.def"
gds = "build/metal/6_final.gds"
