# The compact outline of release 1.5: release 1.4's design in a 1.4:1
# rectangle of at most 31,500 um2.

# 3,888 sites by 555 rows, with one row left free at the south and north edges
set utilization 0.64
set die_width 209.952
set die_height 149.850
set core_inset_rows 1
set max_die_area 31500

# macro places in um. The row banks keep release 1.4's places, and accumulator
# bank 1 is flush with the east edge. Bank 0 leaves a 24 um channel for the
# adders and a 13.3 um gap beside row bank 7, which stays open to cells: with
# the plan's 30 um channel that gap was 7.3 um and blocked, and the layout met
# setup by 4.2 ps at sign-off against 8.4 ps here, with the latest register
# 353 ps after the clock port against 348 ps (run 17).
set reference_width ""
set row_bank_x {0 31.752 57.564 89.370}
set acc_bank_x 119.400

set pin_table flow/pins_compact.tsv

# M7, M8 and M9 straps every 16.2 um (three M6 pitches) in place of release
# 1.4's 21.6 um. At release 1.4's pitch the static drop at the dense activity
# read 1.83% on VSS against the 1.58% that release 1.4 gave the chip; every
# 16.2 um it read 1.51% on VDD and 1.44% on VSS (run 17). The M9 straps lie
# 8.1 um apart from 2.4 to 204.9 um, each inside the outline.
set mesh_pitch_in_m6 3
set m9_offset 2.4

# the M6 straps move 0.569 um north of release 1.4's, to where the moved groups
# of west and east pins leave them room (scripts/pin_table_compact.py)
dict set m6_strap offset 1.082

# place
set place_density 0.62

# Clock tree: sinks a leaf buffer and the leaf's diameter in um. With release
# 1.4's 30 sinks within 60 um the compact tree took 768 buffers against 612 and
# drew 7.37 mW over the workload's walk against 6.48 mW, and the walk's energy
# per update read 6.346 pJ. With 35 sinks within 80 um it took 667 buffers and
# read 6.211 pJ; 40 sinks within 80 um and leaves of 100 um took the latest
# register past 350 ps (run 18). On the layout of the repaired tile logic every
# clustering from 25 to 40 sinks within 50 to 80 um left the latest register at
# 351.4 ps or later, and 40 sinks within 60 um, with the late branches below,
# bring it to 348.6 ps with 575 buffers (run 19).
set clock_cluster_size 40
set clock_cluster_diameter 60

# clock tree: the early-leaf span, in ps (see settings.tcl). The plan allows
# 40 ps of skew at ss, and routing added 6.0 ps to the placement estimate's
# spread on this layout (28.6 ps after the tree, 34.6 ps routed, run 18).
set clock_leaf_span 34

# clock tree: cells of branches whose registers all come this many ps after the
# mean register at ss take the LVT flavour (see cts.tcl), 0 for none
set clock_late_span 10

# setup margin of repair after the tree and at global route, in ps
set setup_margin 15

# The stages after routing read the constraints again on their wires (see
# corners.tcl). Their setup at ss then differs from sign-off's by the pick of
# the port budgets' register among those nearest the mean, whose late arrivals
# spread over 5.4 ps on release 1.4, and by 0.2 ps of extraction on the port
# paths (run 16). The ECO's setup target and recovery's setup margin cover
# that, rounded up to 6 ps. The flow reads hold at ff 0.15 ps above sign-off,
# so the ECO's 6 ps keeps the 5 ps that every endpoint needs.
set constraints_on_wires 1
set eco_hold_target 6
set eco_setup_target 6

# Threshold voltage recovery loads ss and ff alone. With tt loaded as well the
# port budgets' reference register, the one nearest the mean arrival at every
# loaded corner, moved 12 ps later at ss on the first compact layout, so the
# stage read a stream input at -7.7 ps where every other stage read +4.3 ps and
# let the lanes slow down to that floor. Its log then gives no leakage, which
# the Vt and leakage report gives from the sign-off runs.
set recovery_corners {ss ff}

# recovery keeps this much setup at ss and hold at ff, in ps
set recovery_setup_margin 6
set recovery_hold_margin 5
