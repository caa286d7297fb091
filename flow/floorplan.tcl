source [file join [file dirname [info script]] setup.tcl]
set build $::env(FLOW_BUILD)

read_verilog $::env(FLOW_NETLIST)
link_design $top
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flop swap
# ASAP7 scan flops have only QN, like the flops that synthesis maps to, so the
# function is kept. The flops of the reset synchronizers stay plain.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set unscanned {}
foreach cell [all_registers -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [regexp $reset_sync_pattern $name]} continue
    set scan_master ""
    foreach {plain scan} $scan_swap {
        if {[string match ${plain}* $master]} {
            set scan_master [$db findMaster [string map [list $plain $scan] $master]]
        }
    }
    if {$scan_master eq ""} {
        lappend unscanned "$name ($master)"
        continue
    }
    set twin [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $unscanned] left plain"
foreach entry $unscanned { puts "  plain: $entry" }

# outline from the cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign $keepout_size keepout_width keepout_height
set core_area [expr {($cell_area + $macro_area) / $utilization + $keepout_width * $keepout_height}]

foreach lib [$db getLibs] {
    if {[set found [$lib findSite asap7sc7p5t]] ne "NULL"} { set site $found }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
proc snap {value step} { expr {round($value / $step) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

if {$die_width eq ""} {
    set width [snap [expr {sqrt($core_area * $aspect)}] $site_width]
    set height [snap [expr {$width / $aspect}] $row_height]
} else {
    set width $die_width
    set height $die_height
}
puts [format "outline: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um" $cell_area $macro_area $width $height]

# In the full outline core and die are one: the rows run to the edge, and taps
# close each row. Every cell's M1 supply pin reaches 0.009 um past its row, so
# where the outline is inset the core lies that many rows inside the die at the
# south and north edges, and no rail or cell reaches past the outline.
if {$core_inset_rows == 0} {
    initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
} else {
    set inset [expr {$core_inset_rows * $row_height}]
    initialize_floorplan -die_area "0 0 $width $height" -core_area [list 0 $inset $width [expr {$height - $inset}]] \
        -site asap7sc7p5t
}
source $platform/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

# macros
# instance names carry escaped brackets in the database, which the patterns do not expect.
# The full outline scales the plan's places from its reference width; an
# outline without a reference width gives them in um.
set scale [expr {$reference_width eq "" ? 1.0 : $width / $reference_width}]
# the macros' M4 pins must sit on the M4 tracks, not on the row grid, or the
# router finds no access point on them
set pin_pitch [expr {[[[$db getTech] findLayer M4] getPitch] / double($dbu)}]
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
set south_y [expr {$core_south == 0 ? 0 : [snap_up $core_south $pin_pitch]}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set plain_name [string map {\\ {}} $name]
    if {$master eq "fakeram_256x64"} {
        if {![regexp $row_bank_pattern $plain_name -> bank]} { error "row bank without an index: $name" }
        set slot [expr {$bank % 4}]
        set x [snap_down [expr {[lindex $row_bank_x $slot] * $scale}] $site_width]
        set orient [lindex $row_bank_orient $slot]
        if {$bank < 4} {
            set y [snap_down [expr {$core_north - [[$inst getMaster] getHeight] / double($dbu)}] $pin_pitch]
        } else {
            set y $south_y
        }
    } elseif {$master eq "fakeram7_256x256"} {
        if {![regexp $acc_bank_pattern $plain_name -> bank]} { error "accumulator bank without an index: $name" }
        set macro_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        if {$bank == 0} {
            set x [snap_down [expr {$acc_bank_x * $scale}] $site_width]
            set orient MY
        } else {
            set x [snap_down [expr {$width - $macro_width}] $site_width]
            set orient R0
        }
        set y $south_y
    } else {
        continue
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    puts [format "macro %s %s at %.3f %.3f" $plain_name $orient [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    lappend macro_boxes [list $orient [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# narrow gaps between the backs of two macros get no cells, because no pins face them.
set cut_boxes {}
foreach left $macro_boxes {
    foreach right $macro_boxes {
        lassign $left left_orient left_x0 left_y0 left_x1 left_y1
        lassign $right right_orient right_x0 right_y0 right_x1 right_y1
        if {$left_orient ne "R0" || $right_orient ne "MY"} continue
        set gap [expr {$right_x0 - $left_x1}]
        set y0 [expr {max($left_y0, $right_y0)}]
        set y1 [expr {min($left_y1, $right_y1)}]
        if {$gap <= 0 || $gap >= $narrow_channel || $y1 <= $y0} continue
        lappend cut_boxes [list $left_x1 $y0 $right_x0 $y1]
        puts [format "blocked channel %.2f um wide at x = %.2f" $gap $left_x1]
    }
}

# keep-out
set keepout_x [expr {$width - $keepout_width}]
set keepout_y [expr {$height - $keepout_height}]
set keepout_box [list $keepout_x $keepout_y $width $height]
lappend cut_boxes $keepout_box

# rows are cut out of the keep-out and the blocked channels before taps and grid,
# so that no tap, rail or via lands there.
proc cut_rows_out {box} {
    global block site dbu
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    set site_width [$site getWidth]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= $y0 || [$row_box yMin] >= $y1 || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} continue
        lassign [$row getOrigin] row_x row_y
        set name [$row getName]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        set row_end [$row_box xMax]
        odb::dbRow_destroy $row
        set left_sites [expr {($x0 - $row_x) / $site_width}]
        if {$left_sites > 0} {
            odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $left_sites $spacing
        }
        set right_x [expr {(($x1 - $row_x + $site_width - 1) / $site_width) * $site_width + $row_x}]
        set right_sites [expr {($row_end - $right_x) / $site_width}]
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $right_x $row_y $orient HORIZONTAL $right_sites $spacing
        }
    }
}
foreach box $cut_boxes {
    cut_rows_out $box
    create_blockage -region $box
}

# no metal of M1 to M7 in the keep-out
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
        {*}[lmap value $keepout_box { expr {round($value * $dbu)} }]
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# M6 and M8 both run east to west. Narrow M7 straps cross both and join them,
# because a via stack along a whole M6 strap leaves an M7 pad wider than the
# deck's 640 nm limit for M7 (M7.W.2).
set m6_pitch [dict get $m6_strap pitch]
set mesh_pitch [expr {$mesh_pitch_in_m6 * $m6_pitch}]
set m8_offset [expr {[dict get $m6_strap offset] + $m6_pitch}]
add_pdn_stripe -grid core -layer M7 -width [dict get $m7_strap width] -spacing [dict get $m7_strap spacing] \
    -pitch $mesh_pitch -offset [dict get $m7_strap offset]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

define_pdn_grid -name sram -voltage_domains Core -macro -cells [join $macro_masters |] -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# with core and die as one, the grid makes pins wherever a rail or strap meets the
# die edge. The block's supply pins are its M9 straps alone.
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} { odb::dbBox_destroy $box }
            }
        }
    }
}

# The M9 straps run out to the outer edge of the rails on the south and north
# die edges, 9 nm past the die, and their pins with them. Both are cut back to
# the die, so that the supply pins lie inside the outline.
set die [$block getDieArea]
proc inside_die {box} {
    global die
    list [expr {max([$box xMin], [$die xMin])}] [expr {max([$box yMin], [$die yMin])}] \
        [expr {min([$box xMax], [$die xMax])}] [expr {min([$box yMax], [$die yMax])}]
}
set m9 [[$db getTech] findLayer M9]
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} continue
            lassign [inside_die $box] x0 y0 x1 y1
            if {$x0 == [$box xMin] && $y0 == [$box yMin] && $x1 == [$box xMax] && $y1 == [$box yMax]} continue
            odb::dbSBox_create $swire $m9 $x0 $y0 $x1 $y1 [$box getWireShapeType] [$box getDirection]
            odb::dbSBox_destroy $box
        }
    }
    foreach bterm [$supply getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lassign [inside_die $box] x0 y0 x1 y1
                if {$x0 == [$box xMin] && $y0 == [$box yMin] && $x1 == [$box xMax] && $y1 == [$box yMax]} continue
                odb::dbBox_create $bpin $m9 $x0 $y0 $x1 $y1
                odb::dbBox_destroy $box
            }
        }
    }
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# pins
# the pins of release 1.2, which the chip has placed against, from the table
# that scripts/pin_table.py wrote from its layout
set ports [lmap port [get_ports *] { get_full_name $port }]
set placed {}
set handle [open $pin_table]
foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line "\t"] name layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        puts "ERROR pin table $pin_table names $name, which is no port"
        exit 1
    }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[$db getTech] findLayer $layer] \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $bpin setPlacementStatus PLACED
    lappend placed $name
}
close $handle
foreach name $ports {
    if {$name ni $placed && $name ni {VDD VSS}} {
        puts "ERROR port $name has no row in $pin_table"
        exit 1
    }
}

# figures
set core_less_keepout [expr {$width * $height - $keepout_width * $keepout_height}]
puts [format "floorplan: die %.3f x %.3f um, aspect %.3f, utilization %.1f%% of the core less the keep-out" \
    $width $height [expr {$width / $height}] [expr {100.0 * ($cell_area + $macro_area) / $core_less_keepout}]]

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
