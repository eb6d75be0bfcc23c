include = ["signoff/mds.limits.toml", "signoff/bumps.toml", "signoff/mds_common.toml", "signoff/mds_modes.toml", "signoff/mds_spare_design.toml", "signoff/mds_spare_frozen.toml"]
name = "mds-spare-shift"

# shift workload; every SRAM counts at 0.3 mW, its chip enable held off
[power]
mode = "shift"
workload = "test=shift"
macro_mw.fakeram_256x128 = 0.3
macro_mw.fakeram_256x64 = 0.3
macro_mw.fakeregfile_128x64 = 0.3
macro_mw.fakeregfile_64x64 = 0.3
