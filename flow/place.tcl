source [file join [file dirname [info script]] common.tcl]
load_stage 2_3_pdn

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $::env(PNR_DONT_USE_CELLS)

# A first placement gives the phase groups and the chain order. The target density leaves
# room for the clock tree and repair.
global_placement -routability_driven -density 0.62
source [file join [file dirname [info script]] scan_stitch.tcl]

# a buffer at every switching port, scan ports included, which repair keeps
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# timing-driven placement from there
global_placement -incremental -timing_driven -routability_driven -density 0.62
estimate_parasitics -placement

# slew, load and fan-out first, scan enable tree included, then setup
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 20 -format end > $reports/3_place_ends.rpt
report_long_paths $reports/3_place_long_paths.rpt 1000
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout input_pins} > $reports/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.rpt
# buffers and multiplexers added here join the supply nets
global_connect
save_stage 3_place
