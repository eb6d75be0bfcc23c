include = ["signoff/mds_fast.limits.toml", "signoff/bumps.toml", "signoff/mds_common.toml", "signoff/mds_fast_design.toml"]
name = "mds-fast-shift"

# shift workload; the specification's 0.3 mW for an SRAM with its chip enable held off, scaled
# with the core clock like the functional figure to 0.33 mW
[power]
mode = "shift"
workload = "test=shift"
macro_mw.fakeram_256x128 = 0.33
macro_mw.fakeram_256x64 = 0.33
macro_mw.fakeregfile_128x64 = 0.33
macro_mw.fakeregfile_64x64 = 0.33
