design = "build/eco/src/design.json"

[files]
synth = "build/eco/1_synth.v"
def = "build/spare/6_final.def"
gds = "build/spare/6_final.gds"
