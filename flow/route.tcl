source [file join [file dirname [info script]] common.tcl]
load_stage 4_cts 1

# signals on M2 to M7, M1 only for pin access; M8 and M9 carry power alone
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $::env(PNR_DONT_USE_CELLS)

global_route -guide_file $build/5_route.guide -congestion_report_file $reports/5_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 0
detailed_placement
global_route -guide_file $build/5_route.guide -congestion_report_file $reports/5_congestion.rpt
# buffers and multiplexers added here join the supply nets
global_connect
save_stage 5_1_grt

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/5_route_drc.rpt

# Global-route estimates overstate the short wires, so hold that met there can miss on
# extracted wires at the fast corner; the repair runs again on the extraction.
source $::env(ROUTED_REPAIR)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
detailed_route -check_only -output_drc $reports/5_route_drc.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_long_paths $reports/5_route_long_paths.rpt 1000
# buffers and multiplexers added here join the supply nets
global_connect
save_stage 5_route
