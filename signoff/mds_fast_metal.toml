include = ["signoff/mds_fast.limits.toml", "signoff/bumps.toml", "signoff/mds_common.toml", "signoff/mds_fast_metal_design.toml", "signoff/mds_fast_metal_frozen.toml"]
name = "mds-fast-metal"

# functional workload; 3 mW an SRAM accessed every cycle, scaled with the core clock as in
# release 1.2
[power]
mode = "func"
workload = "test=workload"
macro_mw.fakeram_256x128 = 3.33
macro_mw.fakeram_256x64 = 3.33
macro_mw.fakeregfile_128x64 = 3.33
macro_mw.fakeregfile_64x64 = 3.33

# spare cells and metal only, within the bound of the metal-changes document
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150

# release 1.2's margins less 2 ps (run 027), and hold at least 10 ps
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0285

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.2734

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010
