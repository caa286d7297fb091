set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x256} {
    read_lef $platform/lef/$macro.lef
}

read_def $::env(NETLIST_DEF)

# fill, taps and decaps carry no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
