# Picture of a placed or routed layout for the README and the run records
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(LAYOUT_DEF)

save_image -width $::env(LAYOUT_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    $::env(LAYOUT_PNG)
