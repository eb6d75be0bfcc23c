set build $::env(BUILD)
set stage [expr {[info exists ::env(SCAN_STAGE)] ? $::env(SCAN_STAGE) : "6_final"}]
set output $::env(SCAN_CHAINS_FILE)

read_db $build/$stage.odb
set block [ord::get_db_block]

# cells that a trace passes through: clock-tree, repair and hold buffers, inverters
proc is_buffer {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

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

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] has no input"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] has no output"
}

# the port above a net, through buffers
proc port_above {net} {
    while 1 {
        lassign [driver_of $net] kind what
        if {$kind eq "port"} {
            return $what
        }
        if {![is_buffer $what]} {
            error "[$net getName] comes from [[$what getMaster] getName] [$what getName], not from a port"
        }
        set net [input_net $what]
    }
}

# A clock pin's root multiplexer, through the tree's buffers and clock gates, as
# {functional_clock shift_clock inversions}; nets already traced are kept.
set clock_cache [dict create]
proc clock_of {net} {
    set seen {}
    set inversions 0
    while 1 {
        if {[dict exists $::clock_cache $net]} {
            lassign [dict get $::clock_cache $net] functional shift above
            set result [list $functional $shift [expr {$inversions + $above}]]
            break
        }
        lassign [driver_of $net] kind what
        if {$kind eq "port"} {
            error "clock net [$net getName] reaches port $what without a root multiplexer"
        }
        set master [[$what getMaster] getName]
        if {[string match ICG* $master]} {
            lappend seen [list $net $inversions]
            set net [[$what findITerm CLK] getNet]
        } elseif {[is_buffer $what]} {
            lappend seen [list $net $inversions]
            set net [input_net $what]
            incr inversions [is_inverter $what]
        } elseif {[string match AO22* $master] && [string match scan_root_*_mux [$what getName]]} {
            set result [list [port_above [[$what findITerm A1] getNet]] [port_above [[$what findITerm B1] getNet]] $inversions]
            break
        } else {
            error "clock net [$net getName] is driven by $master [$what getName]"
        }
    }
    lassign $result functional shift total
    foreach item $seen {
        lassign $item below count
        dict set ::clock_cache $below [list $functional $shift [expr {$total - $count}]]
    }
    return $result
}

# A metal revision may select a flip-flop's SI with scan_en through an AND-OR gate, whose A1
# takes scan_en and A2 the chain; the chain passes it.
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
        if {$driver eq "" || ![is_buffer $driver]} {
            return 0
        }
        incr inversions [is_inverter $driver]
        set net [input_net $driver]
    }
    return 0
}

proc is_scan_mux {inst pin} {
    return [expr {[string match AO21* [[$inst getMaster] getName]] && $pin eq "A2" && [from_scan_enable [[$inst findITerm A1] getNet]]}]
}

# The next scan element behind a net, through buffers and inverters, as
# {kind object inversions}: kind is register (an SI pin), lockup (a latch's D pin) or port.
proc next_element {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversions
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*} [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found [list register $inst $inversions]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend found [list lockup $inst $inversions]
            } elseif {[is_buffer $inst]} {
                lappend queue [list [output_net $inst] [expr {$inversions + [is_inverter $inst]}]]
            } elseif {[is_scan_mux $inst $pin]} {
                lappend queue [list [output_net $inst] $inversions]
            }
        }
    }
    if {[llength $found] != 1} {
        error "net [$net getName] reaches [llength $found] scan elements: [lmap item $found {lindex $item 0}]"
    }
    return [lindex $found 0]
}

# Spare flip-flops are clocked by a tie cell and stay outside the chains.
proc is_spare {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    lassign [driver_of $net] kind what
    return [expr {$kind eq "inst" && [[$what getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}}]
}

set registers 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![is_spare $inst]} {
        incr registers
    }
}

# chains from scan_in to scan_out
set chains {}
set visited [dict create]
set lockups 0
for {set bit 0} {$bit < 24} {incr bit} {
    set port [$block findBTerm "scan_in\[$bit\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan_in\[$bit\] is missing or unconnected"
    }
    set net [$port getNet]
    set inversions 0
    set elements {}
    set shift ""
    while 1 {
        lassign [next_element $net] kind what count
        incr inversions $count
        if {$kind eq "port"} {
            set end $what
            break
        }
        if {[dict exists $visited $what]} {
            error "[$what getName] is reached twice, from chain $bit and chain [dict get $visited $what]"
        }
        dict set visited $what $bit
        if {$kind eq "register" && ![string match SDFH* [[$what getMaster] getName]]} {
            error "[$what getName] is a [[$what getMaster] getName], not a rising-edge scan flip-flop"
        }
        lassign [clock_of [[$what findITerm CLK] getNet]] functional element_shift clock_inversions
        if {$clock_inversions % 2} {
            error "[$what getName] is clocked through an odd number of inverters"
        }
        if {$shift eq ""} {
            set shift $element_shift
        } elseif {$element_shift ne $shift} {
            error "chain $bit mixes $shift and $element_shift at [$what getName]"
        }
        lappend elements [list $kind [string map {\\ {}} [$what getName]] [[$what getMaster] getName] $functional [expr {$inversions % 2}]]
        if {$kind eq "register"} {
            set net [[$what findITerm QN] getNet]
            incr inversions
        } else {
            set net [[$what findITerm Q] getNet]
            incr lockups
        }
        if {$net eq "NULL"} {
            error "[$what getName] has no output net"
        }
    }
    if {$end ne "scan_out\[$bit\]"} {
        error "scan_in\[$bit\] ends at $end"
    }
    if {![regexp {^scan_clk([0-3])$} $shift -> group] || $group != $bit / 6} {
        error "chain $bit shifts on '$shift', not on scan_clk[expr {$bit / 6}]"
    }
    lappend chains [list $bit $group $shift $end [expr {$inversions % 2}] $elements]
}
if {[dict size $visited] - $lockups != $registers} {
    error "chains hold [expr {[dict size $visited] - $lockups}] of $registers scan flip-flops"
}

# the description
set parity_name {true inverted}
set file [open $output w]
puts $file "# generated by flow/scan_chains.tcl from the $stage layout of [$block getName]; do not edit"
puts $file "#"
puts $file "# Shift with scan_en = 1, test_mode = 1, rst_n = rc_rst_n = 1, clk = rc_clk = 0 and"
puts $file "# scan_clk0..3 at 250 MHz rising at 0, 1, 2 and 3 ns. Every flip-flop takes SI on the"
puts $file "# rising edge of its shift clock and drives the complement on QN. Position 1 is next to"
puts $file "# scan_in. A register's inversion is 1 where the bit at its SI is the complement of the"
puts $file "# bit that entered at scan_in. The lockup latch is open while its clock is low and takes"
puts $file "# no shift cycle. Parity inverted means that scan_out gives the complement of the bit"
puts $file "# that entered length cycles earlier."
puts $file ""
puts $file "design      [$block getName]"
puts $file "chains      [llength $chains]"
puts $file "registers   $registers"
puts $file "lockups     $lockups"
foreach chain $chains {
    lassign $chain bit group shift end parity elements
    set length [llength [lmap element $elements {expr {[lindex $element 0] eq "register" ? 1 : [continue]}}]]
    puts $file ""
    puts $file "chain       $bit"
    puts $file "group       $group"
    puts $file "clock       $shift"
    puts $file "scan_in     scan_in\[$bit\]"
    puts $file "scan_out    $end"
    puts $file "length      $length"
    puts $file "parity      [lindex $parity_name $parity]"
    puts $file [format "%-12s%-11s%-15s%s  %s" "# position" inversion capture_clock instance cell]
    set position 0
    foreach element $elements {
        lassign $element kind name master functional inversion
        if {$kind eq "register"} {
            puts $file [format "%-12d%-11d%-15s%s  %s" [incr position] $inversion $functional $name $master]
        } else {
            puts $file [format "%-12s%-11d%-15s%s  %s" lockup $inversion $functional $name $master]
        }
    }
    puts $file "end         $bit"
}
close $file

set lengths [lmap chain $chains {llength [lmap element [lindex $chain 5] {expr {[lindex $element 0] eq "register" ? 1 : [continue]}}]}]
puts "scan_chains: [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $registers registers, $lockups lockup latches, written to $output"
