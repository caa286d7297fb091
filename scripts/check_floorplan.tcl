source [file join [file dirname [info script]] .. flow settings.tcl]
set def_file $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)

# utilization counts cells and macros, taps aside, over the core less the
# keep-out, against the target of the outline's settings. At the floorplan it
# must lie within 1 point below and 3 above the target: the full outline was
# frozen at 52% and the 1.2 GHz grade's synthesis fills it to about 54%, and the
# compact outline was sized from that synthesis for 64%. Placement may add 5
# points of port buffers and repair.
set tolerance(floorplan) {1.0 3.0}
set tolerance(place) {1.0 5.0}
set aspect_tolerance 0.01

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $def_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
lassign $keepout_size keepout_width keepout_height
set keepout [odb::Rect]
$keepout init [expr {[$die xMax] - round($keepout_width * $dbu)}] [expr {[$die yMax] - round($keepout_height * $dbu)}] \
    [$die xMax] [$die yMax]

set failures 0
set passes 0
proc verdict {name faults {detail ""}} {
    global failures passes
    if {[llength $faults]} {
        incr failures
        puts "FAIL $name: [llength $faults] faults"
        foreach fault [lrange $faults 0 9] { puts "    $fault" }
    } else {
        incr passes
        puts "pass $name $detail"
    }
}

proc inside_keepout {box} {
    global keepout
    expr {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] &&
          [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]}
}

proc layer_number {name} {
    if {[regexp {^M(\d+)$} $name -> number]} { return $number }
    return 0
}

# outline
set ratio [expr {$width / $height}]
verdict aspect [expr {abs($ratio - $aspect) > $aspect_tolerance ? [list [format "%.3f against %.2f" $ratio $aspect]] : {}}] \
    [format "%.3f (%.3f x %.3f um)" $ratio $width $height]

set rows [$block getRows]
set site_width 0
set row_height 0
if {[llength $rows]} {
    set site [[lindex $rows 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
}

set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
verdict die_area [expr {$die_area > $max_die_area ? [list [format "%.1f um2 over %s um2" $die_area $max_die_area]] : {}}] \
    [format "%.1f um2 (at most %s um2)" $die_area $max_die_area]

# die on the site and row grid
set faults {}
if {![llength $rows]} {
    lappend faults "no rows"
} else {
    foreach {edge value step} [list west [$die xMin] $site_width east [$die xMax] $site_width \
                                   south [$die yMin] $row_height north [$die yMax] $row_height] {
        if {$value % $step} {
            lappend faults [format "%s edge at %.3f um, off the %.3f um grid" $edge [expr {$value / double($dbu)}] [expr {$step / double($dbu)}]]
        }
    }
}
verdict die_grid $faults [expr {[llength $faults] ? "" : "([expr {[$die dx] / $site_width}] sites by [expr {[$die dy] / $row_height}] rows)"}]

# rows keep core_inset_rows rows from the south and north edges, because every
# cell's M1 supply pin reaches 0.009 um past its row
set inset [expr {$core_inset_rows * $row_height}]
set faults {}
if {![llength $rows]} { lappend faults "no rows" }
foreach row $rows {
    set box [$row getBBox]
    set gaps [list south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    foreach {edge gap} $gaps {
        if {$gap < $inset} {
            lappend faults [format "%s at %.3f um from the %s edge, under %.3f um" [$row getName] [expr {$gap / double($dbu)}] $edge [expr {$inset / double($dbu)}]]
        }
    }
    if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax]} { lappend faults "[$row getName] past the west or east edge" }
}
verdict core_inset $faults [format "(%d rows, each at least %.3f um inside the south and north edges)" [llength $rows] [expr {$inset / double($dbu)}]]

# utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} && ![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set keepout_in_core [expr {max(0, min([$core xMax], [$keepout xMax]) - max([$core xMin], [$keepout xMin])) *
                           double(max(0, min([$core yMax], [$keepout yMax]) - max([$core yMin], [$keepout yMin])))}]
set free [expr {(double([$core dx]) * [$core dy] - $keepout_in_core) / $dbu / $dbu}]
set used [expr {100.0 * ($cell_area + $macro_area) / $free}]
lassign $tolerance($stage) below above
set target [expr {100.0 * $utilization}]
verdict utilization [expr {$used < $target - $below || $used > $target + $above ? [list [format "%.1f%% against %.0f%% -%.0f/+%.0f" $used $target $below $above]] : {}}] \
    [format "%.1f%% (target %.0f%%)" $used $target]

# keep-out
set faults {}
foreach inst [$block getInsts] {
    if {[inside_keepout [$inst getBBox]]} { lappend faults "cell [$inst getName]" }
}
foreach row [$block getRows] {
    if {[inside_keepout [$row getBBox]]} { lappend faults "row [$row getName]" }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![inside_keepout $shape]} continue
            if {[$shape isVia]} {
                set layers {}
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getBlockVia] }
                foreach via_box [$via getBoxes] {
                    if {[$via_box getTechLayer] ne "NULL"} { lappend layers [[$via_box getTechLayer] getName] }
                }
            } else {
                set layers [[$shape getTechLayer] getName]
            }
            foreach layer $layers {
                if {[layer_number $layer] >= 1 && [layer_number $layer] <= 7} {
                    lappend faults "[$net getName] shape on $layer"
                    break
                }
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[inside_keepout [$shape getBox]] && [layer_number [[$shape getTechLayer] getName]] <= 7} {
                lappend faults "[$net getName] wire"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[inside_keepout $box] && [layer_number [[$box getTechLayer] getName]] <= 7} {
                lappend faults "pin [$bterm getName]"
            }
        }
    }
}
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] &&
        [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $blocked} { lappend faults "no routing blockage on $layer" }
}
verdict keepout $faults "(no cell, row, pin or M1 to M7 shape; blockages on M1 to M7)"

# macros
set faults {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} { lappend faults "[$inst getName] is $orient" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "[$inst getName] is not fixed" }
}
verdict macro_orientation $faults "([llength $macros] macros in the R0 family)"

# pins by edge
set faults {}
set macro_boxes [lmap inst $macros { $inst getBBox }]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {![llength $bpins]} { lappend faults "$name has no pin"; continue }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= [$die xMin]} {
        set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
    } else {
        set edge north
    }
    set want south
    foreach pattern $west_ports { if {[string match $pattern $name]} { set want west } }
    foreach pattern $east_ports { if {[string match $pattern $name]} { set want east } }
    if {$edge ne $want} { lappend faults "$name on the $edge edge, not $want" }
    if {[layer_number $layer] > [layer_number $top_signal_layer]} { lappend faults "$name on $layer" }
    foreach macro $macro_boxes {
        set over_x [expr {[$box xMax] > [$macro xMin] && [$box xMin] < [$macro xMax]}]
        set over_y [expr {[$box yMax] > [$macro yMin] && [$box yMin] < [$macro yMax]}]
        if {($edge eq "south" && $over_x && [$macro yMin] <= [$die yMin]) ||
            ($edge in {west east} && $over_y && ([$macro xMin] <= [$die xMin] || [$macro xMax] >= [$die xMax]))} {
            if {[layer_number $layer] < 5} { lappend faults "$name on $layer where a macro covers the edge" }
        }
    }
}
verdict pin_sides $faults

# routing layers
set faults {}
if {[lindex [split $signal_layers -] end] ne $top_signal_layer} { lappend faults "signal layers $signal_layers" }
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [layer_number [[$shape getTechLayer] getName]] > [layer_number $top_signal_layer]} {
            lappend faults "[$net getName] on [[$shape getTechLayer] getName]"
            break
        }
    }
}
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    set pin_layers {}
    if {$supply ne "NULL"} {
        foreach bterm [$supply getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] { lappend pin_layers [[$box getTechLayer] getName] }
            }
        }
    }
    if {[lsort -unique $pin_layers] ne "M9"} { lappend faults "$net pins on {[lsort -unique $pin_layers]}" }
}
verdict routing_layers $faults "(signals up to $top_signal_layer, supply pins on M9)"

# scan chains

source [file join [file dirname [info script]] .. flow netlist_trace.tcl]

# the scan input and the output ports that a net reaches through buffers and inverters
proc scan_loads {net} {
    set flop ""
    set ports [$net getBTerms]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set flop $inst
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lassign [scan_loads $out] deeper deeper_ports
                if {$deeper ne ""} { set flop $deeper }
                lappend ports {*}$deeper_ports
            }
        }
    }
    list $flop $ports
}

set faults {}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} { lappend scan_flops $inst }
}
set chained {}
set lengths {}
if {$stage eq "floorplan"} {
    puts "note scan_chains: not stitched before placement"
} else {
    foreach chain [concat $clk_chains $hclk_chains] {
        set want [expr {$chain in $clk_chains ? "clk" : "hclk"}]
        set in_port [$block findBTerm "scan_in\[$chain\]"]
        set out_port [$block findBTerm "scan_out\[$chain\]"]
        if {$in_port eq "NULL" || $out_port eq "NULL"} {
            lappend faults "chain $chain has no scan ports"
            continue
        }
        set net [$in_port getNet]
        set length 0
        set last ""
        set reaches 0
        while {$net ne "NULL"} {
            lassign [scan_loads $net] next ports
            if {$out_port in $ports} { set reaches 1 }
            if {$next eq ""} break
            if {[dict exists $chained $next]} { lappend faults "chain $chain loops at [$next getName]"; break }
            dict set chained $next $chain
            set domain [clock_port $next]
            if {$domain ne $want} { lappend faults "chain $chain holds [$next getName] of '$domain'" }
            incr length
            if {$last ne "" && [set second [second_stage $last]] ne "" && $second ne $next} {
                lappend faults "chain $chain leaves the synchronizer stage [$last getName] for another flop"
            }
            set last $next
            set net [[$next findITerm QN] getNet]
        }
        if {!$reaches} { lappend faults "chain $chain does not reach scan_out\[$chain\]" }
        if {$last ne "" && [second_stage $last] ne ""} {
            lappend faults "chain $chain ends on the synchronizer stage [$last getName]"
        }
        if {$chain in $clk_chains} { lappend lengths $length }
        puts "    chain $chain: $want, $length flops"
    }
    foreach inst $scan_flops {
        if {![dict exists $chained $inst]} { lappend faults "[$inst getName] is on no chain" }
    }
    if {[llength $lengths]} {
        set longest [tcl::mathfunc::max {*}$lengths]
        set shortest [tcl::mathfunc::min {*}$lengths]
        if {$shortest == 0 || double($longest - $shortest) / $shortest > $chain_balance} {
            lappend faults "chains 0 to 7 hold $shortest to $longest flops"
        }
    }
    verdict scan_chains $faults "([llength $scan_flops] scan flops on [expr {[llength $clk_chains] + [llength $hclk_chains]}] chains)"
}

puts "floorplan check: $passes passed, $failures failed"
exit [expr {$failures > 0}]
