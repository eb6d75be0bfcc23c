# times in ps and loads in fF, as the ASAP7 libraries give them

# shift clocks, a quarter period apart
create_clock -name scan_clk0 -period 4000.0 -waveform {0.0 2000.0} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 4000.0 -waveform {1000.0 3000.0} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 4000.0 -waveform {2000.0 4000.0} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 4000.0 -waveform {3000.0 5000.0} [get_ports scan_clk3]
set_clock_uncertainty -setup 120.0 [get_clocks scan_clk*]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk*]

# shift mode: scan path selected, clock muxes on the shift clocks, resets released
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports rc_rst_n]

# the tester holds the functional clocks and inputs low while it shifts
set_case_analysis 0 [get_ports clk]
set_case_analysis 0 [get_ports rc_clk]
set_case_analysis 0 [get_ports {rc_valid rc_data[*] bm_ready}]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]

# port loads and drivers
set_load 5.0 [all_inputs]
set_load 10.0 [get_ports {bm_* scan_in* scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# scan data, south edge: chains 6p to 6p+5 shift on phase p, 45% of the shift period outside
foreach phase {0 1 2 3} {
    set outside [at_mean_arrival scan_clk$phase]
    set bits {}
    for {set bit [expr {6 * $phase}]} {$bit < 6 * $phase + 6} {incr bit} {
        lappend bits $bit
    }
    set scan_inputs [get_ports [lmap bit $bits {format {scan_in[%d]} $bit}]]
    set scan_outputs [get_ports [lmap bit $bits {format {scan_out[%d]} $bit}]]
    set_input_delay {*}$outside -max 1800.0 $scan_inputs
    set_input_delay {*}$outside -min 0.0 $scan_inputs
    set_output_delay {*}$outside -max 1800.0 $scan_outputs
    set_output_delay {*}$outside -min 0.0 $scan_outputs
}

# the buffer manager ignores the link while the block shifts, so its outputs are bounded
# by one shift period alone and have no hold check
set_max_delay 4000.0 -to [get_ports {bm_valid bm_data[*]}]
set_false_path -hold -to [get_ports {bm_valid bm_data[*]}]

# While scan_en is 1 every scan flip-flop loads SI (its function is SE ? SI : D) and every
# clock gate is open, so functional data and enable pins capture nothing in this mode. Their
# paths, across phases too, are only bounded by one shift period and get no hold check; the
# chains, their lockup latches and the ports keep the full checks. The floorplan check traces
# every SE pin back to scan_en, which is what makes these pins dead in this mode.
set scan_cells [get_cells -quiet -filter "ref_name =~ SDF*"]
set gate_cells [get_cells -quiet -filter "ref_name =~ ICG*"]
set functional_pins [concat [get_pins -quiet -of_objects $scan_cells -filter "lib_pin_name == D"] \
    [get_pins -quiet -of_objects $gate_cells -filter "lib_pin_name == ENA"]]
set_max_delay 4000.0 -ignore_clock_latency -to $functional_pins
set_false_path -hold -to $functional_pins
