source [file join [file dirname [info script]] .. flow settings.tcl]
set design $::env(CHECK_DESIGN)
if {![file exists $design]} {
    puts "FAIL no design '$design'"
    exit 1
}

suppress_message ORD 2011
suppress_message STA 1212

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}

# Liberty of each corner that the caller names in $corners. The SRAMs have one
# typical view, which serves every corner, unless CHECK_MACRO_LIBERTY names
# other files for them.
set nldm $platform/lib/NLDM
set macro_liberty [lmap macro $macro_masters { file join $nldm $macro.lib }]
if {[info exists ::env(CHECK_MACRO_LIBERTY)]} { set macro_liberty $::env(CHECK_MACRO_LIBERTY) }
define_corners {*}$corners
foreach corner $corners {
    set name [string toupper $corner]
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${name}_nldm_220123.lib
        read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_${vt}_${name}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            read_liberty -corner $corner $nldm/asap7sc7p5t_${group}_${vt}_${name}_nldm_211120.lib.gz
        }
    }
    foreach file $macro_liberty {
        read_liberty -corner $corner $file
    }
}

# design
switch -glob -- $design {
    *.def { read_def $design }
    *.odb { read_db $design }
    default {
        read_verilog $design
        link_design $top
    }
}
set block [ord::get_db_block]

# parasitics: the SPEF named in CHECK_SPEF or beside the design, else an
# extraction of the routed wires, else an estimate from placement. A folder
# in CHECK_SPEF holds one SPEF a corner, named as sign-off names them (SS.spef).
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "[file rootname $design].spef"}]
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[file isdirectory $spef]} {
    set files [lmap corner $corners { file join $spef [string toupper $corner].spef }]
    foreach corner $corners file $files {
        if {![file exists $file]} {
            puts "FAIL no SPEF '$file' for corner $corner"
            exit 1
        }
        read_spef -corner $corner $file
    }
    set parasitics "SPEF [join [lmap file $files { file tail $file }] {, }] of [file tail $spef]"
} elseif {[file exists $spef]} {
    foreach corner $corners { read_spef -corner $corner $spef }
    set parasitics "SPEF [file tail $spef]"
} elseif {$routed} {
    set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks/work"}]
    file mkdir $work
    set spef $work/[file rootname [file tail $design]].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner $corners { read_spef -corner $corner $spef }
    set parasitics "extracted"
} elseif {[string match *.v $design]} {
    set parasitics "no wires"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# A clock port that still drives register, clock gate or SRAM pins has no tree
# behind it. Clocks are propagated only where every port has its tree.
set untreed {}
foreach port {clk hclk} {
    set net [[$block findBTerm $port] getNet]
    set sinks 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} { incr sinks }
        }
    }
    if {$sinks > 0} { lappend untreed "$port drives $sinks clock pins directly" }
}

# The port budgets count from the mean clock arrival, which the constraints
# measure as they are read, so the tree is declared first. A caller that
# reads its own constraints sets sdc_file empty.
set ::clock_tree_built [expr {![llength $untreed]}]
if {![info exists sdc_file]} { set sdc_file [file join [file dirname [info script]] .. constraints func.sdc] }
if {$sdc_file ne ""} {
    read_sdc $sdc_file
    if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
}
