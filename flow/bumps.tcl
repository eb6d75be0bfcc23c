set bump_pitch 50.0
set bump_pad 20.0
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set columns [expr {int(($die_width - $bump_pad) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - $bump_pad) / $bump_pitch) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

# M9 straps of each supply net as {x1 y1 x2 y2} in microns
foreach name {VDD VSS} {
    set straps($name) {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            lappend straps($name) [lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] {
                expr {$value / double($dbu)}
            }]
        }
    }
}

# Bumps at a 50 um pitch, VDD and VSS in a checkerboard, centred on the die. Each bump feeds
# every M9 strap of its net under its 20 um pad, not one point, so that the drop is not
# overstated; the points go to a TOML fragment for the sign-off's power.sources.
# The pad meets each strap along the whole of its 20 um, so each strap is fed at four
# points 5 um apart under the pad rather than at the pad's centre alone.
set contact_offsets {-7.5 -2.5 2.5 7.5}
set points(VDD) {}
set points(VSS) {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
        set x [expr {$first_x + $column * $bump_pitch}]
        set y [expr {$first_y + $row * $bump_pitch}]
        set fed 0
        foreach strap $straps($net) {
            lassign $strap x1 y1 x2 y2
            if {$x2 > $x - $bump_pad / 2 && $x1 < $x + $bump_pad / 2 && $y1 <= $y && $y <= $y2} {
                foreach offset $contact_offsets {
                    lappend points($net) [format {["M9", %.3f, %.3f]} [expr {($x1 + $x2) / 2}] [expr {$y + $offset}]]
                }
                incr fed
            }
        }
        if {$fed == 0} {
            error "bump $net at ($x, $y) has no M9 strap of its net under its pad"
        }
    }
}

set toml [open $build/bumps.toml w]
puts $toml "# feed points of the $columns x $rows bumps, written by flow/bumps.tcl from the power grid"
puts $toml {[power.sources]}
foreach net {VDD VSS} {
    puts $toml "$net = \[\n    [join $points($net) ",\n    "],\n\]"
}
close $toml
puts "bumps: $columns x $rows at $bump_pitch um, [llength $points(VDD)] VDD and [llength $points(VSS)] VSS feed points"
