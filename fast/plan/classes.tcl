# Release 1.1's routed layout timed once with the speed grade's functional constraints (750 ps):
# setup at the slow corner on the sign-off extraction of release 1.1, every failing endpoint
# once, sorted into the classes of the speed-grade plan. Run from the project's root:
#   make pnr-script SCRIPT=fast/plan/classes.tcl PLAN_DB=... PLAN_SPEF=... PLAN_OUT=...
source fast/flow/common.tcl

read_db $::env(PLAN_DB)
set ::clock_tree_built 1
read_sdc fast/flow/constraints/mds_func.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(PLAN_SPEF)

# The SRAMs have typical views only. PLAN_SRAM_SCALE times their arcs and checks as the kit's
# own flip-flops slow from TT to SS, with the 5% derate of the cells on the arcs.
if {[info exists ::env(PLAN_SRAM_SCALE)]} {
    set macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
    set_timing_derate -late -cell_delay [expr {$::env(PLAN_SRAM_SCALE) * 1.05}] $macros
    set_timing_derate -early -cell_delay [expr {$::env(PLAN_SRAM_SCALE) * 0.95}] $macros
    set_timing_derate -late -cell_check $::env(PLAN_SRAM_SCALE) $macros
}

# the master of a pin's cell, empty for a port
proc master_of {pin} {
    if {[get_ports -quiet [get_full_name $pin]] ne ""} {
        return ""
    }
    return [get_property [$pin instance] ref_name]
}

# the class of one failing path, from its start and end points
proc path_class {from to from_master to_master} {
    if {[string match bm_* $to] || [string match bm_ready* $from]} { return "east-edge ports (bm_*)" }
    if {[string match rc_* $from]} { return "west-edge ports (rc_*)" }
    if {[string match fake* $from_master]} { return "SRAM reads" }
    if {[string match fake* $to_master]} { return "SRAM writes" }
    if {[string match ICG* $to_master]} { return "clock-gate enables" }
    if {[string match *running_state* $to]} { return "running-minimum loop" }
    if {[string match *u_rot_* $from] || [string match *u_rot_* $to]} { return "rotator" }
    if {[string match scan_out* $to]} { return "scan outputs (bounded in func)" }
    set parts [split [regsub {/[^/]*$} [regsub -all {\\} $to {}] {}] .]
    set unit [lindex $parts 0]
    if {$unit eq "u_dec" && [llength $parts] > 2} {
        set unit "u_dec.[regsub -all {\[[0-9]+\]} [lindex $parts 1] {[*]}]"
    }
    return "register to register, $unit"
}

# every endpoint once, its worst path; the failing ones are listed
set out [open $::env(PLAN_OUT) w]
set classes {}
set failing 0
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6]
foreach path $paths {
    set slack [expr {[$path slack] * 1e12}]
    set start [$path startpoint]
    set end [$path endpoint]
    set from [get_full_name $start]
    set to [get_full_name $end]
    set class [path_class $from $to [master_of $start] [master_of $end]]
    if {![dict exists $classes $class]} {
        dict set classes $class [list 0 0 $slack]
    }
    lassign [dict get $classes $class] count fails worst
    if {$slack < 0} {
        puts $out [format "%8.1f  %-36s %s -> %s" $slack $class $from $to]
        incr fails
        incr failing
    }
    dict set classes $class [list [incr count] $fails [expr {min($worst, $slack)}]]
}
close $out
puts [format "plan: %d endpoints timed, %d failing at 750 ps, slow corner; worst %.1f ps, total %.1f ps" \
    [llength $paths] $failing [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
foreach {class figures} [lsort -stride 2 -index {1 2} -real $classes] {
    puts [format "plan: %-40s %6d endpoints, %5d failing, worst %7.1f ps" $class {*}$figures]
}
