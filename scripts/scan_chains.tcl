source [file join [file dirname [info script]] .. flow settings.tcl]
set design $::env(SCAN_DESIGN)
set netlist $::env(SCAN_NETLIST)
set lengths_file $::env(SCAN_LENGTHS)
set chains [concat $clk_chains $hclk_chains]

suppress_message ORD 2011
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}

# a layout is written out as the netlist that is simulated, taps and fill aside
switch -glob -- $design {
    *.def {
        read_def $design
        write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
    }
    *.odb {
        read_db $design
        write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
    }
    default {
        read_verilog $design
        link_design $top
        file copy -force $design $netlist
    }
}
set block [ord::get_db_block]

# Every path from a scan output to the next scan input passes only buffers and
# inverters, hold buffers included. Each step returns the scan inputs and ports
# that a net reaches that way, with the number of inversions on the way.
proc repeater {master} {
    regexp {^(BUF|HB|INV|CKINV)} [$master getName]
}

proc scan_loads {net inversions depth} {
    set found {}
    if {$depth > 32} { return $found }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inversions] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst $inversions]
        } elseif {[repeater $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set step [expr {$inversions + [string match INV* [$master getName]] + [string match CKINV* [$master getName]]}]
                    lappend found {*}[scan_loads [$output getNet] $step [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

set failures 0
set report [open $lengths_file w]
foreach chain $chains {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        puts "FAIL chain $chain: scan_in\[$chain\] is not connected"
        incr failures
        continue
    }
    set net [$port getNet]
    set flops 0
    set inversions 0
    set seen [dict create]
    set last "scan_in\[$chain\]"
    set verdict ""
    while {$verdict eq ""} {
        set loads [scan_loads $net 0 0]
        if {[llength $loads] == 0} {
            set verdict "cut after $last ($flops flops)"
            break
        }
        if {[llength $loads] > 1} {
            set verdict "forks after $last into [llength $loads] scan inputs"
            break
        }
        lassign [lindex $loads 0] kind object steps
        incr inversions $steps
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} { set verdict "ends on $object" }
            break
        }
        set name [$object getName]
        if {[dict exists $seen $name]} {
            set verdict "loops back to $name"
            break
        }
        dict set seen $name 1
        incr flops
        incr inversions
        set last $name
        set output [$object findITerm QN]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            set verdict "cut at the output of $name ($flops flops)"
            break
        }
        set net [$output getNet]
    }

    if {$verdict ne ""} {
        puts "FAIL chain $chain: $verdict"
        incr failures
        continue
    }
    puts [format "chain %d: %d flops, %d inversions" $chain $flops $inversions]
    puts $report "+chain_length_$chain=$flops"
}
close $report

exit [expr {$failures > 0}]
