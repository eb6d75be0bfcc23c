source [file join $::env(FLOW_DIR) common.tcl]
set stage $::env(METAL_STAGE)

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc read_records {file} {
    set records {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {$line ne "" && ![string match #* $line]} {
            lappend records [split $line " "]
        }
    }
    close $channel
    return $records
}

proc write_lines {file lines} {
    set channel [open $file w]
    foreach line $lines {
        puts $channel $line
    }
    close $channel
}

# every cell with its master, place and orientation, fill included
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    return $places
}

proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set box [$wire getBBox]
    if {$box eq "NULL"} {
        return "empty"
    }
    return "[$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# The change's spares take their pins from the patch: each spare input leaves its group's tie
# net, each moved pin leaves its net, and every net that gains or loses a pin is routed again.
if {$stage eq "netlist"} {
    read_db $::env(METAL_START)
    set block [ord::get_db_block]
    set touched [dict create]
    set made 0
    set connected 0
    foreach record [read_records $::env(METAL_EDITS)] {
        switch [lindex $record 0] {
            net {
                set name [lindex $record 1]
                if {[$block findNet [db_name $name]] ne "NULL"} {
                    error "net $name is in the base already"
                }
                odb::dbNet_create $block $name
                dict set touched $name 1
                incr made
            }
            pin {
                lassign [lrange $record 1 end] inst_name pin net_name
                set inst [$block findInst [db_name $inst_name]]
                if {$inst eq "NULL"} {
                    error "no instance $inst_name"
                }
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL"} {
                    error "$inst_name has no pin $pin"
                }
                set net [$block findNet [db_name $net_name]]
                if {$net eq "NULL"} {
                    error "no net $net_name"
                }
                # spares and their tie nets are kept from optimization, and stay so once used
                set kept [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                set old [$iterm getNet]
                if {$old ne "NULL"} {
                    if {[$old isSpecial]} {
                        error "$inst_name/$pin is on the supply net [$old getName]"
                    }
                    dict set touched [$old getName] 1
                    set old_kept [$old isDoNotTouch]
                    $old setDoNotTouch 0
                    $iterm disconnect
                    $old setDoNotTouch $old_kept
                }
                $iterm connect $net
                $inst setDoNotTouch $kept
                dict set touched $net_name 1
                incr connected
            }
            default {
                error "unknown edit [join $record " "]"
            }
        }
    }
    foreach name [dict keys $touched] {
        set net [$block findNet [db_name $name]]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            error "net $name is left with fewer than two pins"
        }
    }
    write_lines $::build/metal_1_nets.txt [lsort [dict keys $touched]]
    puts "metal: $made nets made, $connected pins connected, [dict size $touched] nets to route"
    write_db $::build/metal_1_netlist.odb
    write_def $::build/metal_1_netlist.def
}

# The scratch layout holds every other net as special wiring, which the router leaves, and
# offers it the lower layers alone. The revision's nets come without their wires and are
# routed anew; keeping their wires left violations at crowded spares (run 034).
if {$stage eq "route"} {
    read_def $::env(METAL_SCRATCH)
    set_routing_layers -signal $::env(METAL_LAYERS)
    set top [lindex [split $::env(METAL_LAYERS) -] end]
    set bottom [lindex [split $::env(METAL_LAYERS) -] 0]
    set name [file rootname [file tail $::env(METAL_SCRATCH)]]
    global_route -congestion_report_file $::reports/${name}_congestion.rpt
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::reports/${name}_drc.rpt
    write_def $::build/${name}_routed.def
}

# The spliced layout is read back, and checked against the base: no cell added, removed,
# resized or moved, fill included.
if {$stage eq "final"} {
    read_def $::build/metal_2_route.def
    set block [ord::get_db_block]
    read_sdc $::constraints/mds_flow.sdc
    set_propagated_clock [all_clocks]
    source $::env(PLATFORM_DIR)/setRC.tcl
    detailed_route -check_only -output_drc $::reports/5_route_drc.rpt
    set places [cell_places $block]
    set base [dict create]
    foreach record [read_records $::build/metal_base_cells.txt] {
        dict set base [lindex $record 0] [join [lrange $record 1 end] " "]
    }
    set moved 0
    foreach name [dict keys $base] {
        if {![dict exists $places $name]} {
            error "cell $name of the base is gone"
        }
        if {[dict get $places $name] ne [dict get $base $name]} {
            puts "metal: $name [dict get $base $name] -> [dict get $places $name]"
            incr moved
        }
    }
    set added [expr {[dict size $places] - [dict size $base]}]
    if {$moved || $added} {
        error "the revision moved or resized $moved cells and added $added"
    }
    check_placement
    write_verilog $::build/6_final.v
    write_db $::build/6_final.odb
    write_def $::build/6_final.def
    puts "metal: no cell added, removed, resized or moved"
}

# the base's cells and wires, for the final stage's comparison
if {$stage eq "base"} {
    read_db $::env(METAL_START)
    set block [ord::get_db_block]
    set lines {}
    dict for {name record} [cell_places $block] {
        lappend lines "$name $record"
    }
    write_lines $::build/metal_base_cells.txt $lines
    set lines {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            lappend lines "[$net getName] [wire_signature $net]"
        }
    }
    write_lines $::build/metal_base_wires.txt $lines
}

# The final layout timed in one sign-off mode on extracted wires, setup at the slow corner and
# hold at the fast one; the stage fails on a negative slack, which sign-off would fail too.
if {$stage eq "mode"} {
    set mode $::env(METAL_MODE)
    read_db $::build/6_final.odb
    set ::clock_tree_built 1
    read_sdc $::constraints/mds_$mode.sdc
    set_propagated_clock [all_clocks]
    source $::env(PLATFORM_DIR)/setRC.tcl
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::build/metal_timing_$mode.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::build/metal_timing_$mode.spef
    }
    file delete $::build/metal_timing_$mode.spef
    set setup [worst_slack -max -corner slow]
    set hold [worst_slack -min -corner fast]
    set line [format "%s setup %.1f ps at the slow corner, hold %.1f ps at the fast corner" $mode $setup $hold]

    # the change's own paths, through the outputs of the spares that it uses
    set outputs [get_pins -quiet spare_*/Y]
    set new_setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -through $outputs] 0] slack]
    set new_hold [get_property [lindex [find_timing_paths -path_delay min -corner fast -through $outputs] 0] slack]
    set new_line [format "%s new paths: setup %.1f ps at the slow corner, hold %.1f ps at the fast corner" $mode $new_setup $new_hold]
    report_checks -path_delay max -corner slow -through $outputs -fields {slew cap fanout} > $::reports/metal_${mode}_new_setup.rpt
    report_checks -path_delay min -corner fast -through $outputs -fields {slew cap fanout} > $::reports/metal_${mode}_new_hold.rpt
    puts "metal: timing $new_line"
    write_lines $::build/metal_timing_$mode.txt [list $line $new_line]
    report_checks -path_delay max -corner slow -group_path_count 10 -format end > $::reports/metal_${mode}_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 -format end > $::reports/metal_${mode}_hold.rpt
    report_checks -path_delay max -corner slow -fields {slew cap fanout input_pins} > $::reports/metal_${mode}_worst.rpt
    puts "metal: timing $line"
    if {$setup < 0 || $hold < 0} {
        error "metal: $mode fails timing: $line"
    }
}
