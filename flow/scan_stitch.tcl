set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc master_of {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "no cell $name"
    }
    return $master
}

proc port_net {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $port connect $net
    }
    return $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "net $name exists"
    }
    return $net
}

proc new_cell {master name x y} {
    set inst [odb::dbInst_create $::block [master_of $master] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc centre_x {inst} {
    set box [$inst getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}

proc centre_y {inst} {
    set box [$inst getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# The cell or port that drives a net, as {inst INST} or {port NAME}.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list inst [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    error "net [$net getName] has no driver"
}

# The clock gate or clock port above a clock pin's net; buffers are passed through.
proc clock_parent {net} {
    while 1 {
        lassign [driver_of $net] kind what
        if {$kind eq "port"} {
            return "port:$what"
        }
        set master [[$what getMaster] getName]
        if {[string match ICG* $master]} {
            return $what
        }
        if {![regexp {^(BUF|HB)} $master]} {
            error "clock net [$net getName] is driven by $master, which the scan insertion cannot pass"
        }
        set net [[$what findITerm A] getNet]
    }
}

# each clock gate's parent and root, taken before any clock pin is moved
set gate_parent [dict create]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict set gate_parent $inst [clock_parent [[$inst findITerm CLK] getNet]]
    }
}

proc clock_root {node} {
    while {![string match port:* $node]} {
        set node [dict get $::gate_parent $node]
    }
    return [string range $node 5 end]
}

# scan flip-flops by clock domain
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lappend flops $inst
    dict set domain $inst [clock_root [clock_parent [[$inst findITerm CLK] getNet]]]
}
proc west_to_east {cells} {
    set keyed [lmap cell $cells {list [centre_x $cell] $cell}]
    return [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
}
set rc_flops [west_to_east [lmap flop $flops {expr {[dict get $domain $flop] eq "rc_clk" ? $flop : [continue]}}]]
set core_flops [west_to_east [lmap flop $flops {expr {[dict get $domain $flop] eq "clk" ? $flop : [continue]}}]]
if {[llength $rc_flops] + [llength $core_flops] != [llength $flops]} {
    error "scan flip-flops on clocks other than clk and rc_clk"
}

# The first stage of a synchronizer (a flip-flop that takes a port or another clock's
# register and feeds one flip-flop and nothing else) is followed in its chain by its second
# stage, so that the stage still feeds nothing but the next stage.
proc only_load {net} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
        return ""
    }
    return [lindex $loads 0]
}

proc data_source {flop} {
    set net [[$flop findITerm D] getNet]
    while {$net ne "NULL"} {
        lassign [driver_of $net] kind what
        if {$kind eq "port"} {
            return port:$what
        }
        if {![regexp {^(INV|BUF)} [[$what getMaster] getName]]} {
            return $what
        }
        set net [[$what findITerm A] getNet]
    }
    return ""
}

set follower [dict create]
foreach flop $flops {
    set source [data_source $flop]
    if {!([string match port:* $source] || ([dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $flop]))} continue
    set net [[$flop findITerm QN] getNet]
    set load [expr {$net eq "NULL" ? "" : [only_load $net]}]
    while {$load ne "" && [regexp {^(INV|BUF)} [[[$load getInst] getMaster] getName]]} {
        set load [only_load [[[$load getInst] findITerm Y] getNet]]
    }
    if {$load eq "" || [[$load getMTerm] getName] ne "D"} continue
    set next [$load getInst]
    if {[string match SDF* [[$next getMaster] getName]] && [dict get $domain $next] eq [dict get $domain $flop]} {
        dict set follower $flop $next
    }
}

# Phase groups: four slices from west to east of equal register count; the rc_clk
# registers all belong to group 0.
set total [llength $flops]
set group [dict create]
foreach flop $rc_flops {
    dict set group $flop 0
}
set index [llength $rc_flops]
foreach flop $core_flops {
    dict set group $flop [expr {min(3, $index * 4 / $total)}]
    incr index
}
dict for {first second} $follower {
    dict set group $second [dict get $group $first]
}

# root multiplexers at the clock entry: scan_en selects the group's shift clock, so capture
# (scan_en low) runs on the functional clocks
set entry_y [expr {[[$block getCoreArea] yMax] / double($dbu) - 1.0}]
foreach bterm [[port_net clk] getBTerms] {
    set box [$bterm getBBox]
    set entry_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set select [port_net scan_en]
set select_low [new_net scan_enable_n]
set inverter [new_cell INVx2_ASAP7_75t_R scan_enable_inv $entry_x $entry_y]
[$inverter findITerm A] connect $select
[$inverter findITerm Y] connect $select_low

set root_net [dict create]
proc root_mux {clock phase} {
    set name scan_root_${clock}_$phase
    set mux [new_cell AO22x2_ASAP7_75t_R ${name}_mux [expr {$::entry_x - 6 + 3 * $phase}] $::entry_y]
    [$mux findITerm A1] connect [port_net $clock]
    [$mux findITerm A2] connect $::select_low
    [$mux findITerm B1] connect [port_net scan_clk$phase]
    [$mux findITerm B2] connect $::select
    set net [new_net $name]
    [$mux findITerm Y] connect $net
    return $net
}
foreach phase {0 1 2 3} {
    dict set root_net port:clk $phase [root_mux clk $phase]
}
dict set root_net port:rc_clk 0 [root_mux rc_clk 0]

# The net of a clock node (port or clock gate) in one group. A gate keeps its place in the
# first group that asks for it and is cloned for every further group.
set gate_net [dict create]
set clones 0
proc group_net {node phase} {
    if {[string match port:* $node]} {
        if {![dict exists $::root_net $node $phase]} {
            error "[string range $node 5 end] has no root in group $phase"
        }
        return [dict get $::root_net $node $phase]
    }
    if {[dict exists $::gate_net $node $phase]} {
        return [dict get $::gate_net $node $phase]
    }
    set parent [group_net [dict get $::gate_parent $node] $phase]
    if {![dict exists $::gate_net $node]} {
        set gate $node
    } else {
        set gate [odb::dbInst_create $::block [$node getMaster] "[$node getName]_phase$phase"]
        $gate setLocation {*}[$node getLocation]
        $gate setPlacementStatus PLACED
        foreach pin {ENA SE} {
            [$gate findITerm $pin] connect [[$node findITerm $pin] getNet]
        }
        [$gate findITerm GCLK] connect [new_net "[$node getName]_phase${phase}_gclk"]
        incr ::clones
    }
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $parent
    dict set ::gate_net $node $phase [[$gate findITerm GCLK] getNet]
    return [dict get $::gate_net $node $phase]
}

foreach flop $flops {
    set clock_pin [$flop findITerm CLK]
    set net [group_net [clock_parent [$clock_pin getNet]] [dict get $group $flop]]
    if {[$clock_pin getNet] ne $net} {
        $clock_pin disconnect
        $clock_pin connect $net
    }
}

# Gates without scan flip-flops (the SRAM clocks) and any other load left on a clock port
# join the group of their place.
set slice_ends {}
foreach phase {0 1 2} {
    set last [lindex $core_flops [expr {($phase + 1) * $total / 4 - [llength $rc_flops] - 1}]]
    lappend slice_ends [centre_x $last]
}
proc group_at {x} {
    set phase 0
    foreach end $::slice_ends {
        if {$x > $end} {
            incr phase
        }
    }
    return $phase
}
foreach inst [dict keys $gate_parent] {
    if {[dict exists $gate_net $inst]} continue
    set root [clock_root $inst]
    group_net $inst [expr {$root eq "rc_clk" ? 0 : [group_at [centre_x $inst]]}]
}
foreach clock {clk rc_clk} {
    foreach iterm [[port_net $clock] getITerms] {
        set inst [$iterm getInst]
        if {[string match scan_root_* [$inst getName]]} continue
        set net [group_net port:$clock [expr {$clock eq "rc_clk" ? 0 : [group_at [centre_x $inst]]}]]
        $iterm disconnect
        $iterm connect $net
    }
}

# Chain order: a snake through columns of 10 um, west to east, rc_clk registers first in
# group 0; followers go right behind the flip-flop that feeds them.
proc snake {cells} {
    set keyed {}
    foreach cell $cells {
        set column [expr {int([centre_x $cell] / 10.0)}]
        set y [centre_y $cell]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $cell]
    }
    return [lmap item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {lindex $item 2}]
}

set is_follower [dict create]
foreach second [dict values $follower] {
    dict set is_follower $second 1
}

proc with_followers {cells} {
    set order {}
    foreach cell $cells {
        if {[dict exists $::is_follower $cell]} continue
        while 1 {
            lappend order $cell
            if {![dict exists $::follower $cell]} break
            set cell [dict get $::follower $cell]
        }
    }
    return $order
}

set chains_file [open $build/scan_chains.txt w]
puts $chains_file "chain  phase  clock       flip-flops  first -> last"
set lengths {}
set lockups 0
foreach phase {0 1 2 3} {
    set members [lmap flop $flops {expr {[dict get $group $flop] == $phase ? $flop : [continue]}}]
    set rc_members [lmap flop $members {expr {[dict get $domain $flop] eq "rc_clk" ? $flop : [continue]}}]
    set core_members [lmap flop $members {expr {[dict get $domain $flop] eq "clk" ? $flop : [continue]}}]
    set order [concat [with_followers [snake $rc_members]] [with_followers [snake $core_members]]]
    set count [llength $order]
    set start 0
    for {set chain 0} {$chain < 6} {incr chain} {
        set end [expr {($chain + 1) * $count / 6}]
        while {$end < $count && [dict exists $follower [lindex $order [expr {$end - 1}]]]} {
            incr end
        }
        set cells [lrange $order $start [expr {$end - 1}]]
        set start $end
        set bit [expr {6 * $phase + $chain}]

        set net [port_net "scan_in\[$bit\]"]
        set previous ""
        foreach cell $cells {
            if {$previous ne "" && [dict get $domain $previous] ne [dict get $domain $cell]} {
                # The chain leaves the rc_clk tree for the clk tree here. Both trees reach
                # scan_clk0 with different delays, so a latch that is open while the
                # launching clock is low holds the bit for half a shift period.
                set latch [new_cell DLLx1_ASAP7_75t_R scan_lockup_$lockups [centre_x $previous] [centre_y $previous]]
                [$latch findITerm D] connect $net
                [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
                set net [new_net scan_lockup_${lockups}_q]
                [$latch findITerm Q] connect $net
                incr lockups
            }
            [$cell findITerm SI] connect $net
            set net [[$cell findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [new_net "[$cell getName]_scan"]
                [$cell findITerm QN] connect $net
            }
            set previous $cell
        }

        # the chain's output replaces the tie that held scan_out low
        set port [$block findBTerm "scan_out\[$bit\]"]
        set tie_net [$port getNet]
        $port disconnect
        if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
            set loads [lmap iterm [$tie_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {![llength $loads]} {
                foreach iterm [$tie_net getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $tie_net
            }
        }
        $port connect $net
        lappend lengths [llength $cells]
        puts $chains_file [format "%5d  %5d  scan_clk%d  %10d  %s -> %s" $bit $phase $phase [llength $cells] \
            [[lindex $cells 0] getName] [[lindex $cells end] getName]]
    }
}
close $chains_file

puts "scan: [llength $flops] flip-flops in 24 chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], [llength $rc_flops] on rc_clk"
puts "scan: $clones clock gates cloned, $lockups lockup latches, [dict size $follower] flip-flops kept behind their source"
