set platform $::env(PLATFORM_DIR)
set top bp_slice
set macro_masters {fakeram_256x64 fakeram7_256x256}
set signal_layers M2-M7
set top_signal_layer M7
set clock_layers M4-M7

# a metal-only ECO routes its nets below M6, which it keeps with M7 to M9
set eco_signal_layers M2-M5

# floorplan
set aspect 1.4
set keepout_size {25 25}

# the index of a bank comes from the instance name
set row_bank_pattern {gen_row_bank\[(\d+)\]}
set acc_bank_pattern {gen_acc_bank\[(\d+)\]}
set row_bank_orient {MY R0 MY R0}
set macro_halo 2.0

# gaps between the backs of two macros narrower than this get a placement blockage.
set narrow_channel 12.0

set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins by edge, and the pins of release 1.2 that the floorplan places
set west_ports {s_proj_*}
set east_ports {m_vox_*}

# power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set mesh_width 1.6
set mesh_pitch_in_m6 4
set m7_strap {width 0.544 spacing 4.0 pitch 21.6 offset 8.0}
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114

# the platform gives M8 and M9 no resistance, which stops drop analysis.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# scan
set reset_sync_pattern {u_reset_sync}
set scan_swap {DFFHQNx SDFHx DFFLQNx SDFLx}
set clk_chains {0 1 2 3 4 5 6 7}
set hclk_chains {8}
set chain_balance 0.05
set chain_inverter INVx2_ASAP7_75t_L

# spare cells, RVT at drive 1 or 2, as {kind master count} a cluster. The mix
# follows what the control units map to, and the reasons are in the plan.
set spare_mix {
    inv   INVx2_ASAP7_75t_R   5
    buf   BUFx2_ASAP7_75t_R   3
    nand2 NAND2x1_ASAP7_75t_R 4
    nor2  NOR2x1_ASAP7_75t_R  4
    ao22  AO22x1_ASAP7_75t_R  3
    oa22  OA22x2_ASAP7_75t_R  2
    xor2  XOR2x1_ASAP7_75t_R  1
    xnor2 XNOR2x1_ASAP7_75t_R 1
    dff   SDFHx1_ASAP7_75t_R  4
}
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_level {nand2 high oa22 high}
set spare_tie_fanout 16
set spare_rows 4

# one cluster a 30 um square holds every cell within 20 um, and 5 um of margin
# is left to the 25 um of the plan for legalization and repair. With 4 um the
# folded source had one repair buffer 25.1 um from its cluster.
set spare_pitch 30.0
set spare_reach 20.0
set spare_port_reach 18.0
set spare_square_fill 0.25
set spare_hclk_clusters 2
# units whose logic must have a clk cluster beside it, as {unit distance_um}
set spare_clk_beside {u_regs 15.0}

# repair keeps to the platform's cells above the weakest drives, RVT flip-flops
# with a scan twin and logic in LVT or SLVT.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_R
# from the weakest to the strongest
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_max_skew 40
# a leaf whose latest register comes more than clock_leaf_span (set by the
# outline) before the latest register of the clock, in ps at ss on the
# placement estimate with the late derate, gets a delay buffer, for at most so
# many passes
set clock_leaf_passes 2
# clock buffers and gates whose every register arrives this many ps after the
# mean register at ss on the routed layout take LVT ahead of the ECO stage's
# repairs, 0 for none (set by the outline)
set clock_late_routed_span 0

# SRAM clock pins hang on the register tree this far ahead of the mean register
# arrival at ff, because every SRAM input needs 50 ps of hold at every corner. At
# ss the lead is nearly twice as long.
set sram_clock_lead 40
set sram_clock_corner ff
set sram_clock_reach 150.0
set sram_clock_buffer BUFx8_ASAP7_75t_R
set sram_clock_tolerance 8
set sram_clock_passes 3

# rough delays at ff of an SRAM clock buffer with its share of wire, in ps, and of
# the wire between a pair, in ps per um
set sram_buffer_delay 25
set sram_wire_delay 0.1

# repair margins, in ps. At global route hold is mended only where it fails,
# without padding the ends that meet it narrowly, and what routing then breaks
# is left to the ECO stage. The setup margin and the ECO's targets are the
# outline's.
set hold_margin 2
set route_hold_margin -0.5

# cells that hold repair may add besides the buffers that the other repairs
# use: the kit's RVT delay cells, which the bar on the weakest drives keeps from
# every other repair. For a like delay at TT, HB1xp67 takes less than half the
# internal energy of BUFx2 and a quarter of BUFx4's a transition, and a smaller
# input capacitance, by the kit's Liberty. The full outline's hold buffers drew
# 0.340 mW over the workload's walk, against 0.696 mW with buffers alone (run 21).
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# route
set route_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}

# threshold voltage recovery
set slvt_ceiling 0.35
set rvt_floor 0.30
set recovery_round 2000

# RVT is raised a little past its floor, because a later fix adds LVT cells
set recovery_cushion 0.01

# setup that a swap must leave on every path through the cell, in ps, 0 for
# none (set by the outline)
set recovery_path_margin 0

# what differs between the outlines: outline_full.tcl for the full outline,
# outline_compact.tcl for the compact one. The make
# variable OUTLINE sets FLOW_OUTLINE, and a script that reads the settings
# without it stops, so that no stage or check takes one outline for the other.
if {![info exists ::env(FLOW_OUTLINE)] || $::env(FLOW_OUTLINE) ni {full compact}} {
    error "settings: FLOW_OUTLINE must be full or compact"
}
set outline $::env(FLOW_OUTLINE)
source [file join [file dirname [info script]] outline_$outline.tcl]
if {[info exists ::env(FLOW_VARIANT)]} { source $::env(FLOW_VARIANT) }
