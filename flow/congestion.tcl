read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the global route of the placed, clocked design, drawn as the congestion heat map
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -verbose
save_image -width 2700 \
    -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    $::env(PICTURE_PNG)
