source [file join [file dirname [info script]] common.tcl]

read_verilog $build/1_synth.v
link_design $::env(DESIGN_TOP)
read_sdc $constraints/mds_flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# outline: die at 1.6:1, core on the row and M4 grids (720 rows of 0.27 um, 5808 sites of 0.054 um)
set margin 2.16
set core_width 313.632
set core_height 194.4
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set die_width [expr {$core_right + $margin}]
set die_height [expr {$core_top + $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# macros, found by master and netlist path
proc find_macro {master path} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string map {/ .} [$inst getName]] eq $path} {
            return $inst
        }
    }
    error "no $master at $path"
}

# Places a row of macros from x at height y. Each pair stands back to back, the first
# turned so that its pins face west and the second east; a gap follows each pair.
# Returns the free stretches between pairs as {x1 x2}.
proc place_row {macros x y gaps {flip_last 0}} {
    set channels {}
    set count [llength $macros]
    for {set index 0} {$index < $count} {incr index} {
        set inst [lindex $macros $index]
        set width [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
        set facing_east [expr {$index % 2 == 1 || ($flip_last && $index == $count - 1)}]
        set orient [expr {$facing_east ? "MY" : "R0"}]
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
        $inst setPlacementStatus FIRM
        set x [expr {$x + $width}]
        if {$index % 2 == 1 && $index < $count - 1} {
            set gap [lindex $gaps [expr {$index / 2}]]
            lappend channels [list $x [expr {$x + $gap}]]
            set x [expr {$x + $gap}]
        }
    }
    return $channels
}

# north row: twelve 256x128 flush with the north edge, 8 um pin channels between pairs and
# the clock entry gap in the middle; west to east LLR, bank A, bank B, check state, histograms
set north {}
foreach path {u_llr.u_mem0 u_llr.u_mem1 u_llr.u_mem2
              u_dec.u_post.u_bank_a0 u_dec.u_post.u_bank_a1 u_dec.u_post.u_bank_a2
              u_dec.u_post.u_bank_b0 u_dec.u_post.u_bank_b1 u_dec.u_post.u_bank_b2
              u_dec.u_cstate.u_mem u_stats.u_hist0 u_stats.u_hist1} {
    lappend north [find_macro fakeram_256x128 $path.u_macro]
}
set pin_channel 8.0
set clock_gap 20.0
set north_gaps [list $pin_channel $pin_channel $clock_gap $pin_channel $pin_channel]
set north_width [expr {12 * 16.72 + 4 * $pin_channel + $clock_gap}]
set north_x [expr {$core_left + 0.054 * round(($core_width - $north_width) / 2 / 0.054)}]
set north_y [expr {$core_top - 84.0}]
set north_channels [place_row $north $north_x $north_y $north_gaps]
set clock_entry [lindex $north_channels 2]

# south row: edge signs and FIFO flush with the south edge under the lanes, in pairs with
# 8 um channels; the odd one at the east end faces east
set south {}
foreach index {0 1 2 3 4 5 6} {
    lappend south [find_macro fakeregfile_128x64 u_dec.u_esign.u_mem$index.u_macro]
}
foreach index {0 1 2 3 4 5} {
    lappend south [find_macro fakeregfile_64x64 u_dec.u_v2c.u_mem$index.u_macro]
}
set south_gaps [lrepeat 6 $pin_channel]
set south_width [expr {13 * 8.36 + 6 * $pin_channel}]
set south_x [expr {$core_left + 0.054 * round(($core_width - $south_width) / 2 / 0.054)}]
set south_channels [place_row $south $south_x $core_bottom $south_gaps 1]
set south_end [expr {$south_x + $south_width}]

# candidate runs under the merger in the south-east, leaving the east end to scan pins
set scan_east_width 20.0
set runs [list [find_macro fakeram_256x64 u_merge.u_runmem0.u_macro] [find_macro fakeram_256x64 u_merge.u_runmem1.u_macro]]
set runs_x [expr {$core_left + 0.054 * round(($core_width - $scan_east_width - 2 * 16.72) / 0.054)}]
place_row $runs $runs_x $core_bottom {}

# rows, end caps and taps; a macro keeps a one-site-wide margin of rows free on each side
set halo_x 1.08
set halo_y 0.54
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo_x -halo_width_y $halo_y

# Soft blockages keep global placement out of the pin channels and the clock entry, so
# that they stay free for the wires out of the macros, repair buffers and the root muxes.
foreach channel $north_channels {
    set blockage [odb::dbBlockage_create $block \
        [expr {round([lindex $channel 0] * $dbu)}] [expr {round($north_y * $dbu)}] \
        [expr {round([lindex $channel 1] * $dbu)}] [expr {round($core_top * $dbu)}]]
    $blockage setSoft
}
foreach channel $south_channels {
    set blockage [odb::dbBlockage_create $block \
        [expr {round([lindex $channel 0] * $dbu)}] [expr {round($core_bottom * $dbu)}] \
        [expr {round([lindex $channel 1] * $dbu)}] [expr {round(($core_bottom + 33.6) * $dbu)}]]
    $blockage setSoft
}

# pins: read channel west, buffer manager east, clocks and resets in the north clock entry,
# scan south at both ends of the macro row
set band_bottom [expr {$core_bottom + 42.0}]
set band_top $north_y
set band_middle [expr {($band_bottom + $band_top) / 2}]

# the nearest routing track of a layer to a coordinate, in microns
proc on_track {layer value} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$::block findTrackGrid $tech_layer]
    if {[$tech_layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set target [expr {round($value * $::dbu)}]
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $target) < abs($best - $target)} {
            set best $track
        }
    }
    return [expr {$best / double($::dbu)}]
}

proc place_column {ports layer x middle pitch width} {
    set y [on_track $layer [expr {$middle - $pitch * ([llength $ports] - 1) / 2.0}]]
    foreach port $ports {
        place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width 0.024]
        set y [expr {$y + $pitch}]
    }
}

proc place_line {ports layer y start pitch height} {
    set x [on_track $layer $start]
    foreach port $ports {
        place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list 0.024 $height]
        set x [expr {$x + $pitch}]
    }
}

set west [list rc_valid]
for {set bit 0} {$bit < 24} {incr bit} {
    lappend west "rc_data\[$bit\]"
}
place_column $west M4 0.12 $band_middle 1.92 0.24

set east [list bm_valid]
for {set bit 0} {$bit < 64} {incr bit} {
    lappend east "bm_data\[$bit\]"
}
lappend east bm_ready
place_column $east M4 [expr {$die_width - 0.12}] $band_middle 0.96 0.24

set entry_middle [expr {([lindex $clock_entry 0] + [lindex $clock_entry 1]) / 2}]
set north_pins {rst_n scan_clk0 scan_clk1 clk rc_clk scan_clk2 scan_clk3 rc_rst_n}
place_line $north_pins M5 [expr {$die_height - 0.12}] [expr {$entry_middle - 3.5 * 1.92}] 1.92 0.24

set south_west {scan_en}
set south_east {test_mode}
for {set bit 0} {$bit < 24} {incr bit} {
    if {$bit < 12} {
        lappend south_west "scan_in\[$bit\]" "scan_out\[$bit\]"
    } else {
        lappend south_east "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
}
place_line $south_west M5 0.12 [expr {$core_left + 10.0}] 1.92 0.24
place_line $south_east M5 0.12 [expr {$core_right - $scan_east_width + 1.2}] 0.72 0.24

report_design_area
save_stage 2_1_floorplan
