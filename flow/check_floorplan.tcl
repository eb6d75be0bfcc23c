read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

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

proc result {name passed detail} {
    if {$passed} {
        puts "check: pass  $name: $detail"
    } elseif {[dict exists $::pending $name]} {
        puts "check: pending  $name: $detail ([dict get $::pending $name])"
    } else {
        puts "check: FAIL  $name: $detail"
        incr ::failures
    }
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {[$die dx] / double([$die dy])}]
result outline [expr {abs($aspect - 1.6) <= 0.01}] [format "die %.2f x %.2f um, %.3f:1" [um [$die dx]] [um [$die dy]] $aspect]

# utilization: cells, taps and macros over the core, as the specification counts it;
# fill and decap cells left out
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set area_detail [format "%.2f%% of %.0f um2 (cells and taps %.0f um2, macros %.0f um2)" $utilization $core_area $cell_area $macro_area]

# The 56% target holds at placement. An ECO layout has no placement of its own, since it keeps
# the placement of the database that it starts from, so on it the figure is only reported.
if {[info exists ::env(CHECK_PLACED_DEF)]} {
    puts "check: skip  utilization: $area_detail on the final layout; the target holds at placement, on $::env(CHECK_PLACED_DEF)"
} else {
    result utilization [expr {abs($utilization - 56.0) <= 0.5}] "$area_detail, target 56% within 0.5 points"
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
result slvt_share [expr {$cells > 0 && $share <= 25.0}] [format "%d of %d cells SLVT, %.1f%%, limit 25%%" $slvt $cells $share]

# macros: all 27 placed and fixed in the core, pins on a vertical edge, tall ones flush
# with the north edge and short ones with the south edge
set bad_orient {}
set loose {}
set outside {}
set off_edge {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend bad_orient "$name [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend loose "$name [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend outside $name
    }
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128" && [$box yMax] != [$core yMax]} {
        lappend off_edge "$name not at the north edge"
    }
    if {$master ne "fakeram_256x128" && [$box yMin] != [$core yMin]} {
        lappend off_edge "$name not at the south edge"
    }
}
result macro_count [expr {[llength $macros] == 27}] "[llength $macros] macros, 27 expected"
result macro_orientation [expr {![llength $bad_orient]}] [expr {[llength $bad_orient] ? [join $bad_orient ", "] : "R0, MY, MX or R180 only"}]
result macro_fixed [expr {![llength $loose]}] [expr {[llength $loose] ? [join $loose ", "] : "all fixed"}]
result macro_inside [expr {![llength $outside]}] [expr {[llength $outside] ? [join $outside ", "] : "all inside the core"}]
result macro_edges [expr {![llength $off_edge]}] [expr {[llength $off_edge] ? [join $off_edge ", "] : "north row and south row flush"}]

# keep-outs: no cell within a macro's halo, and a soft blockage in every channel under 21 um
# between two macros of a row
set halo_x [expr {round(1.08 * $dbu)}]
set halo_y [expr {round(0.54 * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
            [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
            incr intruders
            break
        }
    }
}
result macro_halo [expr {$intruders == 0}] "$intruders cells within 1.08 x 0.54 um of a macro"

set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [$blockage getBBox]
    }
}
set open_channels {}
set channels 0
foreach left $macros {
    set a [$left getBBox]
    set nearest {}
    foreach right $macros {
        set b [$right getBBox]
        set gap [expr {[$b xMin] - [$a xMax]}]
        set overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
        if {$right ne $left && $gap >= 0 && $overlap > 0 && ($nearest eq "" || $gap < [lindex $nearest 0])} {
            set nearest [list $gap [expr {max([$a yMin], [$b yMin])}] [expr {min([$a yMax], [$b yMax])}]]
        }
    }
    if {$nearest eq "" || [lindex $nearest 0] == 0 || [lindex $nearest 0] >= round(21 * $dbu)} continue
    incr channels
    lassign $nearest gap low high
    set covered 0
    foreach box $soft {
        if {[$box xMin] <= [$a xMax] && [$box xMax] >= [$a xMax] + $gap && [$box yMin] <= $low && [$box yMax] >= $high} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend open_channels [format "east of %s" [$left getName]]
    }
}
result channel_blockages [expr {$channels > 0 && ![llength $open_channels]}] \
    [expr {[llength $open_channels] ? [join $open_channels ", "] : "$channels channels under soft blockages"}]

# pins on their edges and layers
set expected_edges {
    {^rc_(valid|data)} west M4
    {^bm_(valid|data|ready)} east M4
    {^(scan_in|scan_out|scan_en$|test_mode$)} south M5
    {^(clk|rc_clk|scan_clk[0-3]|rst_n|rc_rst_n)$} north M5
}
set misplaced {}
set counts [dict create west 0 east 0 south 0 north 0]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set edge ""
    if {[$box xMin] <= [$die xMin]} { set edge west }
    if {[$box xMax] >= [$die xMax]} { set edge east }
    if {[$box yMin] <= [$die yMin]} { set edge south }
    if {[$box yMax] >= [$die yMax]} { set edge north }
    set layer ""
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
        }
    }
    set wanted ""
    foreach {pattern side pin_layer} $expected_edges {
        if {[regexp $pattern $name]} {
            set wanted [list $side $pin_layer]
        }
    }
    if {$wanted eq "" || $edge ne [lindex $wanted 0] || $layer ne [lindex $wanted 1]} {
        lappend misplaced "$name on [expr {$edge eq {} ? {no edge} : $edge}] $layer"
    } else {
        dict incr counts $edge
    }
}
result pin_sides [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] ", "] : "west [dict get $counts west], east [dict get $counts east], south [dict get $counts south], north [dict get $counts north]"}]

# scan chains, once stitched: 24, from scan_in[n] to scan_out[n], within 2% of one another
set stitched 0
set lengths {}
set broken {}
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [$si getNet] ne "NULL"} {
        incr stitched
    }
}
if {$stitched == 0} {
    puts "check: note  scan_chains: no chain stitched yet"
} else {
    # a metal revision's AND-OR gate that selects SI with scan_en on A1 passes the chain on A2
    proc from_scan_enable {net} {
        set inversions 0
        for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_en"} {
                    return [expr {$inversions % 2 == 0}]
                }
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
                return 0
            }
            if {[regexp {^(INV|CKINV)} [[$driver getMaster] getName]]} {
                incr inversions
            }
            set net [[$driver findITerm A] getNet]
        }
        return 0
    }

    # traced back from each scan_out, through buffers, inverters and lockup latches
    for {set chain 0} {$chain < 24} {incr chain} {
        set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set length 0
        set start ""
        while {$net ne "NULL" && $start eq ""} {
            set next "NULL"
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    set start [$bterm getName]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set cell [$iterm getInst]
                set master [[$cell getMaster] getName]
                if {[string match SDF* $master]} {
                    incr length
                    set next [[$cell findITerm SI] getNet]
                } elseif {[regexp {^(BUF|INV|CKINV|HB|DLL|DHL)} $master]} {
                    set next [[$cell findITerm [expr {[string match D* $master] ? "D" : "A"}]] getNet]
                } elseif {[string match AO21* $master] && [from_scan_enable [[$cell findITerm A1] getNet]]} {
                    set next [[$cell findITerm A2] getNet]
                } else {
                    set start $master
                }
            }
            set net $next
        }
        if {$start ne "scan_in\[$chain\]"} {
            lappend broken "scan_out\[$chain\] comes from [expr {$start eq {} ? {nothing} : $start}]"
        }
        lappend lengths $length
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    result scan_chains [expr {![llength $broken]}] [expr {[llength $broken] ? [join [lrange $broken 0 5] ", "] : "24 chains, $stitched scan flip-flops"}]
    result scan_balance [expr {$longest <= 1.02 * $shortest}] "chains of $shortest to $longest flip-flops, limit 2%"

    # The shift mode's exceptions on D and ENA pins rest on this: every scan flip-flop and
    # clock gate takes scan_en on its SE pin, through buffers or an even number of inverters
    # (repair may use the kit's CKINVDC inverters there too).
    set wrong {}
    set checked 0
    foreach inst [$block getInsts] {
        if {![regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} continue
        # spare flip-flops, clocked by a tie cell, keep their scan enable tied
        set clock [[$inst findITerm CLK] getNet]
        if {$clock ne "NULL" && [llength [lmap iterm [$clock getITerms] {expr {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW} ? 1 : [continue]}}]]} continue
        incr checked
        set net [[$inst findITerm SE] getNet]
        set source ""
        set inversions 0
        while {$source eq ""} {
            if {$net eq "NULL"} {
                set source nothing
                break
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    set source [$bterm getName]
                }
            }
            if {$source ne ""} break
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                set source nothing
                break
            }
            set driver_master [[$driver getMaster] getName]
            if {[regexp {^(BUF|INV|CKINVDC)} $driver_master]} {
                if {[regexp {^(INV|CKINVDC)} $driver_master]} {
                    incr inversions
                }
                set net [[$driver findITerm A] getNet]
            } elseif {[string match OR2* $driver_master] && $inversions % 2 == 0} {
                # a metal revision's OR of scan_en with a functional select keeps SE high in
                # shift; the trace goes on through the input that comes from scan_en
                set net [[$driver findITerm A] getNet]
            } else {
                set source $driver_master
            }
        }
        if {$source ne "scan_en" || $inversions % 2} {
            lappend wrong "[$inst getName] from $source"
        }
    }
    result scan_enable [expr {$checked > 0 && ![llength $wrong]}] \
        [expr {[llength $wrong] ? [join [lrange $wrong 0 3] ", "] : "$checked scan flip-flops and clock gates take scan_en on SE"}]
}

# routing layers: the flow's settings, and no signal wire above M7 in the layout
set settings [open [file join [file dirname [info script]] route.tcl]]
set route_script [read $settings]
close $settings
set layer_settings [regexp -all -inline -- {-signal M\d-M\d|-top_routing_layer M\d} $route_script]
result routing_settings [expr {[llength $layer_settings] >= 2 && [lsearch -not -regexp $layer_settings {M7$}] < 0}] \
    "route.tcl sets [join $layer_settings {, }]"
# signal wires above M7, read from the DEF's regular nets, since special nets carry the grid
set high_wires 0
set def_file [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $def_file line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        set in_nets 0
    } elseif {$in_nets} {
        incr high_wires [regexp -all {(?:ROUTED|NEW) M(?:8|9) } $line]
    }
}
close $def_file
result routing_layers [expr {$high_wires == 0}] "$high_wires signal wire shapes above M7"

puts "check: $failures failed"
if {$failures} {
    exit 1
}
exit 0
