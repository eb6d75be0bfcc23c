include = ["signoff/mds.limits.toml", "signoff/bumps.toml", "signoff/mds_common.toml", "signoff/mds_modes.toml", "signoff/mds_design.toml"]

# functional workload; every SRAM counts at 3 mW, accessed every cycle
[power]
mode = "func"
workload = "test=workload"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 3.0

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

# committed hand-off views against those built from the layout
[[rebuilt]]
committed = "views/mds_top.lef"
built = "build/spare/views/mds_top.lef"

[[rebuilt]]
committed = "views/mds_top_*.lib"
built = "build/spare/views/mds_top_*.lib"

[[rebuilt]]
committed = "views/mds_scan_chains.txt"
built = "build/spare/scan/mds_scan_chains.txt"
