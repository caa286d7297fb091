set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries at the slow corner, the macros last
set nldm $platform/lib/NLDM
read_liberty $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach vt {LVT SLVT} {
    read_liberty [list \
        $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty $nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $nldm/$macro.lib
}

# the platform bars the smallest drive strengths, which crowd the routing
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# flip-flops are RVT, and logic starts in LVT. RVT buffers and inverters are read
# only for the drivers that the constraints name.
set_dont_use {*_ASAP7_75t_R}
unset_dont_use {DFFHQNx*_ASAP7_75t_R DFFLQNx*_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R ICGx*_ASAP7_75t_R}

# DFFHQx4 has no scan twin, and the scan flops are swapped in during layout.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF*}

# an SLVT cell counts as half again the area of its LVT twin, so that SLVT is taken
# only where timing needs it.
set_layout_estimate -figures {leak_price 0.5}

read_rtl -top $::env(SYNTH_TOP) $::env(SYNTH_RTL)

# registers keep their names and polarity for the equivalence and sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# per-unit reports
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesis keeps no margin of its own, and its estimate takes the clocks as
# ideal. The layout loses the tree's skew and its derate between launch and
# capture, about 50 ps at SS, and a late derate 5% over the layout's met more
# clocks in the tool's own trials, so both are added here and nowhere else.
set_clock_uncertainty -setup 80 [get_clocks clk]
set_timing_derate -late -cell_delay 1.10

# clock gates are instantiated in the RTL. An always-enabled one is kept too.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gates kept: [llength $clock_gates]"
set_dont_touch $clock_gates

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/1_synth_stages

report_results > $out/1_synth_results.txt
report_cell_usage > $out/1_synth_cells.txt
report_estimate > $out/1_synth_estimate.txt
write_register_record -flat $out/1_synth_registers.tsv
write_netlist -flat -paths $out/1_synth.v
