include = "signoff/mds.limits.toml"
design = "design.json"

[files]
synth = "build/mds/1_synth.v"
def = "build/mds/6_final.def"
gds = "build/mds/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/mds_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/mds_shift.sdc"]

# behavioural models with the pins of the kit's views; the kit's own register-file models have other pins
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]
