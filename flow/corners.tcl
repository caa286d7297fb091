source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(FLOW_THREADS)

# options that only the tool in use takes, none by default
proc clock_tree_options {max_skew} { return {} }
if {[info exists ::env(FLOW_HOOKS)]} { source $::env(FLOW_HOOKS) }

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}

# setup closes at ss and hold at ff. A stage that needs the typical corner too
# names it in timing_corners before this file is sourced.
if {![info exists timing_corners]} { set timing_corners {ss ff} }
define_corners {*}$timing_corners

# Every flavour's sequential cells are read, so that a clock gate in LVT is
# timed as one, and bar_cells keeps repair to the RVT flops and gates. The
# SRAMs have typical views only, which stand in at every corner.
set nldm $platform/lib/NLDM
foreach corner $timing_corners {
    set suffix [string toupper $corner]
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
        read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
        read_liberty -corner $corner $nldm/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
        read_liberty -corner $corner $nldm/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
        read_liberty -corner $corner $nldm/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $nldm/$macro.lib
    }
}

# the cell that drives the net on a pin, or "" for a port or no net
proc clock_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    return ""
}

# the twin of a cell in another flavour has the same function, size and pins,
# so a swap needs no new routing
proc twin {master flavor} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem]} { return "" }
    set found [[ord::get_db] findMaster $stem$flavor]
    if {$found eq "NULL"} { return "" }
    return $found
}

proc bar_cells {patterns} {
    set barred [get_lib_cells $patterns]
    foreach cell [get_lib_cells *] {
        set name [get_name $cell]
        if {[regexp {^(SDF|DFF|ICG)} $name] != [string match *_ASAP7_75t_R $name]} { lappend barred $cell }
    }
    set_dont_use $barred
}

# hold repair to a margin, with the outline's hold cells allowed for it alone
proc repair_hold {margin} {
    global hold_cells dont_use_cells
    if {[llength $hold_cells]} { unset_dont_use [get_lib_cells $hold_cells] }
    repair_timing -hold -hold_margin $margin
    if {[llength $hold_cells]} { bar_cells $dont_use_cells }
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick as they are read. Where the outline sets
# constraints_on_wires, the stages after routing read them again once their
# wires are read, as sign-off does: read before the wires, the pick made the
# flow's setup on release 1.4 read 7.1 ps above sign-off's (run 16).
proc read_constraints_on_wires {} {
    global constraints_on_wires
    if {!$constraints_on_wires} return
    uplevel #0 [list read_sdc $::env(FLOW_SDC)]
    set_propagated_clock [all_clocks]
}

# layers and wire values of every stage after placement
proc read_wire_values {} {
    global platform m8_resistance m9_resistance signal_layers clock_layers
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance $m8_resistance
    set_layer_rc -layer M9 -resistance $m9_resistance
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# flavour of a standard cell from the end of its name, empty for a macro
proc cell_flavor {master_name} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavor]} { return $flavor }
    return ""
}

# cells that count towards the threshold voltage mix
proc counted_cell {master} {
    if {[$master isBlock]} { return 0 }
    expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

proc vt_mix {} {
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![counted_cell $master]} continue
        dict incr counts [cell_flavor [$master getName]]
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    list $total [dict get $counts R] [dict get $counts L] [dict get $counts SL]
}

proc vt_mix_text {} {
    lassign [vt_mix] total rvt lvt slvt
    format "cells %d: RVT %d (%.1f%%), LVT %d (%.1f%%), SLVT %d (%.1f%%)" $total \
        $rvt [expr {100.0 * $rvt / $total}] $lvt [expr {100.0 * $lvt / $total}] $slvt [expr {100.0 * $slvt / $total}]
}
