source [file join [file dirname [info script]] common.tcl]

# A saved stage timed in one sign-off mode, from its own SDC, on estimated wires.
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
read_db $build/$stage.odb
set ::clock_tree_built [expr {![string match {[23]_*} $stage]}]
read_sdc $constraints/mds_$mode.sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string match {[56]_*} $stage]} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $build/${stage}_$mode.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build/${stage}_$mode.spef
    }
} else {
    estimate_parasitics -placement
}

foreach corner {slow fast} {
    puts [format "timing: %s %s %s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $stage $mode $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 10 -format end > $reports/${stage}_${mode}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $reports/${stage}_${mode}_hold.rpt
report_checks -path_delay max -fields {slew cap fanout input_pins} > $reports/${stage}_${mode}_worst.rpt
