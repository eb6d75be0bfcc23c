# times in ps and loads in fF, as the ASAP7 libraries give them

# core clock
create_clock -name clk -period 750.0 [get_ports clk]
set_clock_uncertainty -setup 22.5 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# read-channel clock
create_clock -name rc_clk -period 1111.1 [get_ports rc_clk]
set_clock_uncertainty -setup 33.3 [get_clocks rc_clk]
set_clock_uncertainty -hold 8.0 [get_clocks rc_clk]

# functional mode: scan and test controls held low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]

# The SRAMs have typical views only. Layout times their arcs and setup 1.46 times slower, as
# the kit's scan flip-flop slows from TT to SS, so that reads and writes keep a margin at the
# real slow corner at 750 ps; sign-off keeps the 10% of the specification. The arcs' late
# derate of 1.533 is that 1.46 with the cells' 5% on top.
if {[info exists ::layout_modes]} {
    set_timing_derate -late -cell_delay 1.533 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
    set_timing_derate -late -cell_check 1.46 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
}

# port loads and drivers
set_load 5.0 [all_inputs]
set_load 10.0 [get_ports {bm_* scan_in* scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# read channel, west edge
set rc_outside [at_mean_arrival rc_clk]
set_input_delay {*}$rc_outside -max 390.0 [get_ports {rc_valid rc_data[*]}]
set_input_delay {*}$rc_outside -min 0.0 [get_ports {rc_valid rc_data[*]}]

# buffer manager, east edge
set bm_outside [at_mean_arrival clk]
set_input_delay {*}$bm_outside -max 415.0 [get_ports bm_ready]
set_input_delay {*}$bm_outside -min 0.0 [get_ports bm_ready]
set_output_delay {*}$bm_outside -max 415.0 [get_ports {bm_valid bm_data[*]}]
set_output_delay {*}$bm_outside -min 0.0 [get_ports {bm_valid bm_data[*]}]

# read-channel FIFO words and Gray pointers: bounded to one core period so that a word
# settles before its pointer has passed the two synchronizer stages, and no hold check
set_max_delay 750.0 -ignore_clock_latency -from [get_clocks rc_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks rc_clk] -to [get_clocks clk]

# read pointer and reset synchronizer back into rc_clk: bounded to one core period, no hold check
set_max_delay 750.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rc_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rc_clk]

# asynchronous resets reach only the synchronizers and the transfer gates behind them:
# bounded to one core period from the pin, and no hold check
set_max_delay 750.0 -from [get_ports {rst_n rc_rst_n}]
set_false_path -hold -from [get_ports {rst_n rc_rst_n}]

# The chain ports carry no data while scan_en is 0, so their paths are only bounded by one
# core period and get no hold check; the shift mode times them against the phase clocks.
# Layout leaves this out, since it times the chains in the same session.
if {![info exists ::layout_modes]} {
    set_max_delay 750.0 -from [get_ports scan_in*]
    set_max_delay 750.0 -to [get_ports scan_out*]
    set_false_path -hold -from [get_ports scan_in*]
    set_false_path -hold -to [get_ports scan_out*]
}
