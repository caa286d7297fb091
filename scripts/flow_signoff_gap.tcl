source [file join [file dirname [info script]] .. flow settings.tcl]

# Each rung times the final layout at one more of sign-off's terms than the
# rung above it, from the flow's final reading (no term) to sign-off's (all).
set terms {
    constraints  "func.sdc (scan_en, test_mode at 0) in place of flow.sdc"
    liberty      "sign-off's Liberty list with its own SEQ views"
    analysis     "on-chip variation, recovery, removal and gating checks set"
    wire_values  "no layer RC or routing layers"
    wires_first  "constraints read on the wires"
    one_corner   "the check's corner alone"
    extraction   "sign-off's extraction"
    reread       "wires read again after the constraints"
}
set flow_side {constraints liberty analysis wire_values}
set ladders [list \
    setup [list setup [concat $flow_side wires_first one_corner extraction reread]] \
    setup_corner_first [list setup [concat $flow_side one_corner wires_first extraction reread]] \
    setup_extraction_first [list setup [concat $flow_side extraction wires_first one_corner reread]] \
    hold [list hold [concat $flow_side wires_first one_corner extraction reread]] \
]

proc fail {message} {
    puts "flow-signoff gap: FAIL, $message"
    exit 1
}

proc session_key {check chosen} {
    join [concat $check [lsort $chosen]] +
}

# every session that the ladders need, one a line: key, check, terms (- for none)
proc sessions {} {
    set keys {}
    dict for {ladder entry} $::ladders {
        lassign $entry check steps
        set chosen {}
        dict set keys [session_key $check $chosen] [list $check $chosen]
        foreach term $steps {
            lappend chosen $term
            dict set keys [session_key $check $chosen] [list $check $chosen]
        }
    }
    dict for {key entry} $keys {
        lassign $entry check chosen
        puts "session $key $check [expr {[llength $chosen] ? [join $chosen ,] : "-"}]"
    }
}

proc need_file {path} {
    if {![file exists $path]} { fail "no file $path" }
    return $path
}

proc on {term} { expr {$term in $::chosen} }

proc read_wires {corners spef} {
    if {[llength $corners] > 1} {
        foreach name $corners { read_spef -corner $name $spef }
    } else {
        read_spef $spef
    }
}

proc rung {} {
    global platform macro_masters chosen
    set check $::env(GAP_CHECK)
    if {$check ni {setup hold}} { fail "GAP_CHECK is '$check', not setup or hold" }
    set chosen [expr {$::env(GAP_TERMS) eq "-" ? {} : [split $::env(GAP_TERMS) ,]}]
    foreach term $chosen { if {![dict exists $::terms $term]} { fail "no term '$term'" } }
    set key [session_key $check $chosen]
    set out $::env(GAP_OUT)
    set def [need_file $::env(GAP_DEF)]
    set signoff $::env(GAP_SIGNOFF)
    set corner [dict get {setup SS hold FF} $check]
    set spef [need_file [expr {[on extraction] ? "$signoff/parasitics/$corner.spef" : $::env(GAP_FLOW_SPEF)}]]
    set root [file normalize [file join [file dirname [info script]] ..]]

    suppress_message STA 1212
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
    foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }

    # Liberty: the flow's corners.tcl, or sign-off's list, which has its own
    # copies of the SEQ views and reads each Vt's groups together
    set corners [expr {[on one_corner] ? [string tolower $corner] : {ss ff}}]
    if {[llength $corners] > 1} { define_corners {*}$corners }
    set nldm $platform/lib/NLDM
    foreach name $corners {
        set upper [string toupper $name]
        set option [expr {[llength $corners] > 1 ? [list -corner $name] : {}}]
        if {[on liberty]} {
            foreach vt {RVT LVT SLVT} {
                read_liberty {*}$option $nldm/asap7sc7p5t_AO_${vt}_${upper}_nldm_211120.lib.gz
                read_liberty {*}$option $nldm/asap7sc7p5t_INVBUF_${vt}_${upper}_nldm_220122.lib.gz
                read_liberty {*}$option $nldm/asap7sc7p5t_OA_${vt}_${upper}_nldm_211120.lib.gz
                read_liberty {*}$option [need_file $signoff/liberty$nldm/asap7sc7p5t_SEQ_${vt}_${upper}_nldm_220123.lib]
                read_liberty {*}$option $nldm/asap7sc7p5t_SIMPLE_${vt}_${upper}_nldm_211120.lib.gz
            }
        } else {
            read_liberty {*}$option $nldm/asap7sc7p5t_SEQ_RVT_${upper}_nldm_220123.lib
            foreach vt {RVT LVT SLVT} {
                read_liberty {*}$option $nldm/asap7sc7p5t_INVBUF_${vt}_${upper}_nldm_220122.lib.gz
                read_liberty {*}$option $nldm/asap7sc7p5t_SIMPLE_${vt}_${upper}_nldm_211120.lib.gz
                read_liberty {*}$option $nldm/asap7sc7p5t_AO_${vt}_${upper}_nldm_211120.lib.gz
                read_liberty {*}$option $nldm/asap7sc7p5t_OA_${vt}_${upper}_nldm_211120.lib.gz
            }
        }
        foreach macro $macro_masters { read_liberty {*}$option $nldm/$macro.lib }
    }
    read_def $def

    if {[on wires_first]} { read_wires $corners $spef }

    # The port budgets hang on the register nearest the mean clock arrival,
    # which the constraints pick as they are read, from the wires and corners
    # that the session holds at that moment.
    set ::clock_tree_built 1
    cd $root
    if {[on constraints]} {
        foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get {SS slow FF fast} $corner] SIGNOFF_MODE func] {
            set ::$name $value
            set ::env($name) $value
        }
        uplevel #0 {source constraints/func.sdc}
    } else {
        uplevel #0 {read_sdc constraints/flow.sdc}
    }
    cd $out

    if {![on wire_values]} {
        source $platform/setRC.tcl
        set_layer_rc -layer M8 -resistance $::m8_resistance
        set_layer_rc -layer M9 -resistance $::m9_resistance
        set_routing_layers -signal $::signal_layers -clock $::clock_layers
    }
    if {[on analysis]} {
        foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
        sta::set_analysis_type_cmd on_chip_variation
        sta::set_recovery_removal_checks_enabled 1
        sta::set_gated_clk_checks_enabled 1
    } else {
        set_propagated_clock [all_clocks]
    }
    if {![on wires_first] || [on reread]} { read_wires $corners $spef }

    # reading
    set side [dict get {setup max hold min} $check]
    set scene [expr {[llength $corners] > 1 ? [list -scene [string tolower $corner]] : {}}]
    set scenes [expr {[llength $corners] > 1 ? [list -scenes [string tolower $corner]] : {}}]
    set worst [sta::worst_slack -$side {*}$scene]
    set path [lindex [find_timing_paths -path_delay $side {*}$scenes -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} { fail "$key: no path" }
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    report_checks -path_delay $side {*}$scenes -format full_clock_expanded -digits 3 > $key.rpt

    # worst of the paths from input ports and of those from registers
    set split {}
    foreach from [list [all_inputs] [all_registers -clock_pins]] {
        set first [lindex [find_timing_paths -from $from -path_delay $side {*}$scenes -group_path_count 1 -sort_by_slack] 0]
        if {$first eq ""} { fail "$key: no path from [lindex $from 0]" }
        lappend split [format %.2f [get_property $first slack]]
    }

    # the registers that the port budgets hang on, from the constraints as held
    set_cmd_units -time ns -capacitance fF -resistance kohm
    write_sdc -no_timestamp -digits 6 $key.sdc
    set_cmd_units -time ps
    set handle [open $key.sdc]
    set references {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
            dict set references $clock $pin 1
        }
    }
    close $handle
    set arrival [dict get {max arrival_max_rise min arrival_min_rise} $side]
    set anchors {}
    foreach clock {clk hclk} {
        if {![dict exists $references $clock]} { fail "$key: no reference register for $clock" }
        foreach pin [dict keys [dict get $references $clock]] {
            lappend anchors [format "%s %s %.1f" $clock $pin [get_property [get_pins $pin] $arrival]]
        }
    }

    set result [open $key.tsv w]
    puts $result [join [list $key $check [join $chosen ,] [format %.2f $worst] {*}$split $endpoint $startpoint [join $anchors ,]] \t]
    close $result
    puts [format "%s: %s %+.2f ps (ports %+.2f, registers %+.2f) at %s from %s; %s" $key $check $worst {*}$split \
        $endpoint $startpoint [join $anchors {; }]]
}

proc figure {text pattern what} {
    if {![regexp -line $pattern $text -> value]} { fail "no $what" }
    return $value
}

# the ladders from the sessions' results, each rung's change against the one
# above it. The first rung must read the flow's figure and the last sign-off's.
proc table {} {
    package require json
    set out $::env(GAP_OUT)
    set report [open [need_file $::env(GAP_FLOW_REPORT)]]
    set text [read $report]
    close $report
    set flow [dict create setup [figure $text {^setup at ss: worst (-?[0-9.]+) ps} "setup in $::env(GAP_FLOW_REPORT)"] \
        hold [figure $text {^hold at ff: worst (-?[0-9.]+) ps} "hold in $::env(GAP_FLOW_REPORT)"]]
    set handle [open [need_file $::env(GAP_SIGNOFF)/report.json]]
    set figures [dict get [json::json2dict [read $handle]] figures]
    close $handle
    set signoff {}
    foreach {check name} {setup setup_slack_func_SS_ns hold hold_slack_func_FF_ns} {
        if {![dict exists $figures $name]} { fail "no $name in sign-off's report" }
        dict set signoff $check [expr {[dict get $figures $name] * 1000.0}]
    }
    set tolerance 0.2
    set failures {}
    dict for {ladder entry} $::ladders {
        lassign $entry check steps
        puts "\n$ladder: worst $check at [dict get {setup SS hold FF} $check] in func, ps\n"
        set chosen {}
        set last ""
        set number 0
        foreach term [concat flow $steps] {
            if {$term ne "flow"} { lappend chosen $term }
            set file $out/[session_key $check $chosen].tsv
            if {![file exists $file]} { fail "no result $file" }
            set handle [open $file]
            lassign [split [string trim [read $handle]] \t] key - - slack ports registers endpoint startpoint anchors
            close $handle
            set change [expr {$term eq "flow" ? "the flow's final timing" : [dict get $::terms $term]}]
            set delta ""
            if {$last ne ""} { set delta [format %+.2f [expr {$slack - $last}]] }
            set clk_anchor [lindex [split $anchors ,] 0]
            puts [format "%2d  %-58s %+7.2f %7s  ports %+7.2f  registers %+7.2f  %s <- %s  (clk %s)" $number $change $slack $delta \
                $ports $registers $endpoint $startpoint [join [lrange $clk_anchor 1 end]]]
            if {$number == 0} { set first $slack }
            set last $slack
            incr number
        }
        foreach {end value target} [list flow $first [dict get $flow $check] sign-off $last [dict get $signoff $check]] {
            set gap [expr {abs($value - $target)}]
            if {$gap > $tolerance} {
                lappend failures [format "%s %s rung reads %+.2f ps, %s reads %+.2f ps" $ladder $end $value $end $target]
            }
        }
    }
    if {[llength $failures]} { fail [join $failures {; }] }
    puts [format "\nflow-signoff gap: PASS, every ladder starts at the flow's %+.1f and %+.1f ps and ends at sign-off's %+.1f and %+.1f ps (setup at SS, hold at FF) within %.1f ps" \
        [dict get $flow setup] [dict get $flow hold] [dict get $signoff setup] [dict get $signoff hold] $tolerance]
}

switch -- $::env(GAP_STEP) {
    sessions { sessions }
    rung { rung }
    table { table }
    default { fail "GAP_STEP is '$::env(GAP_STEP)', not sessions, rung or table" }
}
