set views $::env(VIEWS)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set platform $::env(PLATFORM_DIR)
set top bp_slice

foreach file [list $views/$top.v $views/$top.spef $views/${top}_$mode.sdc] {
    if {![file exists $file]} {
        puts "views: FAIL, no $file"
        exit 1
    }
}

# cells and SRAMs of the one corner, as the views were written for
set nldm $platform/lib/NLDM
set name [string toupper $corner]
foreach vt {RVT LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${name}_nldm_220123.lib
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${name}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $nldm/asap7sc7p5t_${group}_${vt}_${name}_nldm_211120.lib.gz
    }
}
foreach macro {fakeram_256x64 fakeram7_256x256} {
    read_liberty $nldm/$macro.lib
}

read_verilog $views/$top.v
link_design $top
read_spef $views/$top.spef
read_sdc $views/${top}_$mode.sdc

report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1 > $views/read_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1 > $views/read_${mode}_${corner}_hold.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]

# every loaded net carries the view's parasitics, and every endpoint a
# constraint. Drivers of nets without a load, such as an adder's unused carry
# output, have no wire to extract.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> drivers]} {
    puts "views: FAIL, no parasitic annotation report"
    exit 1
}
set unannotated 0
foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr unannotated }
}
with_output_to_variable unconstrained_text { check_setup -unconstrained_endpoints }
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $unconstrained_text -> unconstrained

set failed [expr {$setup < 0 || $hold < 0 || $unannotated || $unconstrained}]
puts [format "views: %s, %s at %s, setup %+.1f ps, hold %+.1f ps, nets without parasitics %d, unconstrained endpoints %d" \
    [expr {$failed ? "FAIL" : "PASS"}] $mode $corner $setup $hold $unannotated $unconstrained]
exit $failed
