include = ["signoff/mds_fast.limits.toml", "signoff/bumps.toml", "signoff/mds_common.toml", "signoff/mds_fast_spare_design.toml", "signoff/mds_fast_spare_frozen.toml"]
name = "mds-fast-spare-shift"

# shift workload; 0.3 mW an SRAM with its chip enable held off, scaled with the core clock as in
# release 1.2
[power]
mode = "shift"
workload = "test=shift"
macro_mw.fakeram_256x128 = 0.33
macro_mw.fakeram_256x64 = 0.33
macro_mw.fakeregfile_128x64 = 0.33
macro_mw.fakeregfile_64x64 = 0.33
