include = ["signoff/mds.limits.toml", "signoff/bumps.toml", "signoff/mds_common.toml", "signoff/mds_modes.toml", "signoff/mds_spare_design.toml", "signoff/mds_spare_frozen.toml"]
name = "mds-spare"

# functional workload; every SRAM counts at 3 mW, accessed every cycle
[power]
mode = "func"
workload = "test=workload"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 3.0

# The spare plan of the metal-ECO document: 115 groups of 23 cells, 1% to 2% of release 1.1's
# 13,011.1 um2 of standard cells. The figure of added cells counts cells with a pin on a net,
# so it leaves out the 345 free tie cells (three a group), which the area counts.
[[goal]]
figure = "cells_added"
min = 2300
max = 2300

[[goal]]
figure = "spare_area_um2"
value = "cell_area_um2 - 13011.13"
min = 130.1
max = 260.2

# release 1.1's margins kept within 2 ps (runs 021 and 022)
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0486
max = 0.0526

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0094
max = 0.0134

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.2835
max = 0.2875

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0094
max = 0.0134
