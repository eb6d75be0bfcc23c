set build $::env(BUILD)
set constraints [file join [file dirname [info script]] constraints]
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "6_final"}]
set part $::env(CLOCK_PART)
set insertion_limit [expr {[info exists ::env(CLOCK_LIMIT_PS)] ? $::env(CLOCK_LIMIT_PS) : 380.0}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT_PS)] ? $::env(CLOCK_SKEW_LIMIT_PS) : 60.0}]
set hold_limit [expr {[info exists ::env(HOLD_AREA_LIMIT_PCT)] ? $::env(HOLD_AREA_LIMIT_PCT) : 7.0}]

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

if {![file exists $build/$stage.odb]} {
    result clock_stage 0 "no database $build/$stage.odb"
    finish
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# hold share: buffers that hold repair names hold<n>, over the cell area without fill,
# decaps, taps and macros
if {$part eq "area"} {
    read_db $build/$stage.odb
    set hold_area 0.0
    set hold_count 0
    set cell_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
        if {[string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
        set area [expr {[$master getWidth] * [$master getHeight]}]
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
        }
    }
    if {$hold_count == 0 || $cell_area == 0} {
        result hold_area 0 "$hold_count hold buffers named hold<n> in $stage, naming not confirmed"
        finish
    }
    set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
    set share [expr {100.0 * $hold_area / $cell_area}]
    result hold_area [expr {$share < $hold_limit}] [format "%d hold buffers, %.1f of %.1f um2 standard-cell area, %.2f %% (limit %.1f %%)" \
        $hold_count [expr {$hold_area / $units}] [expr {$cell_area / $units}] $share $hold_limit]
    finish
}

# one corner per run, so that every arrival below belongs to it
switch $part {
    slow { set libraries $::env(LIB_FILES) }
    fast { set libraries $::env(FAST_LIB_FILES) }
    default {
        result clock_part 0 "unknown part '$part'"
        finish
    }
}
foreach lib [concat $libraries $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_db $build/$stage.odb
read_sdc $constraints/mds_func.sdc
set_propagated_clock [all_clocks]

# Extracted wires go through a SPEF file, because the timer sees the extraction only once
# it is read back.
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $build/check_clocks_$part.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef
puts "check: note  corner: $part, $stage, extracted wires, functional constraints, propagated clocks"

# Register and macro clock pins: the late arrival of the active edge less that edge's time.
# Clock-gate pins are not edge-triggered registers, so they drop out here.
set block [ord::get_db_block]
set macro_pins 0
foreach clock {clk rc_clk} {
    set edges [[get_clocks $clock] waveform]
    set arrivals {}
    foreach {edge property offset} [list rise arrival_max_rise [lindex $edges 0] fall arrival_max_fall [lindex $edges 1]] {
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            set arrival [get_property $pin $property]
            if {![string is double -strict $arrival]} {
                result clock_arrival_$clock 0 "[get_full_name $pin] has no arrival"
                continue
            }
            lappend arrivals [list [expr {$arrival - $offset}] [get_full_name $pin]]
            if {[[[$block findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} {
                incr macro_pins
            }
        }
    }
    if {![llength $arrivals]} {
        result clock_insertion_$clock 0 "no register clock pins on $clock"
        continue
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] lowest first
    lassign [lindex $arrivals end] highest last
    result clock_insertion_$clock [expr {$highest <= $insertion_limit}] \
        [format "%s corner, %d pins, max %.1f ps at %s (limit %.1f ps)" $part [llength $arrivals] $highest $last $insertion_limit]
    result clock_skew_$clock [expr {$highest - $lowest <= $skew_limit}] \
        [format "%s corner, %.1f ps, min %.1f ps at %s (limit %.1f ps)" $part [expr {$highest - $lowest}] $lowest $first $skew_limit]
}

# every SRAM clock pin must be among the sinks above
set macros [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
result clock_macros [expr {$macros > 0 && $macro_pins == $macros}] "$macro_pins of $macros macro clock pins timed"
finish
