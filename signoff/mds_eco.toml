include = ["signoff/mds.limits.toml", "signoff/bumps.toml", "signoff/mds_common.toml", "signoff/mds_modes.toml", "signoff/mds_eco_design.toml", "signoff/mds_eco_frozen.toml"]
name = "mds-eco"

# functional workload; every SRAM counts at 3 mW, accessed every cycle
[power]
mode = "func"
workload = "test=workload"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 3.0

# committed hand-off views against those built from the ECO's database
[[rebuilt]]
committed = "views/mds_top.lef"
built = "build/eco/views/mds_top.lef"

[[rebuilt]]
committed = "views/mds_top_*.lib"
built = "build/eco/views/mds_top_*.lib"

[[rebuilt]]
committed = "views/mds_scan_chains.txt"
built = "build/eco/scan/mds_scan_chains.txt"

[[rebuilt]]
committed = "signoff/mds_eco_frozen.toml"
built = "build/eco/mds_eco_frozen.toml"

# the ECO's own size, from its derivation in the ECO document, and the margins that release 1.0 keeps
[[goal]]
figure = "cells_added"
max = 480

[[goal]]
figure = "cells_removed"
max = 400

[[goal]]
figure = "nets_rerouted"
max = 1100

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0417

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010
