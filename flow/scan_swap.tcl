source [file join [file dirname [info script]] common.tcl]
load_stage 2_1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# the scan enable net, made if the netlist leaves the port unread
set scan_port [$block findBTerm scan_en]
set scan_net [$scan_port getNet]
if {$scan_net eq "NULL"} {
    set scan_net [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_net
}

# Every flip-flop, the reset synchronizers included, becomes its scan twin of the same size
# and threshold (SDFH for DFFHQN, SDFL for DFFLQN), under the same name. The twins have two
# more pins, which odb cannot swap in place. Chains are stitched after placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> edge size vt]} {
        if {[regexp {^DFF} $master]} {
            lappend kept "[$inst getName] $master"
        }
        continue
    }
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "no scan twin for $master"
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin ${name}_scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_net
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}

# clock gates take the scan enable on their test pin; a tie cell left without loads goes
set gates 0
foreach inst [$block getInsts] {
    if {![regexp {^ICGx} [[$inst getMaster] getName]]} continue
    set test_pin [$inst findITerm SE]
    set old_net [$test_pin getNet]
    if {$old_net eq $scan_net} {
        incr gates
        continue
    }
    if {$old_net ne "NULL"} {
        $test_pin disconnect
        set loads 0
        foreach iterm [$old_net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
            foreach iterm [$old_net getITerms] {
                set driver [$iterm getInst]
                if {[regexp {^TIE} [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                }
            }
            odb::dbNet_destroy $old_net
        }
    }
    $test_pin connect $scan_net
    incr gates
}

puts "scan: $swapped flip-flops swapped, $gates clock gates on scan_en, [llength $kept] flip-flops kept"
foreach line $kept {
    puts "scan: kept $line"
}
save_stage 2_2_scan
