# Sotkamo-MDS, level mds at the 1.333 GHz speed grade: the specification's limits with a faster core clock;
# the grade is a drop-in for the 1.2 GHz block, so every other limit, budget and goal is unchanged

kind = "block"
kit = "asap7"

# planned size about 80,000 cells; the bar is twice that, since synthesis settings alone move the count by half
cells = 160000

# 3% static drop at 1.25x each workload's power; drop is linear in current, so 3 / 1.25 at the workload's own power
[limits]
ir_drop_pct = 2.4

# signals on M1 to M7, M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 1.333 GHz at SS; setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.75
uncertainty_ns = [0.008, 0.0225]

# read-channel clock, 900 MHz, asynchronous to clk
[[timing.clock]]
name = "rc_clk"
modes = ["func"]
period_ns = 1.1111
uncertainty_ns = [0.008, 0.0333]

# shift clocks, 250 MHz in four phases a quarter period apart
[[timing.clock]]
name = "scan_clk*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

# read channel, west edge, abutting
[[timing.port]]
name = ["rc_valid", "rc_data*"]
modes = ["func"]
input_ns = [0.0, 0.39]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# buffer manager, east edge; bm_ready takes the same outside share as the outputs
[[timing.port]]
name = ["bm_valid", "bm_data*", "bm_ready"]
modes = ["func"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan data, south edge, 45% of the shift period against each chain's phase clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clocks, resets and static test inputs
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# throughput: at most 4,800 cycles a codeword at 64 lanes, scaling inversely with lanes
# (the workload run prints FIGURE codeword_cycles and FIGURE lanes)
[[goal]]
figure = "codeword_cycles_x_lanes"
value = "bench_codeword_cycles * bench_lanes"
max = 307200

# outline of the 1.2 GHz block, which the speed grade keeps; from its RTL freeze: 1.6:1, with the frozen 34,209 um2 of cells, taps and macros at 56% of the core;
# 2.16 um core margins give a die of 318.3 x 198.9 um (63,300 um2), and the bound leaves 0.1 point of
# utilization for the row and site grids
[[goal]]
figure = "die_area_um2"
max = 63400
