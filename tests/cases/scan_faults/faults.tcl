set platform $::env(PLATFORM_DIR)
set folder $::env(FAULT_FOLDER)

suppress_message ORD 2011
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x256} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(FAULT_DESIGN)
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops [$inst getName] }
}
set flops [lsort $flops]

# cut: the first scan flop by name loses its scan input
set cut [$block findInst [lindex $flops 0]]
set scan_input [$cut findITerm SI]
set scan_net [$scan_input getNet]
$scan_input disconnect
puts "cut: SI of [$cut getName] left open"
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $folder/cut.v
$scan_input connect $scan_net

# swap: the last scan flop by name has its data and scan enable exchanged
set swap [$block findInst [lindex $flops end]]
set data [$swap findITerm D]
set enable [$swap findITerm SE]
set data_net [$data getNet]
set enable_net [$enable getNet]
$data disconnect
$enable disconnect
$data connect $enable_net
$enable connect $data_net
puts "swap: D and SE of [$swap getName] exchanged"
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $folder/swap.v
