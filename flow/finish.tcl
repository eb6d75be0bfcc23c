source [file join [file dirname [info script]] common.tcl]
load_stage 5_route 1

# fill the rows with decaps, then plain fillers, in each threshold so that the implants stay even
set fillers {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_design_area
write_verilog $build/6_final.v
save_stage 6_final
