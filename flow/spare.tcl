source [file join $::env(FLOW_DIR) common.tcl]
set stage $::env(SPARE_STAGE)

# lines split at single spaces, since database names hold backslashes
proc read_records {file} {
    set records {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {$line ne ""} {
            lappend records [split $line " "]
        }
    }
    close $channel
    return $records
}

proc write_lines {file lines} {
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    set box [$wire getBBox]
    return "[$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# the plan's groups: centres, spares {name master group} and each group's tie {cell net}
set centres [dict create]
set spares {}
set ties [dict create]
foreach record [read_records $build/spare_groups.txt] {
    lassign $record kind group name master net
    switch $kind {
        group {
            dict set centres $group [lrange $record 2 3]
        }
        cell {
            lappend spares [list $name $master $group]
        }
        tie {
            lappend spares [list $name $master $group]
            dict set ties $group [list $name $net]
        }
    }
}

# start cells that are gone must be fill lost under spares, and the others must stand as
# they did, master and orientation included
proc check_start {} {
    set gone 0
    set moved {}
    foreach record [read_records $::build/spare_start_cells.txt] {
        lassign $record name master x y orient
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            if {[[$::db findMaster $master] getType] ne "CORE_SPACER"} {
                lappend moved "$name removed"
            }
            incr gone
            continue
        }
        if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
            lappend moved $name
        }
    }
    if {[llength $moved]} {
        error "start cells moved or changed: [lrange $moved 0 9]"
    }
    puts "spare: every start cell in place, $gone fill cells gone"
    return $gone
}

if {$stage eq "place"} {
    read_db $::env(SPARE_START)
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDefUnits]

    # the start as the later stages compare it
    set lines {}
    foreach inst [$block getInsts] {
        lappend lines "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation] { }] [$inst getOrient]"
    }
    write_lines $build/spare_start_cells.txt [lsort $lines]
    set lines {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            lappend lines "[$net getName] [wire_signature $net]"
        }
    }
    write_lines $build/spare_start_wires.txt [lsort $lines]

    # Fill within 5 um of a group centre is lifted, so that the group finds free sites around
    # its centre; the centres are binned at that pitch.
    set window [expr {5 * $dbu}]
    set bins [dict create]
    dict for {group point} $centres {
        lassign $point x y
        dict lappend bins [expr {$x / $window}],[expr {$y / $window}] $point
    }
    set lifted {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        lassign [centre $inst] x y
        set near 0
        foreach i {-1 0 1} {
            foreach j {-1 0 1} {
                set key [expr {$x / $window + $i}],[expr {$y / $window + $j}]
                if {![dict exists $bins $key]} continue
                foreach point [dict get $bins $key] {
                    if {abs($x - [lindex $point 0]) <= $window && abs($y - [lindex $point 1]) <= $window} {
                        set near 1
                    }
                }
            }
        }
        if {!$near} continue
        lappend lifted [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [$inst getSourceType]]
        odb::dbInst_destroy $inst
    }

    # start cells locked while the spares are legalized from their group centres
    set held [dict create]
    foreach inst [$block getInsts] {
        dict set held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    set placed {}
    foreach spare $spares {
        lassign $spare name master_name group
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master $name]
        if {$inst eq "NULL"} {
            error "instance $name exists in the start"
        }
        lassign [dict get $centres $group] x y
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        lappend placed [list $inst $group]
    }
    global_connect
    detailed_placement
    dict for {inst status} $held {
        $inst setPlacementStatus $status
    }

    set total 0.0
    set worst 0.0
    foreach item $placed {
        lassign $item inst group
        lassign [centre $inst] x y
        lassign [dict get $centres $group] cx cy
        set gap [expr {hypot($x - $cx, $y - $cy) / $dbu}]
        set total [expr {$total + $gap}]
        if {$gap > $worst} {
            set worst $gap
            set worst_name [$inst getName]
        }
    }

    # lifted fill back in place wherever no spare landed
    set taken [dict create]
    foreach item $placed {
        set box [[lindex $item 0] getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set lost 0
    foreach record $lifted {
        lassign $record name master x y orient status source
        set width [[$db findMaster $master] getWidth]
        set free 1
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                    set free 0
                }
            }
        }
        if {!$free} {
            incr lost
            continue
        }
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        $inst setSourceType $source
    }

    check_placement
    check_start
    set lines [list \
        [format "spares placed           %d in %d groups" [llength $placed] [dict size $centres]] \
        [format "displacement            largest %.2f um (%s), mean %.2f um from the group centre" $worst $worst_name [expr {$total / [llength $placed]}]] \
        [format "fill lifted             %d, %d of them lost under spares" [llength $lifted] $lost]]
    puts "spare: [join $lines "\nspare: "]"
    write_lines $build/spare_2_place.txt $lines
    save_stage spare_2_place
}

# The ties are connected inside the incremental session, so that global routing takes up the
# new nets. The router keeps the other wires but may move a neighbour to make room.
if {$stage eq "route"} {
    load_stage spare_2_place 1
    set block [ord::get_db_block]
    set db [ord::get_db]
    set_routing_layers -signal M2-M7 -clock M4-M7

    global_route -start_incremental
    set tie_nets {}
    dict for {group tie} $ties {
        lassign $tie tie_name net_name
        set net [odb::dbNet_create $block $net_name]
        if {$net eq "NULL"} {
            error "net $net_name exists"
        }
        $net setSigType SIGNAL
        foreach iterm [[$block findInst $tie_name] getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL"} {
                $iterm connect $net
            }
        }
        foreach spare $spares {
            lassign $spare name master spare_group
            if {$spare_group ne $group || $name eq $tie_name} continue
            foreach iterm [[$block findInst $name] getITerms] {
                if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
                    $iterm connect $net
                }
            }
        }
        lappend tie_nets $net
    }
    global_route -end_incremental -congestion_report_file $reports/spare_3_congestion.rpt
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/spare_3_route_drc.rpt

    # kept from later optimization
    foreach spare $spares {
        [$block findInst [lindex $spare 0]] setDoNotTouch 1
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }

    set violations 0
    if {[file exists $reports/spare_3_route_drc.rpt]} {
        set channel [open $reports/spare_3_route_drc.rpt]
        set violations [regexp -all -line {^violation type:} [read $channel]]
        close $channel
    }
    set open_ties [llength [lmap net $tie_nets {expr {[$net getWire] eq "NULL" ? $net : [continue]}}]]
    set rerouted {}
    foreach record [read_records $build/spare_start_wires.txt] {
        set net [$block findNet [lindex $record 0]]
        if {$net eq "NULL" || [wire_signature $net] ne [join [lrange $record 1 end] " "]} {
            lappend rerouted [lindex $record 0]
        }
    }
    write_lines $build/spare_rerouted.txt $rerouted
    set lines [list \
        [format "tie nets routed         %d, %d without wire" [llength $tie_nets] $open_ties] \
        [format "router violations       %d" $violations] \
        [format "other nets rerouted     %d, names in spare_rerouted.txt" [llength $rerouted]]]
    puts "spare: [join $lines "\nspare: "]"
    write_lines $build/spare_3_route.txt $lines
    save_stage spare_3_route
}

# Fill goes into the gaps alone, and the router checks the whole layout once more, as the
# flow does after routing.
if {$stage eq "final"} {
    load_stage spare_3_route 1
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDefUnits]

    set fillers {}
    foreach vt {R L SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fillers ${cell}_ASAP7_75t_$vt
        }
    }
    filler_placement -prefix spare_fill_ $fillers
    global_connect
    check_placement
    set gone [check_start]
    drt::check_drc -output_file $reports/5_route_drc.rpt
    write_verilog $build/6_final.v
    save_stage 6_final

    # spares as placed, and every cell added to or removed from the start
    set lines {}
    foreach spare $spares {
        lassign $spare name master group
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        lappend lines [format "%s %s %.3f %.3f %s" $name [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $group]
    }
    write_lines $build/spare_cells.txt $lines
    set start [dict create]
    foreach record [read_records $build/spare_start_cells.txt] {
        dict set start [lindex $record 0] [lindex $record 1]
    }
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $start [$inst getName]]} {
            lappend added "[$inst getName] [[$inst getMaster] getName]"
        }
    }
    write_lines $build/spare_added.txt [lsort $added]
    set removed [lmap name [dict keys $start] {expr {[$block findInst $name] eq "NULL" ? "$name [dict get $start $name]" : [continue]}}]
    write_lines $build/spare_removed.txt [lsort $removed]

    # layers of the tie nets' wires, read from the DEF as written
    set layers [dict create]
    set channel [open $build/6_final.def]
    set in_tie 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*- (\S+)} $line -> net]} {
            set in_tie [string match spare_g*_tie_net $net]
        }
        if {$in_tie} {
            foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (M[0-9]+) } $line] {
                dict incr layers $layer
            }
        }
    }
    close $channel

    set channel [open $reports/5_route_drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    set fill_added [llength [lsearch -all -glob $added spare_fill_*]]
    set lines [concat [read_records $build/spare_2_place.txt] [read_records $build/spare_3_route.txt]]
    set lines [lmap record $lines {join $record " "}]
    lappend lines \
        [format "tie wire shapes         %s" [join [lmap {layer count} [lsort -stride 2 $layers] {string cat "$layer $count"}] ", "]] \
        [format "cells added             %d (%d spares, %d fill)" [llength $added] [expr {[llength $added] - $fill_added}] $fill_added] \
        [format "cells removed           %d fill, names in spare_removed.txt" $gone] \
        "start cells moved       0" \
        [format "router check, layout    %d violations" $violations] \
        "check_placement         passed"
    write_lines $build/spare_report.txt $lines
    puts "spare: [join $lines "\nspare: "]"
}
