# clock nets have thousands of loads, so each net's driver is looked up once
proc driver {net} {
    global drivers
    if {[info exists drivers($net)]} { return $drivers($net) }
    set drivers($net) ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [set drivers($net) $iterm] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [set drivers($net) $bterm] }
    }
    return ""
}

# the clock port of a flop, through clock gates and buffers
proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { return "" }
    for {set step 0} {$step < 64} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set source [driver $net]
        if {$source eq ""} { return "" }
        if {[string match *dbBTerm $source]} { return [$source getName] }
        set gate [$source getInst]
        set iterm [$gate findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$gate findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# flops and macros whose outputs reach this pin through at most depth gates
proc fanin_registers {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    set source [driver $net]
    if {$source eq "" || [string match *dbBTerm $source]} { return {} }
    set inst [$source getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} { return [list $inst] }
    if {$depth == 0} { return {} }
    set found {}
    foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend found {*}[fanin_registers $input [expr {$depth - 1}]] }
    }
    return $found
}

# register pins, ports and deeper gates that a net reaches through at most depth
# gates, the scan path aside, and stops at the second
proc fanout_ends {net depth} {
    set ends {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} { lappend ends $bterm }
    }
    foreach iterm [$net getITerms] {
        if {[llength $ends] > 1} break
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
        set inst [$iterm getInst]
        if {$depth == 0 || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            lappend ends $iterm
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend ends {*}[fanout_ends [$output getNet] [expr {$depth - 1}]]
            }
        }
    }
    return $ends
}

# The first stage of a synchronizer takes its D from a flop of the other clock, or
# from one that a reset sets asynchronously, and feeds only the D of one flop of its
# own clock, with at most a reset gate between. This gives the second stage, or
# nothing for any other flop.
proc second_stage {inst} {
    set own [clock_port $inst]
    set foreign 0
    foreach source [fanin_registers [$inst findITerm D] 2] {
        set other [clock_port $source]
        if {($other ne "" && $other ne $own) || [$source findITerm SETN] ne "NULL" || [$source findITerm RESETN] ne "NULL"} {
            set foreign 1
        }
    }
    if {!$foreign} { return "" }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { return "" }
    set ends [fanout_ends $net 2]
    if {[llength $ends] != 1 || ![string match *dbITerm [lindex $ends 0]]} { return "" }
    if {[[[lindex $ends 0] getMTerm] getName] ne "D"} { return "" }
    set next [[lindex $ends 0] getInst]
    if {[clock_port $next] ne $own} { return "" }
    return $next
}
