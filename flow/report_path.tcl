source [file join [file dirname [info script]] common.tcl]

# The worst path between two groups of pins of a saved stage, in one sign-off mode, at the
# slow corner on estimated wires.
set stage $::env(REPORT_STAGE)
read_db $build/$stage.odb
set ::clock_tree_built [expr {![string match {[23]_*} $stage]}]
read_sdc $constraints/mds_$::env(REPORT_MODE).sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_checks -path_delay max -corner slow -from [get_pins $::env(REPORT_FROM)] -to [get_pins $::env(REPORT_TO)] \
    -fields {slew cap fanout} -digits 1
report_checks -path_delay max -corner slow -from [get_pins $::env(REPORT_FROM)] -to [get_pins $::env(REPORT_TO)] \
    -group_path_count 8 -endpoint_path_count 1 -format end
