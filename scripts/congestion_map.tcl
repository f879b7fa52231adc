# Routing congestion of a placed design after global routing, as a picture for the run records
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(LAYOUT_DEF)

set_routing_layers -signal M1-M7 -clock M4-M7
global_route -allow_congestion
save_image -width $::env(LAYOUT_WIDTH) \
    -display_option {Heat\ Maps/Routing\ Congestion true} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    $::env(LAYOUT_PNG)
