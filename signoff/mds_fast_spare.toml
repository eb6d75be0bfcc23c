include = ["signoff/mds_fast.limits.toml", "signoff/bumps.toml", "signoff/mds_common.toml", "signoff/mds_fast_spare_design.toml", "signoff/mds_fast_spare_frozen.toml"]
name = "mds-fast-spare"

# functional workload; 3 mW an SRAM accessed every cycle, scaled with the core clock as in
# release 1.2
[power]
mode = "func"
workload = "test=workload"
macro_mw.fakeram_256x128 = 3.33
macro_mw.fakeram_256x64 = 3.33
macro_mw.fakeregfile_128x64 = 3.33
macro_mw.fakeregfile_64x64 = 3.33

# The spare plan of the metal-changes document for the speed grade: 122 groups of 23 cells, 1%
# to 2% of release 1.2's 12,963.7 um2 of standard cells (run 027). The figure of added cells
# counts cells with a pin on a net, so it leaves out the 366 free tie cells (three a group),
# which the area counts.
[[goal]]
figure = "cells_added"
min = 2440
max = 2440

[[goal]]
figure = "spare_area_um2"
value = "cell_area_um2 - 12963.7"
min = 129.7
max = 259.2

# release 1.2's margins kept within 2 ps (run 027)
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0285
max = 0.0325

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0091
max = 0.0131

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.2734
max = 0.2774

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0091
max = 0.0131
