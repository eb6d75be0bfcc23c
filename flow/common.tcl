read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
# slow corner for setup, fast for hold; the macros have a typical view only, at both
define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner fast $lib
}

set build $::env(BUILD)
set reports $build/reports
set constraints [file join [file dirname [info script]] constraints]
file mkdir $reports

# the design as the previous stage left it, then the layout constraints and wire values;
# behind the clock tree the port budgets count from the tree's mean arrival
proc load_stage {stage {tree_built 0}} {
    read_db $::build/$stage.odb
    set ::clock_tree_built $tree_built
    read_sdc $::constraints/mds_flow.sdc
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {stage} {
    write_db $::build/$stage.odb
    write_def $::build/$stage.def
}

# The worst setup paths by start and end point, and the same grouped by the pair of
# registers' instance paths, for the RTL owners.
proc report_long_paths {file count} {
    set out [open $file w]
    set groups {}
    foreach path [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
        set slack [expr {[$path slack] * 1e12}]
        set from [get_full_name [$path startpoint]]
        set to [get_full_name [$path endpoint]]
        puts $out [format "%8.1f  %s -> %s" $slack $from $to]
        set key [regsub -all {\[[0-9]+\]} "[regsub {\.[^.]*$} [regsub {/[^/]*$} $from {}] {}] -> [regsub {\.[^.]*$} [regsub {/[^/]*$} $to {}] {}]" {[*]}]
        if {![dict exists $groups $key] || $slack < [lindex [dict get $groups $key] 0]} {
            dict set groups $key [list $slack [expr {[dict exists $groups $key] ? [lindex [dict get $groups $key] 1] + 1 : 1}]]
        } else {
            dict set groups $key [list [lindex [dict get $groups $key] 0] [expr {[lindex [dict get $groups $key] 1] + 1}]]
        }
    }
    puts $out "\nworst slack, endpoints, from -> to (instance paths)"
    foreach {key value} [lsort -stride 2 -index {1 0} -real $groups] {
        puts $out [format "%8.1f  %5d  %s" {*}$value $key]
    }
    close $out
}
