source [file join [file dirname [info script]] .. .. .. flow settings.tcl]
set folder $::env(SPARES_FOLDER)

suppress_message ORD 2011
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(SPARES_DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_c(\d\d)_} [$inst getName] -> cluster]} { dict lappend clusters $cluster $inst }
}
if {![dict size $clusters]} { error "no spare cells in $::env(SPARES_DESIGN)" }

# faults: five cells of the cluster nearest the keep-out that holds every kind
# used here, so that the cell moved into the keep-out shifts its centre least
proc member {cluster kind} {
    [ord::get_db_block] findInst "spare_c${cluster}_${kind}_0"
}
set keepout_x [expr {[$die xMax] - round([lindex $keepout_size 0] * $dbu / 2)}]
set keepout_y [expr {[$die yMax] - round([lindex $keepout_size 1] * $dbu / 2)}]
set victim ""
set victim_distance 1e30
foreach cluster [lsort [dict keys $clusters]] {
    set found 1
    foreach kind {inv buf nor2 xor2 nand2 dff} {
        if {[member $cluster $kind] eq "NULL"} { set found 0 }
    }
    if {!$found} continue
    lassign [[member $cluster nor2] getLocation] x y
    set distance [expr {hypot($x - $keepout_x, $y - $keepout_y)}]
    if {$distance < $victim_distance} {
        set victim $cluster
        set victim_distance $distance
    }
}
if {$victim eq ""} { error "no cluster holds inv, buf, nor2, xor2, nand2 and dff" }

set open_input [[member $victim nand2] findITerm B]
set open_net [$open_input getNet]
$open_input disconnect
puts "faults: B of spare_c${victim}_nand2_0 left open"

set load_input [[member $victim buf] findITerm A]
set load_net [$load_input getNet]
set output [[member $victim inv] findITerm Y]
set output_net [$output getNet]
set spare_net [odb::dbNet_create $block spare_c${victim}_inv_0_load]
$output disconnect
$output connect $spare_net
$load_input disconnect
$load_input connect $spare_net
puts "faults: Y of spare_c${victim}_inv_0 drives A of spare_c${victim}_buf_0"

set clock_input [[member $victim dff] findITerm CLK]
set clock_net [$clock_input getNet]
$clock_input disconnect
puts "faults: CLK of spare_c${victim}_dff_0 left open"

# a cell moved into the keep-out keeps its row orientation, which is harmless here
set moved [member $victim nor2]
lassign [$moved getLocation] moved_x moved_y
$moved setLocation $keepout_x $keepout_y
puts "faults: spare_c${victim}_nor2_0 moved into the keep-out"

set renamed [member $victim xor2]
$renamed rename spare_c${victim}_mux2_0
puts "faults: spare_c${victim}_xor2_0 renamed to the unknown kind mux2"

write_def $folder/faults.def

# the good layout again
$open_input connect $open_net
$output disconnect
if {$output_net ne "NULL"} { $output connect $output_net }
$load_input disconnect
$load_input connect $load_net
odb::dbNet_destroy $spare_net
$clock_input connect $clock_net
$moved setLocation $moved_x $moved_y
$renamed rename spare_c${victim}_xor2_0

# west: every cluster in the western third of the die is removed. Each removed
# flop's scan input takes over its loads, so the chains stay whole.
set west_edge [expr {[$die xMin] + [$die dx] / 3}]
set removed {}
set kept {}
dict for {cluster members} $clusters {
    set sum_x 0.0
    foreach inst $members {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    }
    if {$sum_x / [llength $members] < $west_edge} {
        lappend removed $cluster
    } else {
        lappend kept $cluster
    }
}
if {![llength $removed] || ![llength $kept]} { error "the western third holds [llength $removed] of [dict size $clusters] clusters" }
if {[scan [lindex [lsort $removed] 0] %d] > [scan [lindex [lsort $kept] end] %d]} { error "only the last clusters lie in the western third" }

foreach cluster $removed {
    set nets {}
    foreach inst [dict get $clusters $cluster] {
        set scan_input [$inst findITerm SI]
        if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
            set scan_net [$scan_input getNet]
            set scan_output [[$inst findITerm QN] getNet]
            if {$scan_output ne "NULL"} {
                foreach iterm [$scan_output getITerms] {
                    if {[$iterm getInst] eq $inst} continue
                    $iterm disconnect
                    $iterm connect $scan_net
                }
                foreach bterm [$scan_output getBTerms] {
                    $bterm disconnect
                    $bterm connect $scan_net
                }
                odb::dbNet_destroy $scan_output
            }
        }
        if {[regexp {_tie(hi|lo)_\d+$} [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
            }
        }
        odb::dbInst_destroy $inst
    }
    foreach net $nets {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    }
}
puts "west: clusters [join [lmap cluster [lsort $removed] { string cat c $cluster }] {, }] removed"
write_def $folder/west.def
