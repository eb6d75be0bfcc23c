include = ["signoff/mds_fast.limits.toml", "signoff/bumps.toml", "signoff/mds_common.toml", "signoff/mds_fast_design.toml"]
name = "mds-fast"

# functional workload; an SRAM's energy per access is fixed, so the specification's 3 mW at
# 1.2 GHz scales with the clock to 3.33 mW at 1.333 GHz, accessed every cycle
[power]
mode = "func"
workload = "test=workload"
macro_mw.fakeram_256x128 = 3.33
macro_mw.fakeram_256x64 = 3.33
macro_mw.fakeregfile_128x64 = 3.33
macro_mw.fakeregfile_64x64 = 3.33

# the speed grade's committed hand-off views against those built from its database
[[rebuilt]]
committed = "fast/views/mds_top.lef"
built = "build/fast/views/mds_top.lef"

[[rebuilt]]
committed = "fast/views/mds_top_*.lib"
built = "build/fast/views/mds_top_*.lib"

[[rebuilt]]
committed = "fast/views/mds_scan_chains.txt"
built = "build/fast/scan/mds_scan_chains.txt"
