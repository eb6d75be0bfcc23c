source [file join [file dirname [info script]] common.tcl]

# a copy of the furthest stage with two macros overlapping and, once routed, one net stripped
set stage ""
foreach name {2_1_floorplan 2_2_scan 2_3_pdn 3_place 4_cts 5_route 6_final} {
    if {[file exists $build/$name.odb]} {
        set stage $name
    }
}
read_db $build/$stage.odb
set block [ord::get_db_block]

set first [$block findInst u_llr.u_mem0.u_macro]
set second [$block findInst u_llr.u_mem1.u_macro]
$second setPlacementStatus PLACED
$second setLocation [expr {[[$first getBBox] xMin] + 4000}] [[$first getBBox] yMin]
$second setPlacementStatus FIRM

set wire [[$block findNet bm_valid] getWire]
if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
}

file mkdir $::env(MUTATED_BUILD)
write_db $::env(MUTATED_BUILD)/$stage.odb
