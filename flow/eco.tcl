source [file join [file dirname [info script]] common.tcl]
source $::env(ECO_REPAIR)
set stage $::env(ECO_STAGE)

# A database name escapes the brackets of a netlist name.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "no instance $name in the database"
    }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

# The lines of a file split at single spaces; names hold backslashes, so no Tcl list parsing.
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

proc open_block {file} {
    read_db $file
    set ::block [ord::get_db_block]
    set ::db [ord::get_db]
    set ::dbu [$::block getDefUnits]
}

# the start's cells as the first stage listed them: name -> {master x y orient}
proc start_cells {} {
    set cells [dict create]
    foreach record [read_records $::build/eco_start_cells.txt] {
        dict set cells [lindex $record 0] [lrange $record 1 end]
    }
    return $cells
}

proc added_cells {start} {
    return [lmap inst [$::block getInsts] {expr {[dict exists $start [$inst getName]] ? [continue] : $inst}}]
}

proc start_insts {start} {
    return [lmap inst [$::block getInsts] {expr {[dict exists $start [$inst getName]] ? $inst : [continue]}}]
}

proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    set box [$wire getBBox]
    return "[$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Fill near the given cells (all of it for a spread) is lifted before they are placed, and
# put back afterwards under its own name and place wherever no new cell landed.
proc lift_fill {cells everywhere} {
    set bin [expr {5 * $::dbu}]
    set window [dict create]
    foreach inst $cells {
        lassign [centre $inst] x y
        for {set i -2} {$i <= 2} {incr i} {
            for {set j -2} {$j <= 2} {incr j} {
                dict set window [expr {$x / $bin + $i}],[expr {$y / $bin + $j}] 1
            }
        }
    }
    set fill {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        lassign [centre $inst] x y
        if {!$everywhere && ![dict exists $window [expr {$x / $bin}],[expr {$y / $bin}]]} continue
        lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
    }
    return $fill
}

proc restore_fill {fill new_cells} {
    set occupied [dict create]
    foreach inst $new_cells {
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set lost {}
    foreach record $fill {
        lassign $record name master x y orient placement
        set width [[$::db findMaster $master] getWidth]
        set clear 1
        if {[dict exists $occupied $y]} {
            foreach span [dict get $occupied $y] {
                if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                    set clear 0
                    break
                }
            }
        }
        if {!$clear} {
            lappend lost $name
            continue
        }
        set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $placement
    }
    puts "eco: [llength $fill] fill cells lifted, [llength $lost] of them lost under new cells"
    return $lost
}

# Start cells are held in place and as they are while new cells are placed or repaired.
proc hold_start {cells hold} {
    foreach inst $cells {
        if {$hold} {
            dict set ::held_status $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        } else {
            $inst setPlacementStatus [dict get $::held_status $inst]
        }
        $inst setDoNotTouch $hold
    }
}

# New cells are legalized among the locked start cells. For a spread the registers settle
# first beside their clock sinks and stay there, and the logic then moves by timing-driven
# global placement.
proc place_new {start spread} {
    set held [start_insts $start]
    hold_start $held 1
    detailed_placement
    if {$spread} {
        set registers [lmap inst [added_cells $start] {expr {[is_register $inst] ? $inst : [continue]}}]
        foreach inst $registers {
            $inst setPlacementStatus LOCKED
        }
        global_placement -incremental -timing_driven -density $::env(ECO_PLACE_DENSITY)
        detailed_placement
        foreach inst $registers {
            $inst setPlacementStatus PLACED
        }
    }
    hold_start $held 0
}

# Setup repair reaches only the new cells. It is repeated while the rewired registers gain,
# since one call may leave the ends that lie far behind the others for the next.
proc repair_new_setup {start margin} {
    set held [start_insts $start]
    hold_start $held 1
    set worst [lindex [eco_endpoint_slack] 0]
    for {set round 1} {$round <= 4 && $worst < $margin} {incr round} {
        repair_timing -setup -setup_margin $margin
        set gained [expr {[lindex [eco_endpoint_slack] 0] - $worst}]
        set worst [lindex [eco_endpoint_slack] 0]
        puts [format "eco: setup repair round %d, rewired registers %.1f ps, design %.1f ps" $round $worst [worst_slack -max -corner slow]]
        if {$gained < 1.0} break
    }
    hold_start $held 0
}

proc repair_new_hold {start margin} {
    set held [start_insts $start]
    hold_start $held 1
    eco_repair_hold $margin
    hold_start $held 0
}

proc check_unmoved {start} {
    set moved {}
    foreach inst [start_insts $start] {
        set record [dict get $start [$inst getName]]
        if {[lrange $record 1 2] ne [$inst getLocation] || [lindex $record 0] ne [[$inst getMaster] getName]} {
            lappend moved [$inst getName]
        }
    }
    if {[llength $moved]} {
        error "start cells moved or changed: [lrange $moved 0 9]"
    }
}

# nets of the given cells, and every net that has lost its wire
proc nets_to_route {cells} {
    set names {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend names [$net getName]
            }
        }
    }
    foreach net [$::block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend names [$net getName]
        }
    }
    return [lsort -unique $names]
}

# Wires of the touched nets are destroyed inside an incremental session, so that global
# routing takes them up again and detailed routing routes only them.
proc route_nets {names report} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    global_route -start_incremental
    set count 0
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    global_route -end_incremental -congestion_report_file $::reports/${report}_congestion.rpt
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::reports/${report}_drc.rpt
    set violations 0
    if {[file exists $::reports/${report}_drc.rpt]} {
        set channel [open $::reports/${report}_drc.rpt]
        set violations [regexp -all -line {^violation type:} [read $channel]]
        close $channel
    }
    puts "eco: $count nets routed again, $violations router violations"
    write_lines $::build/${report}_routing.txt [list "nets $count" "violations $violations"]
}

# the worst slacks at the data inputs of the registers that the change rewires
proc eco_endpoint_slack {} {
    set setup ""
    set hold ""
    foreach record [read_records $::env(ECO_EDITS)] {
        if {[lindex $record 0] ne "eco_data"} continue
        set pin [get_pins -quiet "[db_name [string trim [lindex $record 1] {{}}]]/D"]
        if {![llength $pin]} continue
        foreach {kind corner} {max slow min fast} {
            set path [find_timing_paths -to $pin -path_delay $kind -corner $corner]
            if {![llength $path]} continue
            set slack [expr {[[lindex $path 0] slack] * 1e12}]
            if {$kind eq "max" && ($setup eq "" || $slack < $setup)} {
                set setup $slack
            } elseif {$kind eq "min" && ($hold eq "" || $slack < $hold)} {
                set hold $slack
            }
        }
    }
    return [list $setup $hold]
}

proc slack_text {slack} {
    return [expr {$slack eq "" ? "none" : [format "%.1f ps" $slack]}]
}

# setup at the slow corner and hold at the fast one on extracted wires, in the constraints
# read last
proc report_extracted {label} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::build/$label.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::build/$label.spef
    }
    file delete $::build/$label.spef
    set line [format "%s setup %.1f ps tns %.1f ps, hold %.1f ps tns %.1f ps" $label \
        [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
        [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
    set lines [list $line]
    if {[info exists ::env(ECO_EDITS)] && [file exists $::env(ECO_EDITS)]} {
        lassign [eco_endpoint_slack] setup hold
        lappend lines "$label rewired registers setup [slack_text $setup], hold [slack_text $hold]"
    }
    puts "eco: timing [join $lines "\neco: timing "]"
    write_lines $::build/eco_timing_$label.txt $lines
    report_checks -path_delay max -corner slow -group_path_count 10 -format end > $::reports/${label}_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 -format end > $::reports/${label}_hold.rpt
    report_checks -path_delay max -corner slow -fields {slew cap fanout input_pins} > $::reports/${label}_worst.rpt
}

if {$stage eq "netlist"} {
    open_block $::env(ECO_START)

    # the start as the report compares it: cells and their places, and each net's wire
    set lines {}
    foreach inst [$block getInsts] {
        lappend lines "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation] { }] [$inst getOrient]"
    }
    write_lines $build/eco_start_cells.txt [lsort $lines]
    set lines {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        lappend lines "[$net getName] [wire_signature $net]"
    }
    write_lines $build/eco_start_wires.txt [lsort $lines]

    # the edit file's commands
    set new_cells {}
    set new_registers {}
    set touched [dict create]
    set lost_nets {}
    set clock_groups [dict create]
    set register_gate [dict create]
    set created_nets 0

    proc new_net {name} {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block $name]
            incr ::created_nets
        }
        dict set ::touched $name 1
        return $net
    }

    proc pin_net {inst pin} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "[$inst getName] has no pin $pin"
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [new_net "eco_net_[$inst getId]_$pin"]
            $iterm connect $net
        }
        dict set ::touched [$net getName] 1
        return $net
    }

    proc source_net {kind args} {
        switch $kind {
            net {
                return [new_net [lindex $args 0]]
            }
            register - macro {
                return [pin_net [find_inst [lindex $args 0]] [lindex $args 1]]
            }
            port {
                set port [$::block findBTerm [lindex $args 0]]
                if {$port eq "NULL" || [$port getNet] eq "NULL"} {
                    error "no port [lindex $args 0] in the database"
                }
                dict set ::touched [[$port getNet] getName] 1
                return [$port getNet]
            }
            default {
                error "unknown source $kind"
            }
        }
    }

    proc eco_clock_group {gate siblings} {
        dict set ::clock_groups $gate [lmap name $siblings {find_inst $name}]
    }

    proc eco_register {name master gate} {
        if {[$::block findInst [db_name $name]] ne "NULL"} {
            error "register $name is already in the database"
        }
        set inst [odb::dbInst_create $::block [$::db findMaster $master] [db_name $name]]
        lappend ::new_cells $inst
        lappend ::new_registers $inst
        dict set ::register_gate $inst $gate
        [$inst findITerm QN] connect [new_net "eco_net_q_[llength $::new_registers]"]
    }

    proc eco_cell {name master} {
        set cell_master [$::db findMaster $master]
        if {$cell_master eq "NULL"} {
            error "no cell $master"
        }
        set inst [odb::dbInst_create $::block $cell_master $name]
        if {$inst eq "NULL"} {
            error "instance $name exists"
        }
        lappend ::new_cells $inst
    }

    proc eco_pin {name pin args} {
        [[$::block findInst $name] findITerm $pin] connect [source_net {*}$args]
    }

    proc eco_data {name args} {
        set data_pin [[find_inst $name] findITerm D]
        set old [$data_pin getNet]
        if {$old ne "NULL"} {
            $data_pin disconnect
            dict set ::touched [$old getName] 1
            lappend ::lost_nets [$old getName]
        }
        $data_pin connect [source_net {*}$args]
    }

    source $::env(ECO_EDITS)

    # New cells start at the centre of the pins they share with placed cells, then of all their
    # data pins, in a few rounds; clock and scan pins do not pull, and cells in fixed stay.
    proc place_at_pins {cells fixed} {
        set moving [dict create]
        foreach inst $cells {
            if {![dict exists $fixed $inst]} {
                dict set moving $inst 1
            }
        }
        set anchors [dict create]
        set partners [dict create]
        foreach inst [dict keys $moving] {
            set points {}
            set others {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {$cell eq $inst} continue
                    if {[dict exists $moving $cell]} {
                        lappend others $cell
                    } elseif {[dict exists $::new_set $cell] && ![dict exists $fixed $cell]} {
                        continue
                    } else {
                        lappend points [centre $cell]
                    }
                }
                foreach port [$net getBTerms] {
                    set box [$port getBBox]
                    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
            }
            dict set anchors $inst $points
            dict set partners $inst $others
        }
        set position [dict create]
        for {set round 0} {$round < 40} {incr round} {
            foreach inst [dict keys $moving] {
                set points [dict get $anchors $inst]
                foreach other [dict get $partners $inst] {
                    if {[dict exists $position $other]} {
                        lappend points [dict get $position $other]
                    }
                }
                if {![llength $points]} continue
                set x 0.0
                set y 0.0
                foreach point $points {
                    set x [expr {$x + [lindex $point 0]}]
                    set y [expr {$y + [lindex $point 1]}]
                }
                dict set position $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
            }
        }
        foreach inst [dict keys $moving] {
            if {![dict exists $position $inst]} {
                error "[$inst getName] has no placed neighbour"
            }
            place_centre $inst {*}[dict get $position $inst]
        }
    }

    proc place_centre {inst x y} {
        set core [$::block getCoreArea]
        set master [$inst getMaster]
        set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x - [$master getWidth] / 2.0)))}]
        set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y - [$master getHeight] / 2.0)))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }

    set new_set [dict create]
    foreach inst $new_cells {
        dict set new_set $inst 1
    }
    place_at_pins $new_cells [dict create]

    # clock from the nearest register behind the same gate
    foreach inst $new_registers {
        set here [centre $inst]
        set best ""
        foreach sibling [dict get $clock_groups [dict get $register_gate $inst]] {
            set gap [distance $here [centre $sibling]]
            if {$best eq "" || $gap < $best_gap} {
                set best $sibling
                set best_gap $gap
            }
        }
        set clock [[$best findITerm CLK] getNet]
        [$inst findITerm CLK] connect $clock
        dict set touched [$clock getName] 1
        puts "eco: [$inst getName] clocked on [$clock getName] like [$best getName] ([format %.1f [expr {$best_gap / $dbu}]] um)"
    }

    # Each new register then moves among the other sinks of its clock net, so that the tree
    # keeps its skew, and the logic is placed again around the registers.
    set fixed [dict create]
    foreach inst $new_registers {
        set points [lmap iterm [[[$inst findITerm CLK] getNet] getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : [centre [$iterm getInst]]}}]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
        place_centre $inst $x $y
        dict set fixed $inst 1
    }
    place_at_pins $new_cells $fixed

    # scan enable from the nearest scan register
    set scan_registers {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $new_set $inst]} {
            lappend scan_registers [list $inst [centre $inst]]
        }
    }
    foreach inst $new_registers {
        set here [centre $inst]
        set nearest ""
        foreach item $scan_registers {
            lassign $item other point
            set gap [distance $here $point]
            if {$nearest eq "" || $gap < $nearest_gap} {
                set nearest $other
                set nearest_gap $gap
            }
        }
        set enable [[$nearest findITerm SE] getNet]
        [$inst findITerm SE] connect $enable
        dict set touched [$enable getName] 1
    }

    # Gates that drove only the old data inputs go, and so on backwards. Registers, macros,
    # clock-tree cells, taps, fill and cells that still drive something stay.
    proc removable {inst} {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [is_register $inst] || [string match ICG* [$master getName]] || [$inst isDoNotTouch]} {
            return 0
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[$net getSigType] eq "CLOCK"} {
                return 0
            }
            if {[$iterm isOutputSignal] && ([llength [$net getBTerms]] || [llength [lmap other [$net getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]])} {
                return 0
            }
        }
        return 1
    }
    set removed {}
    set queue $lost_nets
    while {[llength $queue]} {
        set queue [lassign $queue name]
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![removable $driver]} continue
        set inputs {}
        set outputs {}
        foreach iterm [$driver getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
            if {[$iterm isOutputSignal]} {
                lappend outputs $pin_net
            } else {
                lappend inputs [$pin_net getName]
            }
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
        foreach output $outputs {
            odb::dbNet_destroy $output
        }
        foreach input $inputs {
            dict set touched $input 1
            lappend queue $input
        }
    }
    foreach name [dict keys $touched] {
        if {[$block findNet $name] eq "NULL"} {
            dict unset touched $name
        }
    }

    write_lines $build/eco_1_removed.txt [lsort $removed]
    write_lines $build/eco_1_nets.txt [lsort [dict keys $touched]]
    puts "eco: [llength $new_cells] cells added, [llength $new_registers] of them registers, $created_nets nets made"
    puts "eco: [llength $lost_nets] data inputs moved, [llength $removed] gates removed as dead, [dict size $touched] nets touched"
    save_stage eco_1_netlist
}

if {$stage eq "scan"} {
    open_block $build/eco_1_netlist.odb

    # chains of the start as its description gives them: chain -> {group {element ...}}
    set chains [dict create]
    set channel [open $::env(ECO_START_CHAINS)]
    while {[gets $channel line] >= 0} {
        if {[regexp {^chain +([0-9]+)$} $line -> chain]} {
            set elements {}
        }
        regexp {^group +([0-9]+)$} $line -> group
        if {[regexp {^([0-9]+|lockup) +[01] +([a-z_]+) +(\S+) +\S+$} $line -> position clock name]} {
            lappend elements [list [expr {$position eq "lockup" ? "lockup" : "register"}] $clock [find_inst $name]]
        }
        if {[regexp {^end +([0-9]+)$} $line]} {
            dict set chains $chain [list $group $elements]
        }
    }
    close $channel
    if {[dict size $chains] == 0} {
        error "no chains in $::env(ECO_START_CHAINS)"
    }

    proc chain_length {elements} {
        return [llength [lmap element $elements {expr {[lindex $element 0] eq "register" ? 1 : [continue]}}]]
    }

    proc lengths {} {
        return [dict map {chain value} $::chains {chain_length [lindex $value 1]}]
    }
    set before [lengths]

    proc driver_inst {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return [$iterm getInst]
            }
        }
        return ""
    }

    # the functional clock and phase group of a clock net, from its root multiplexer
    proc root_of {net} {
        while 1 {
            set inst [driver_inst $net]
            if {$inst eq ""} {
                error "clock net [$net getName] has no driving cell"
            }
            if {[regexp {^scan_root_(.+)_([0-3])_mux$} [$inst getName] -> clock phase]} {
                return [list $clock $phase]
            }
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set net [[$inst findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set net [[$inst findITerm A] getNet]
            } else {
                error "clock net [$net getName] is driven by $master"
            }
        }
    }

    # the cell behind a net, through buffers and inverters
    proc source_cell {net} {
        while {$net ne "NULL"} {
            set inst [driver_inst $net]
            if {$inst eq "" || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                return $inst
            }
            set net [[$inst findITerm A] getNet]
        }
        return ""
    }

    # Each new register goes right behind the nearest register of its own group and clock,
    # where that register's successor is a register that does not also take its data (the
    # second stage of a synchronizer), and where the chains stay within 2% of each other.
    set new_registers {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
            lappend new_registers $inst
        }
    }
    set touched [dict create]
    set taken [dict create]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_registers] {
        lassign [root_of [[$inst findITerm CLK] getNet]] clock phase
        set here [centre $inst]
        set lengths [lengths]
        set best ""
        dict for {chain value} $chains {
            lassign $value group elements
            if {$group != $phase} continue
            if {[dict exists $taken $chain] && [dict get $taken $chain] >= 7} continue
            set trial [dict values [dict incr lengths $chain]]
            dict incr lengths $chain -1
            if {[tcl::mathfunc::max {*}$trial] > 1.02 * [tcl::mathfunc::min {*}$trial]} continue
            for {set index 0} {$index < [llength $elements] - 1} {incr index} {
                lassign [lindex $elements $index] kind element_clock previous
                lassign [lindex $elements [expr {$index + 1}]] next_kind next_clock next
                if {$kind ne "register" || $next_kind ne "register" || $element_clock ne $clock || $next_clock ne $clock} continue
                if {[source_cell [[$next findITerm D] getNet]] eq $previous} continue
                set gap [distance $here [centre $previous]]
                if {$best eq "" || $gap < $best_gap} {
                    set best [list $chain $index $previous $next]
                    set best_gap $gap
                }
            }
        }
        if {$best eq ""} {
            error "no place in the chains of group $phase for [$inst getName]"
        }
        lassign $best chain index previous next
        dict incr taken $chain
        set scan_pin [$next findITerm SI]
        set scan_net [$scan_pin getNet]
        $scan_pin disconnect
        [$inst findITerm SI] connect $scan_net
        $scan_pin connect [[$inst findITerm QN] getNet]
        dict set touched [$scan_net getName] 1
        dict set touched [[[$inst findITerm QN] getNet] getName] 1
        lassign [dict get $chains $chain] group elements
        dict set chains $chain [list $group [linsert $elements [expr {$index + 1}] [list register $clock $inst]]]
        puts "eco: [$inst getName] in chain $chain after [$previous getName] ([format %.1f [expr {$best_gap / $dbu}]] um)"
    }

    # the chains in the summary form that scan insertion writes
    set lines [list "chain  phase  clock       flip-flops  first -> last"]
    dict for {chain value} $chains {
        lassign $value group elements
        set registers [lmap element $elements {expr {[lindex $element 0] eq "register" ? [lindex $element 2] : [continue]}}]
        lappend lines [format "%5d  %5d  scan_clk%d  %10d  %s -> %s" $chain $group $group [llength $registers] \
            [[lindex $registers 0] getName] [[lindex $registers end] getName]]
    }
    write_lines $build/scan_chains.txt $lines

    set after [lengths]
    set summary {}
    foreach {label value} [list before $before after $after] {
        lappend summary "$label [tcl::mathfunc::min {*}[dict values $value]] to [tcl::mathfunc::max {*}[dict values $value]]: [dict values $value]"
    }
    write_lines $build/eco_1_scan_nets.txt [lsort [dict keys $touched]]
    write_lines $build/eco_chain_lengths.txt $summary
    puts "eco: chains [join $summary {, }]"
    save_stage eco_1_scan
    write_verilog $build/eco_target.v
}

# The start takes on the edited netlist through the layout tool's netlist update, which
# proves most copied gates equal to gates of the start and keeps those, so only the rest is
# added. Nets whose pins differ from the start's are listed for routing.
if {$stage eq "update"} {
    open_block $::env(ECO_START)
    proc net_pins {net} {
        set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
    }
    set before [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set before [$net getName] [net_pins $net]
    }
    set before_cells [dict create]
    foreach inst [$block getInsts] {
        dict set before_cells [$inst getName] 1
    }
    source $::env(ECO_UPDATE)
    global_connect

    # new registers among the other sinks of their clock net, as in the edited netlist
    foreach inst [$block getInsts] {
        if {[dict exists $before_cells [$inst getName]] || ![is_register $inst]} continue
        set points [lmap iterm [[[$inst findITerm CLK] getNet] getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : [centre [$iterm getInst]]}}]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
        $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2.0)}] [expr {round($y - [[$inst getMaster] getHeight] / 2.0)}]
        $inst setPlacementStatus PLACED
        puts "eco: [$inst getName] on [[[$inst findITerm CLK] getNet] getName], [llength $points] other sinks"
    }
    set names {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
            lappend names $name
        }
    }
    write_lines $build/eco_1_update_nets.txt [lsort $names]
    puts "eco: [llength $names] nets with other pins after the update"
    save_stage eco_1_update
}

# New cells are spread and legalized among the locked start cells, then repaired for setup
# on estimated wires, where repair may still rebuild their logic.
if {$stage eq "place"} {
    load_stage eco_1_update 1
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDefUnits]
    set_dont_use $::env(PNR_DONT_USE_CELLS)
    set start [start_cells]

    set fill [lift_fill [added_cells $start] 1]
    place_new $start 1
    estimate_parasitics -placement
    repair_new_setup $start $::env(ECO_SETUP_MARGIN)
    place_new $start 0
    set lost [restore_fill $fill [added_cells $start]]
    check_placement
    check_unmoved $start

    write_lines $build/eco_2_removed.txt [lsort $lost]
    save_stage eco_2_place
}

if {$stage eq "route"} {
    load_stage eco_2_place 1
    set block [ord::get_db_block]
    set start [start_cells]
    set names [concat {*}[read_records $build/eco_1_update_nets.txt]]
    set names [lsort -unique [concat $names [nets_to_route [added_cells $start]]]]
    route_nets $names eco_3_route
    write_lines $build/eco_3_nets.txt $names
    global_connect
    save_stage eco_3_route
}

# On extracted wires: setup repair of the new cells and hold buffers on the paths that end
# short, then the nets that repair touched are routed again, for as many rounds as asked
# while the rewired registers or hold miss their margins.
if {$stage eq "timing"} {
    load_stage eco_3_route 1
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDefUnits]
    set_dont_use $::env(PNR_DONT_USE_CELLS)
    set start [start_cells]
    set setup_margin $::env(ECO_SETUP_MARGIN)
    set hold_margin $::env(ECO_HOLD_MARGIN)

    file delete {*}[glob -nocomplain $build/eco_4_round_*]
    set lost {}
    set routed {}
    set label eco_4_routed
    for {set round 1} {1} {incr round} {
        report_extracted $label
        lassign [eco_endpoint_slack] setup hold
        set hold [expr {min($hold, [worst_slack -min -corner fast])}]
        if {($setup >= $setup_margin && $hold >= $hold_margin) || $round > $::env(ECO_TIMING_ROUNDS)} break

        set fill [lift_fill [added_cells $start] 0]
        if {$setup < $setup_margin} {
            repair_new_setup $start $setup_margin
        }
        repair_new_hold $start $hold_margin
        place_new $start 0
        set lost [concat $lost [restore_fill $fill [added_cells $start]]]
        check_placement
        check_unmoved $start
        set names [nets_to_route [added_cells $start]]
        route_nets $names eco_4_round_$round
        set routed [lsort -unique [concat $routed $names]]
        global_connect
        set label eco_4_round_$round
    }
    write_lines $build/eco_4_nets.txt $routed
    write_lines $build/eco_4_removed.txt [lsort $lost]
    save_stage eco_4_timing
}

# The router checks the whole layout once more, as the flow does after routing. Fill goes
# only into the gaps, and every start cell keeps its place.
if {$stage eq "final"} {
    load_stage eco_4_timing 1
    set block [ord::get_db_block]
    set start [start_cells]
    detailed_route -check_only -output_drc $reports/5_route_drc.rpt
    set fillers {}
    foreach vt {R L SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fillers ${cell}_ASAP7_75t_$vt
        }
    }
    filler_placement -prefix eco_fill_ $fillers
    global_connect
    check_placement
    check_unmoved $start
    write_verilog $build/6_final.v
    save_stage 6_final

    # the change against the start: cells added and removed, and nets whose wires differ
    set added {}
    set present [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set present $name 1
        if {![dict exists $start $name]} {
            lappend added "$name [[$inst getMaster] getName]"
        }
    }
    set removed {}
    dict for {name record} $start {
        if {![dict exists $present $name]} {
            lappend removed "$name [lindex $record 0]"
        }
    }
    set start_wires [dict create]
    foreach record [read_records $build/eco_start_wires.txt] {
        dict set start_wires [lindex $record 0] [join [lrange $record 1 end] " "]
    }
    set rerouted {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_signature $net]} {
            lappend rerouted $name
        }
    }
    set gone [llength [lmap name [dict keys $start_wires] {expr {[$block findNet $name] eq "NULL" ? $name : [continue]}}]]
    write_lines $build/eco_added.txt [lsort $added]
    write_lines $build/eco_removed.txt [lsort $removed]
    write_lines $build/eco_rerouted.txt [lsort $rerouted]

    set kinds [dict create logic 0 fill 0]
    foreach line $removed {
        dict incr kinds [expr {[regexp {^(DECAP|FILLER)} [lindex [split $line " "] end]] ? "fill" : "logic"}]
    }
    set fill_added [llength [lmap line $added {expr {[string match eco_fill_* $line] ? 1 : [continue]}}]]
    set lines [list \
        [format "%-22s %d (%d logic and registers, %d fill), names in eco_added.txt" "cells added" [llength $added] [expr {[llength $added] - $fill_added}] $fill_added] \
        [format "%-22s %d (%d logic, %d fill), names in eco_removed.txt" "cells removed" [llength $removed] [dict get $kinds logic] [dict get $kinds fill]] \
        [format "%-22s %d" "start cells moved" 0] \
        [format "%-22s %d (%d of them new), names in eco_rerouted.txt, and %d nets of removed gates gone" "nets rerouted" \
            [llength $rerouted] [llength [lmap name $rerouted {expr {[dict exists $start_wires $name] ? [continue] : $name}}]] $gone]]
    foreach report [concat eco_3_route [lsort -dictionary [lmap file [glob -nocomplain $build/eco_4_round_*_routing.txt] {string map {_routing.txt ""} [file tail $file]}]]] {
        set figures [dict create]
        foreach record [read_records $build/${report}_routing.txt] {
            dict set figures [lindex $record 0] [lindex $record 1]
        }
        lappend lines [format "%-22s %d nets, %d violations" "routing $report" [dict get $figures nets] [dict get $figures violations]]
    }
    set channel [open $reports/5_route_drc.rpt]
    lappend lines [format "%-22s %d violations" "router check, layout" [regexp -all -line {^violation type:} [read $channel]]]
    close $channel
    foreach record [read_records $build/eco_chain_lengths.txt] {
        lappend lines [format "%-22s %s" "chains [lindex $record 0]" [join [lrange $record 1 end] " "]]
    }
    lappend lines [format "%-22s %s" "check_placement" passed]
    write_lines $build/eco_changes.txt $lines
    puts "eco: [join $lines "\neco: "]"
}

# a database timed in one sign-off mode from that mode's own constraints
if {$stage eq "mode"} {
    set mode $::env(ECO_MODE)
    read_db $::env(ECO_TIMING_DB)
    set ::clock_tree_built 1
    read_sdc $constraints/mds_$mode.sdc
    set_propagated_clock [all_clocks]
    source $::env(PLATFORM_DIR)/setRC.tcl
    report_extracted $::env(ECO_LABEL)_$mode
}
