source [file join [file dirname [info script]] common.tcl]

# The furthest stage the flow has written is checked as far as it goes: macros from the
# floorplan, supplies from the power grid, timing from placement, wires from routing.
set stages {2_1_floorplan 2_2_scan 2_3_pdn 3_place 4_cts 5_route 6_final}
set level -1
foreach name $stages {
    if {[file exists $build/$name.odb]} {
        set level [lsearch -exact $stages $name]
    }
}
if {$level < 0} {
    puts "check: FAIL  stage: no database in $build"
    exit 1
}
set stage [lindex $stages $level]
set part $::env(CHECK_PART)
puts "check: note  stage: $stage, part $part"

# open items: the pending list's own rows, 'KEY  reason' with no colon in the key
set pending [dict create]
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
if {[file exists $pending_file]} {
    set rows [open $pending_file]
    foreach line [split [read $rows] \n] {
        if {[regexp {^([a-z0-9_]+)\s+(\S.*)$} $line -> key reason]} {
            dict set pending $key $reason
        }
    }
    close $rows
}

set failures 0
proc result {key passed detail} {
    if {$passed} {
        puts "check: pass  $key: $detail"
    } elseif {[dict exists $::pending $key]} {
        puts "check: pending  $key: $detail ([dict get $::pending $key])"
    } else {
        puts "check: FAIL  $key: $detail"
        incr ::failures
    }
}

proc finish {} {
    puts "check: $::failures failed"
    exit [expr {$::failures > 0}]
}

if {$part eq "layout"} {
    read_db $build/$stage.odb
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set core [$block getCoreArea]

    # macros: no overlap, inside the core, on the manufacturing grid, and the lower edge on
    # the M4 pitch so that the macro pins stay on tracks
    set grid [$tech getManufacturingGrid]
    set m4_pitch [[$tech findLayer M4] getPitch]
    set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
    set illegal {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            lappend illegal "[$inst getName] outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid || [$box yMin] % $m4_pitch} {
            lappend illegal "[$inst getName] off grid"
        }
        foreach other $macros {
            set second [$other getBBox]
            if {[$inst getName] < [$other getName] && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
                [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
                lappend illegal "[$inst getName] overlaps [$other getName]"
            }
        }
    }
    result flow_macros [expr {[llength $macros] > 0 && ![llength $illegal]}] \
        [expr {[llength $illegal] ? [join [lrange $illegal 0 5] ", "] : "[llength $macros] macros legal"}]

    # supplies: every supply pin on its net, and the grid reaching every cell
    if {$level >= 2} {
        set loose {}
        foreach inst [$block getInsts] {
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                    lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
        set grid_faults {}
        foreach net {VDD VSS} {
            if {[catch {check_power_grid -net $net -dont_require_terminals -error_file $reports/check_flow_$net.rpt} message]} {
                lappend grid_faults "$net: $message"
            }
        }
        result flow_supply [expr {![llength $loose] && ![llength $grid_faults]}] \
            [expr {[llength $loose] || [llength $grid_faults] ? "[llength $loose] supply pins open [join [lrange $loose 0 3] {, }] [join $grid_faults {, }]" : "every supply pin connected, VDD and VSS grids whole"}]
    }

    # routing: every signal net with two or more pins has wires, and the router's last check
    # found no violation
    if {$level >= 5} {
        set unrouted {}
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
            if {[$net getWire] eq "NULL"} {
                lappend unrouted [$net getName]
            }
        }
        result flow_unrouted [expr {![llength $unrouted]}] "[llength $unrouted] signal nets without wires [join [lrange $unrouted 0 4] {, }]"

        set drc_file $reports/5_route_drc.rpt
        if {![file exists $drc_file]} {
            result flow_drc 0 "no router report $drc_file"
        } else {
            set report [open $drc_file]
            set violations 0
            set unread {}
            foreach line [split [read $report] \n] {
                if {[string match "violation type:*" $line]} {
                    incr violations
                } elseif {$line ne "" && ![string is space [string index $line 0]]} {
                    lappend unread $line
                }
            }
            close $report
            result flow_drc [expr {$violations == 0 && ![llength $unread]}] \
                "$violations router violations[expr {[llength $unread] ? ", unread line: [lindex $unread 0]" : ""}]"
        }
    }
    finish
}

# one sign-off mode: its own constraints, the tree's clocks once built, extracted wires once routed
if {$level < 3} {
    puts "check: note  timing: not placed yet"
    finish
}
set mode $part
set mode_constraints [expr {[info exists ::env(CHECK_CONSTRAINTS)] ? $::env(CHECK_CONSTRAINTS) : $constraints}]
read_db $build/$stage.odb
set ::clock_tree_built [expr {$level >= 4}]

# a pattern that finds no object leaves its constraint empty
sta::redirect_string_begin
read_sdc $mode_constraints/mds_$mode.sdc
set messages [sta::redirect_string_end]
set unmatched [lsearch -all -inline -regexp [split $messages \n] {(WARNING|ERROR).*(not found|does nothing|matches nothing)}]
result flow_unmatched_$mode [expr {![llength $unmatched]}] \
    [expr {[llength $unmatched] ? "[llength $unmatched] warnings: [join [lrange $unmatched 0 2] {; }]" : "every constraint matches"}]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$level >= 5} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $build/check_flow_$mode.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build/check_flow_$mode.spef
    }
} else {
    estimate_parasitics -placement
}

# The timer lists endpoints without a clocked check, also those that a set_max_delay
# bounds; an endpoint counts only if no path at all is timed to it.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set messages [sta::redirect_string_end]
set listed [lmap line [lsearch -all -inline -regexp [split $messages \n] {^\s+\S+$}] {string trim $line}]
if {![llength $listed] && [string match -nocase *unconstrained* $messages]} {
    set listed [list "unread report: [string trim $messages]"]
}
set endpoints {}
foreach name $listed {
    set object [expr {[string match */* $name] ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    if {$object eq "" || ![llength [find_timing_paths -to $object -path_delay max]]} {
        lappend endpoints $name
    }
}
result flow_unconstrained_$mode [expr {![llength $endpoints]}] \
    "[llength $endpoints] unconstrained endpoints, [expr {[llength $listed] - [llength $endpoints]}] bounded by a maximum delay alone [join [lrange $endpoints 0 3] {, }]"

# hold is repaired on the built tree, so it is judged from then on
foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    result flow_setup_$mode [expr {$setup >= 0}] [format "%s corner WNS %.1f ps" $corner $setup]
    if {$::clock_tree_built} {
        set hold [worst_slack -min -corner $corner]
        result flow_hold_$mode [expr {$hold >= 0}] [format "%s corner WNS %.1f ps" $corner $hold]
    }
}
finish
