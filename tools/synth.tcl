set_thread_count $::env(FLOW_THREADS)

# libraries: standard cells at SS first, since the first file sets the units, macros last
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}

# flip-flops without a scan twin and cells kept off the rows for routing
set_dont_use $::env(DONT_USE_CELLS)

# registers pair by name with the RTL and store its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# gate clocks where an enable covers enough bits to pay for the gate
set_clock_gating -auto -cells $::env(CLOCK_GATE_CELL)

# parameter overrides such as LANES=32, for a trial size
set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
}
read_rtl -top $::env(DESIGN_TOP) {*}$parameters {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

report_results
report_cell_usage > $::env(SYNTH_REPORTS)/synth_stat.txt
report_estimate -path_count 4 > $::env(SYNTH_REPORTS)/synth_estimate.txt
report_checks -path_count 20 -format end > $::env(SYNTH_REPORTS)/synth_paths.txt
write_hints $::env(SYNTH_STAGES)/hints
write_netlist $::env(SYNTH_NETLIST)
