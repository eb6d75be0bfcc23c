include = ["signoff/mds.limits.toml", "signoff/bumps.toml", "signoff/mds_common.toml", "signoff/mds_modes.toml", "signoff/mds_design.toml"]

# functional workload; every SRAM counts at 3 mW, accessed every cycle
[power]
mode = "func"
workload = "test=workload"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 3.0
