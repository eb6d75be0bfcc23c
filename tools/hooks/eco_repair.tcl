# Hold repair of the change's cells pads only the ends that miss the margin, because padding
# those that just meet it would reach into paths of the start.
proc eco_repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
