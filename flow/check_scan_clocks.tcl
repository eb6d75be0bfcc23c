set failures 0
proc result {key passed detail} {
    puts "check: [expr {$passed ? "pass" : "FAIL"}]  $key: $detail"
    if {!$passed} {
        incr ::failures
    }
}

proc finish {} {
    puts "check: $::failures failed"
    exit [expr {$::failures > 0}]
}

proc listed {items {shown 6}} {
    set text [join [lrange $items 0 [expr {$shown - 1}]] ", "]
    if {[llength $items] > $shown} {
        append text ", and [expr {[llength $items] - $shown}] more"
    }
    return $text
}

if {![file exists $::env(CHECK_DEF)]} {
    result scan_def 0 "no layout $::env(CHECK_DEF)"
    finish
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# The driver of a net as {port NAME}, {pin ITERM} or {none REASON}.
proc driver_of {net} {
    if {$net eq "NULL"} {
        return {none "no net"}
    }
    set drivers {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [list pin $iterm]
        }
    }
    if {[llength $drivers] == 1} {
        return [lindex $drivers 0]
    }
    return [list none "net [$net getName] has [llength $drivers] drivers"]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc is_buffer {master} {
    return [regexp {^(BUF|HB|INV|CKINV)} $master]
}

# port behind a net through buffers and inverters, as {NAME INVERSIONS} or {"" REASON}
proc port_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [driver_of $net] kind what
        switch $kind {
            port { return [list $what $inversions] }
            none { return [list "" $what] }
        }
        set inst [$what getInst]
        set master [[$inst getMaster] getName]
        if {![is_buffer $master]} {
            return [list "" "[$inst getName] ($master)"]
        }
        if {[regexp {INV} $master]} {
            incr inversions
        }
        set net [input_net $inst]
    }
    return {"" "more than 64 buffers"}
}

# Clock pin nets are traced up to a root multiplexer through buffers, inverters and clock
# gates. Each net's ending is kept, so every tree is walked once.
set clock_ending [dict create]
proc clock_root {net} {
    set path {}
    set seen [dict create]
    while 1 {
        if {$net ne "NULL" && [dict exists $::clock_ending $net]} {
            set ending [dict get $::clock_ending $net]
            break
        }
        if {$net ne "NULL" && [dict exists $seen $net]} {
            set ending [list fail "loop through net [$net getName]"]
            break
        }
        lassign [driver_of $net] kind what
        if {$kind eq "none"} {
            set ending [list fail $what]
            break
        }
        dict set seen $net 1
        lappend path $net
        if {$kind eq "port"} {
            set ending [list fail "port $what directly"]
            break
        }
        set inst [$what getInst]
        set master [[$inst getMaster] getName]
        if {[string match AO22* $master] && [string match *_mux [$inst getName]]} {
            set ending [list mux $inst]
            break
        }
        if {[string match ICG* $master] && [[$what getMTerm] getName] eq "GCLK"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $master]} {
            set net [input_net $inst]
        } else {
            set ending [list fail "[$inst getName] ($master)"]
            break
        }
    }
    foreach step $path {
        dict set ::clock_ending $step $ending
    }
    return $ending
}

# root multiplexers: A1 the functional clock, B1 the shift clock, B2 scan_en and A2 its
# complement
set mux_clocks [dict create]
set mux_loads [dict create]
foreach inst [$block getInsts] {
    if {![string match AO22* [[$inst getMaster] getName]] || ![string match *_mux [$inst getName]]} continue
    set sources [dict create]
    foreach pin {A1 A2 B1 B2} {
        dict set sources $pin [port_source [[$inst findITerm $pin] getNet]]
    }
    lassign [dict get $sources A1] functional functional_inversions
    lassign [dict get $sources B1] shift shift_inversions
    set wrong {}
    if {$functional ni {clk rc_clk} || $functional_inversions % 2} {
        lappend wrong "A1 from [dict get $sources A1]"
    }
    if {![regexp {^scan_clk[0-3]$} $shift] || $shift_inversions % 2} {
        lappend wrong "B1 from [dict get $sources B1]"
    }
    if {[lindex [dict get $sources B2] 0] ne "scan_en" || [lindex [dict get $sources B2] 1] % 2} {
        lappend wrong "B2 from [dict get $sources B2]"
    }
    if {[lindex [dict get $sources A2] 0] ne "scan_en" || [lindex [dict get $sources A2] 1] % 2 == 0} {
        lappend wrong "A2 from [dict get $sources A2]"
    }
    dict set mux_clocks $inst [list $functional $shift]
    dict set mux_loads $inst 0
    result root_[$inst getName] [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? [join $wrong ", "] : "A1 $functional, B1 $shift, selected by scan_en"}]
}
if {![dict size $mux_clocks]} {
    result root_mux 0 "no AO22 instance named *_mux"
}

# A metal revision may select a flip-flop's SI with scan_en through an AND-OR gate, whose A1
# takes scan_en and A2 the chain; the trace passes it on A2.
proc is_scan_mux {inst} {
    if {![string match AO21* [[$inst getMaster] getName]]} {
        return 0
    }
    lassign [port_source [[$inst findITerm A1] getNet]] name inversions
    return [expr {$name eq "scan_en" && $inversions % 2 == 0}]
}

# Chain links, traced back from every SI pin, lockup latch D pin and scan_out port. A
# forward walk would have to choose among the functional loads of each QN net.
proc scan_source {net} {
    set seen [dict create]
    while 1 {
        if {$net ne "NULL" && [dict exists $seen $net]} {
            return [list none "loop through net [$net getName]"]
        }
        lassign [driver_of $net] kind what
        switch $kind {
            port { return [list port $what] }
            none { return [list none $what] }
        }
        dict set seen $net 1
        set inst [$what getInst]
        set master [[$inst getMaster] getName]
        set pin [[$what getMTerm] getName]
        if {([string match SDF* $master] && $pin eq "QN") || ([regexp {^(DLL|DHL)} $master] && $pin eq "Q")} {
            return [list cell $inst]
        }
        if {[is_scan_mux $inst]} {
            set net [[$inst findITerm A2] getNet]
            continue
        }
        if {![is_buffer $master]} {
            return [list none "net [$net getName] driven by [$inst getName] ($master)"]
        }
        set net [input_net $inst]
    }
}

# Spare flip-flops are clocked by a tie cell and stay outside the chains.
proc is_spare {inst} {
    lassign [driver_of [[$inst findITerm CLK] getNet]] kind what
    return [expr {$kind eq "pin" && [[[$what getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}}]
}

set registers {}
set spares {}
set latches {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend srams $inst
    } elseif {[string match SDF* [$master getName]] && [is_spare $inst]} {
        lappend spares $inst
    } elseif {[string match SDF* [$master getName]]} {
        lappend registers $inst
    } elseif {[regexp {^(DLL|DHL)} [$master getName]]} {
        lappend latches $inst
    }
}

set source [dict create]
set successors [dict create]
foreach inst [concat $registers $latches] {
    set pin [expr {[string match SDF* [[$inst getMaster] getName]] ? "SI" : "D"}]
    set from [scan_source [[$inst findITerm $pin] getNet]]
    dict set source $inst $from
    lassign $from kind what
    if {$kind ne "none"} {
        dict lappend successors $what $inst
    }
}
for {set chain 0} {$chain < 24} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set from [expr {$port eq "NULL" ? {none "no port"} : [scan_source [$port getNet]]}]
    dict set source out$chain $from
    lassign $from kind what
    if {$kind ne "none"} {
        dict lappend successors $what out$chain
    }
}

proc name_of {node} {
    return [expr {[string match out* $node] ? "scan_out\[[string range $node 3 end]\]" : [$node getName]}]
}

# Each chain is walked forward from scan_in; where it stops short of its scan_out, the
# part from the far end is walked back, so that both sides of a break stay counted.
set chain_of [dict create]
set expected_domain [dict create]
set lockups {}
for {set chain 0} {$chain < 24} {incr chain} {
    set group [expr {$chain / 6}]
    set start "scan_in\[$chain\]"
    set members {}
    set problem ""
    set node $start
    while 1 {
        set here [expr {$node eq $start ? $start : [name_of $node]}]
        set next [expr {[dict exists $successors $node] ? [dict get $successors $node] : {}}]
        if {[llength $next] > 1} {
            set problem "$here feeds [listed [lmap item $next {name_of $item}] 3]"
            break
        }
        if {![llength $next]} {
            set problem "broken after $here"
            break
        }
        set node [lindex $next 0]
        if {[string match out* $node]} {
            if {$node ne "out$chain"} {
                set problem "$here reaches [name_of $node]"
            }
            break
        }
        lappend members $node
    }
    if {$problem ne ""} {
        set tail {}
        set node out$chain
        set seen [dict create]
        while 1 {
            lassign [dict get $source $node] kind what
            if {$kind eq "none"} {
                append problem [expr {$node eq "out$chain" ? ", scan_out\[$chain\] has $what" : ", [name_of $node] has $what on its scan input"}]
                break
            }
            if {$kind eq "port"} {
                if {$what ne $start} {
                    append problem ", [name_of $node] takes $what"
                }
                break
            }
            if {$what in $members} {
                append problem ", scan_out\[$chain\] traces back to [name_of $what]"
                break
            }
            if {[dict exists $seen $what]} {
                append problem ", scan_out\[$chain\] traces back into a loop"
                break
            }
            dict set seen $what 1
            set tail [linsert $tail 0 $what]
            set node $what
        }
        append problem "; [llength $members] from scan_in, [llength $tail] from scan_out"
        set members [concat $members $tail]
    }

    # rc_clk registers come first in group 0, and the lockup latch passes the chain on to clk
    set domain clk
    foreach member $members {
        if {[regexp {^(DLL|DHL)} [[$member getMaster] getName]]} {
            set domain rc_clk
        }
    }
    set count 0
    set latch_note ""
    foreach member $members {
        dict lappend chain_of $member $chain
        if {[regexp {^(DLL|DHL)} [[$member getMaster] getName]]} {
            lappend lockups [list $member $chain]
            dict set expected_domain $member rc_clk
            set latch_note ", lockup latch [$member getName] after $count"
            set domain clk
            continue
        }
        dict set expected_domain $member $domain
        incr count
    }
    if {$problem eq ""} {
        set problem [expr {$count ? "" : "no scan flip-flop"}]
    }
    result scan_chain_$chain [expr {$problem eq ""}] [expr {$problem ne "" ? $problem : \
        "scan_in\[$chain\] to scan_out\[$chain\], group $group, $count flip-flops$latch_note"}]
}

# every scan flip-flop on exactly one chain
set orphans {}
set doubles {}
foreach inst $registers {
    if {![dict exists $chain_of $inst]} {
        lappend orphans [$inst getName]
    } elseif {[llength [dict get $chain_of $inst]] > 1} {
        lappend doubles "[$inst getName] on [join [dict get $chain_of $inst] { and }]"
    }
}
set wrong {}
if {[llength $orphans]} {
    lappend wrong "[llength $orphans] on no chain ([listed $orphans 4])"
}
if {[llength $doubles]} {
    lappend wrong "[llength $doubles] on two chains ([listed $doubles 4])"
}
if {![llength $registers]} {
    lappend wrong "no scan flip-flop in the design"
}
result scan_membership [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join $wrong "; "] : "[llength $registers] scan flip-flops, each on one chain, and [llength $spares] spares outside them"}]

set placed {}
foreach lockup $lockups {
    lassign $lockup latch chain
    if {$chain / 6 != 0} {
        lappend placed "[$latch getName] on chain $chain in group [expr {$chain / 6}]"
    }
}
foreach latch $latches {
    if {![dict exists $chain_of $latch]} {
        lappend placed "[$latch getName] on no chain"
    }
}
result scan_lockup [expr {[llength $lockups] == 1 && ![llength $placed]}] [expr {[llength $placed] ? [join $placed ", "] : \
    "[llength $lockups] lockup latch on the chains[expr {[llength $lockups] ? ", [[lindex $lockups 0 0] getName] on chain [lindex $lockups 0 1]" : ""}]"}]

# Register clocks: the root multiplexer must take the shift clock of the chain's group on
# B1 and the register's own functional clock on A1.
set group_failures [dict create 0 {} 1 {} 2 {} 3 {}]
set group_counts [dict create 0 {} 1 {} 2 {} 3 {}]
dict for {inst chains} $chain_of {
    set group [expr {[lindex $chains 0] / 6}]
    set domain [dict get $expected_domain $inst]
    lassign [clock_root [[$inst findITerm CLK] getNet]] kind what
    if {$kind ne "mux"} {
        dict lappend group_failures $group "[$inst getName] ends at $what"
        continue
    }
    lassign [dict get $mux_clocks $what] functional shift
    if {$shift ne "scan_clk$group" || $functional ne $domain} {
        dict lappend group_failures $group "[$inst getName] on [$what getName] ($functional, $shift), $domain and scan_clk$group expected"
        continue
    }
    dict incr mux_loads $what
    set counts [dict get $group_counts $group]
    dict incr counts [$what getName]
    dict set group_counts $group $counts
}
foreach group {0 1 2 3} {
    set failed [dict get $group_failures $group]
    set counts [dict get $group_counts $group]
    set traced [tcl::mathop::+ 0 {*}[dict values $counts]]
    set detail [lmap {mux count} $counts {expr {"$count on $mux"}}]
    if {[llength $failed]} {
        result scan_clock_group$group 0 "[llength $failed] of [expr {$traced + [llength $failed]}] cells: [listed $failed 4]"
    } else {
        result scan_clock_group$group [expr {$traced > 0}] \
            [expr {$traced ? "$traced flip-flops and latches on scan_clk$group: [join $detail {, }]" : "no register traced"}]
    }
}

# SRAM clock pins (clk, or wclk and rclk) need a root multiplexer only; the group follows
# from its shift clock
set sram_failed {}
set sram_groups [dict create]
set sram_pins 0
foreach inst $srams {
    set pins [lmap iterm [$inst getITerms] {expr {[string match *clk [[$iterm getMTerm] getName]] ? $iterm : [continue]}}]
    if {![llength $pins]} {
        lappend sram_failed "[$inst getName] has no clock pin"
        continue
    }
    foreach pin $pins {
        set name "[$inst getName]/[[$pin getMTerm] getName]"
        lassign [clock_root [$pin getNet]] kind what
        if {$kind ne "mux"} {
            lappend sram_failed "$name ends at $what"
            continue
        }
        lassign [dict get $mux_clocks $what] functional shift
        dict incr mux_loads $what
        dict incr sram_groups [string range $shift 8 end]
        incr sram_pins
        puts "check: note  sram_clock: $name on [$what getName], $functional, group [string range $shift 8 end]"
    }
}
set tally [lmap group [lsort [dict keys $sram_groups]] {expr {"[dict get $sram_groups $group] in group $group"}}]
result sram_clocks [expr {[llength $srams] && ![llength $sram_failed]}] [expr {[llength $sram_failed] ? [listed $sram_failed 4] : \
    [llength $srams] ? "$sram_pins clock pins of [llength $srams] SRAMs on root multiplexers: [join $tally {, }]" : "no SRAM in the design"}]

dict for {mux loads} $mux_loads {
    puts "check: note  root_load: [$mux getName] clocks $loads flip-flops, latches and SRAM pins"
}
finish
