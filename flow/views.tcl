set build $::env(BUILD)
set views $::env(VIEWS_DIR)
set constraints [file join [file dirname [info script]] constraints]
set top $::env(DESIGN_TOP)
set part $::env(VIEWS_PART)
file mkdir $views

# A line naming this script, and a model's area. The writer's own first line names the
# layout tool and its build, which the tools folder records, so it is dropped.
proc stamp {file opening closing {area ""}} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub {^[^\n]*generated-by:[^\n]*\n} $text {} text
    if {$area ne "" && ![regsub {\n    area : [0-9.]+;} $text "\n    area : $area;" text]} {
        error "no cell area in $file"
    }
    set channel [open $file w]
    puts -nonewline $channel "${opening}generated-by: flow/views.tcl from $::build/6_final.odb$closing\n$text"
    close $channel
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# abstract: pins where the layout placed them, and every occupied layer blocked over the die,
# since no chip-level wire may cross the block
if {$part eq "lef"} {
    read_db $build/6_final.odb
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    stamp $views/$top.lef "# " ""
    exit
}

# Netlist with supplies for the chip's LVS. VDD and VSS have no block terminals in the
# database, so they get them in this session only, or they would be written as wires.
if {$part eq "netlist"} {
    read_db $build/6_final.odb
    set block [ord::get_db_block]
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set terminal [odb::dbBTerm_create $net $name]
        $terminal setIoType INOUT
        $terminal setSigType [$net getSigType]
    }
    write_verilog -include_pwr_gnd $views/${top}_pg.v
    stamp $views/${top}_pg.v "// " ""
    exit
}

# one corner and one mode a session, because with two corners loaded the fast model takes
# the slow clock-to-output
set mode $::env(VIEWS_MODE)
switch $part {
    ss { set libraries $::env(LIB_FILES) }
    ff { set libraries $::env(FAST_LIB_FILES) }
    default {
        puts "views: unknown part '$part'"
        exit 1
    }
}
foreach lib [concat $libraries $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_db $build/6_final.odb

# The mode's constraints without set_driving_cell: the model would count the driver of the
# clock port into every arc, and the top times its own drivers.
file mkdir $views/run
set source [open $constraints/mds_$mode.sdc]
set sdc $views/run/mds_$mode.sdc
set copy [open $sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $copy $line
    }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Extracted wires reach the timer through the SPEF file. The functional session of each corner
# extracts and writes it, and the shift session reads it back.
set spef $views/${top}_$part.spef
if {$mode eq "func"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
} elseif {![file exists $spef]} {
    puts "views: no $spef, write the functional view of this corner first"
    exit 1
}
read_spef $spef

set lib $views/${top}_${mode}_$part.lib
write_timing_model -library_name ${top}_${mode}_$part -cell_name $top $lib

# the model's area is the die's, as in the abstract, rather than the sum of its cells
set block [ord::get_db_block]
set die [$block getDieArea]
stamp $lib "/* " " */" [format %.4f [expr {[$die dx] * [$die dy] / double([$block getDbUnitsPerMicron]) ** 2}]]

# The mode's constraints for the chip's timing beside the model: the timer's own copy, with
# only the commands on ports, clocks and the design, since the model has no inner pins and
# its arcs already hold the port budgets and the exceptions inside the block.
if {$part eq "ss"} {
    set full $views/run/${top}_$mode.sdc
    write_sdc -no_timestamp $full
    set source [open $full]
    set boundary [open $views/${top}_$mode.sdc w]
    set command ""
    foreach line [split [read $source] \n] {
        append command $line
        if {[string index $line end] eq "\\"} {
            append command \n
            continue
        }
        if {![regexp {get_(pins|cells|nets|lib_cells)} $command]} {
            puts $boundary $command
        }
        set command ""
    }
    close $source
    close $boundary
    stamp $views/${top}_$mode.sdc "# " ""
}
