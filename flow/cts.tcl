source [file join [file dirname [info script]] common.tcl]
load_stage 3_place

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $::env(PNR_DONT_USE_CELLS)

# clock wires are estimated on M5, where the tree runs, not at the platform's mean
set_wire_rc -clock -layer M5

# One tree per clock from the north entry. SLVT buffers keep the insertion delay of the
# 18,000-sink tree under the 380 ps budget; skew is bounded so that the tree does not spend
# the 60 ps budget on data paths. The root multiplexers stay single, one per phase group.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_size 24 -max_skew 40 -no_gate_clones
set_propagated_clock [all_clocks]

# port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $constraints/mds_flow.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement

repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_latency > $reports/4_cts_latency.rpt
report_clock_skew > $reports/4_cts_skew.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -format end > $reports/4_cts_ends.rpt
report_long_paths $reports/4_cts_long_paths.rpt 1000
report_checks -path_delay min -group_path_count 20 -format end > $reports/4_cts_hold_ends.rpt
# buffers and multiplexers added here join the supply nets
global_connect
save_stage 4_cts
