include = ["signoff/mds.limits.toml", "signoff/bumps.toml", "signoff/mds_common.toml", "signoff/mds_modes.toml", "signoff/mds_metal_design.toml", "signoff/mds_metal_frozen.toml"]
name = "mds-metal"

# functional workload; every SRAM counts at 3 mW, accessed every cycle
[power]
mode = "func"
workload = "test=workload"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 3.0

# spare cells and metal only, within the bound of the metal-ECO document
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

# the margins of release 1.1's functional ECO
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0417

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.0417

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010
