set corners {ss}
source [file join [file dirname [info script]] read_design.tcl]
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
set_propagated_clock [all_clocks]
set stage $::env(TAPS_STAGE)
set out [open $::env(TAPS_OUT) w]

# the nets that the patch taps: inputs of spares moved onto nets of the layout,
# other than tie nets and the patch's own nets
set created {}
set taps {}
set handle [open $::env(TAPS_PATCH)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^net\s+(\S+)} $line -> name]} { dict set created $name 1 }
    if {[regexp {^connect\s+(spare_[^/]+)/(\S+)\s+(\S+)} $line -> spare pin net]} {
        if {[dict exists $created $net] || [regexp {^spare_} $net] || $pin in {Y QN}} continue
        dict lappend taps $net [list $spare $pin]
    }
}
close $handle

proc driver_pin {name} {
    get_pins -of_objects [get_nets $name] -filter "direction==output"
}

proc slack_of {pin} {
    set value [get_property $pin slack_max]
    expr {$value eq "" || $value > 1e29 ? "" : $value}
}

proc wire_capacitance {name} {
    sta::redirect_string_begin
    report_net -digits 4 $name
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.eE+]+)(?:-([0-9.eE+]+))?} $text -> low high]} { return "" }
    expr {$high eq "" ? $low : $high}
}

# route estimate: the signal wire's capacitance, per um, from the platform
set wire_ff_per_um 0.173323
set dbu [$block getDefUnits]

if {$stage eq "before"} {
    set loads {}
    dict for {net spares} $taps {
        set pin [driver_pin $net]
        set driver [[$block findNet $net] getITerms]
        set origin [lindex [[[lindex [lmap iterm $driver { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getInst] getLocation]]
        set added 0.0
        set length 0.0
        foreach entry $spares {
            lassign $entry spare spare_pin
            set location [[$block findInst $spare] getLocation]
            set distance [expr {(abs([lindex $location 0] - [lindex $origin 0]) + abs([lindex $location 1] - [lindex $origin 1])) / double($dbu)}]
            set capacitance [get_property [lindex [get_lib_pins */[get_property [get_cells $spare] ref_name]/$spare_pin] 0] capacitance]
            if {![string is double -strict $capacitance]} { error "no capacitance for $spare/$spare_pin: $capacitance" }
            set added [expr {$added + $distance * $wire_ff_per_um + $capacitance}]
            set length [expr {$length + $distance}]
        }
        set wire [wire_capacitance $net]
        dict set loads $net [list [slack_of $pin] $wire $length $added]
    }
    # every tap's load at once, as the patch adds them together
    dict for {net figures} $loads {
        lassign $figures slack wire length added
        set_load [expr {$wire + $added}] [get_nets $net]
    }
    dict for {net figures} $loads {
        lassign $figures slack wire length added
        puts $out [join [list $net [get_full_name [driver_pin $net]] $slack $wire $length $added [slack_of [driver_pin $net]]] "\t"]
    }
} else {
    dict for {net spares} $taps {
        puts $out [join [list $net [get_full_name [driver_pin $net]] [slack_of [driver_pin $net]]] "\t"]
    }
    # the new registers at their data pins
    set handle [open $::env(TAPS_PATCH)]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^connect\s+(spare_c\d\d_dff_\d+)/D\s+(\S+)} $line -> spare net]} {
            puts $out [join [list "$spare/D" $net [slack_of [get_pins $spare/D]]] "\t"]
        }
    }
    close $handle
}
close $out
puts "taps: [dict size $taps] nets written to $::env(TAPS_OUT)"
