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

# The spare plan of Metal-only changes: groups of 23 cells and 2.1141 um2, 1% to 2% of
# the standard cells without spares. The figure of added cells counts the 20 cells of a group
# that have a pin on a net, and leaves out its three free tie cells.
[[goal]]
figure = "spare_groups"
value = "cells_added / 20"
min = 96

[[goal]]
figure = "spare_area_pct"
value = "100 * (cells_added / 20 * 2.1141) / (cell_area_um2 - cells_added / 20 * 2.1141)"
min = 1.0
max = 2.0

# the speed grade's committed hand-off views against those built from its layout
[[rebuilt]]
committed = "fast/views/mds_top.lef"
built = "build/fast_spare/views/mds_top.lef"

[[rebuilt]]
committed = "fast/views/mds_top_*.lib"
built = "build/fast_spare/views/mds_top_*.lib"

[[rebuilt]]
committed = "fast/views/mds_scan_chains.txt"
built = "build/fast_spare/scan/mds_scan_chains.txt"
