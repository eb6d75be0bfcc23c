set ::layout_modes 1
source [file join [file dirname [info script]] mds_func.sdc]

# scan_en and test_mode stay free during layout, so that repair also sees the scan paths
# and the scan enable tree; the sign-off modes hold them by case analysis
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The shift clocks are clocks during layout too, so that their ports get no data buffers and
# the chains get hold repair. They reach the registers only through the root multiplexers,
# which keep them apart from the functional clocks.
create_clock -name scan_clk0 -period 4000.0 -waveform {0.0 2000.0} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 4000.0 -waveform {1000.0 3000.0} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 4000.0 -waveform {2000.0 4000.0} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 4000.0 -waveform {3000.0 5000.0} [get_ports scan_clk3]
set_clock_uncertainty -setup 120.0 [get_clocks scan_clk*]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk*]
set_clock_groups -physically_exclusive -group {clk rc_clk} -group {scan_clk0 scan_clk1 scan_clk2 scan_clk3}

foreach phase {0 1 2 3} {
    set outside [at_mean_arrival scan_clk$phase]
    set bits {}
    for {set bit [expr {6 * $phase}]} {$bit < 6 * $phase + 6} {incr bit} {
        lappend bits $bit
    }
    set_input_delay {*}$outside -max 1800.0 [get_ports [lmap bit $bits {format {scan_in[%d]} $bit}]]
    set_input_delay {*}$outside -min 0.0 [get_ports [lmap bit $bits {format {scan_in[%d]} $bit}]]
    set_output_delay {*}$outside -max 1800.0 [get_ports [lmap bit $bits {format {scan_out[%d]} $bit}]]
    set_output_delay {*}$outside -min 0.0 [get_ports [lmap bit $bits {format {scan_out[%d]} $bit}]]
}

# The chain ports are timed against the phase clocks here, which leaves the functional launch
# into scan_out free, although the functional mode bounds it by one core period and a chain
# can end far from its port. This output delay against clk holds that path in layout.
set_output_delay -clock clk -max 0.0 -add_delay [get_ports scan_out*]
