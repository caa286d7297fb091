source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(FLOW_THREADS)

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}

# slow corner, the corner that the flow closes
set nldm $platform/lib/NLDM
read_liberty $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach vt {RVT LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $macro_masters {
    read_liberty $nldm/$macro.lib
}

proc bar_cells {patterns} {
    set barred [get_lib_cells $patterns]
    foreach cell [get_lib_cells *] {
        set name [get_name $cell]
        if {[regexp {^(SDF|DFF|ICG)} $name] != [string match *_ASAP7_75t_R $name]} { lappend barred $cell }
    }
    set_dont_use $barred
}
