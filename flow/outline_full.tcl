# The full outline, first released as 1.4 (run 15): the settings that the
# compact outline sets otherwise. Its outline, floorplan, pins and margins are
# release 1.4's; its clock tree settings changed in releases 1.6 and 1.7 and
# its recovery in release 1.7, as noted at each.

# the outline followed synthesis until RTL freeze, which fixed it at the size
# that 52% of the core less the keep-out gave then. Core and die are one.
set utilization 0.52
set die_width 227.448
set die_height 162.540
set core_inset_rows 0
set max_die_area 36970

# macro places of the plan at its reference width, scaled with the die width
set reference_width 229.0
set row_bank_x {0 32 58 90}
set acc_bank_x 130

set pin_table flow/pins.tsv

# the first M9 strap's offset from the core's west edge, in um
set m9_offset 5.0

# place
set place_density 0.62

# Clock tree: sinks a leaf buffer and the leaf's diameter in um. With 35 sinks
# within 80 um (release 1.6) the layout of the reset repair took one more tree
# level, 599 buffers, and its latest register came at 368.8 ps with 50.6 ps of
# skew. 40 sinks within 60 um with the late branches below give eight levels
# and 354.9 ps, with the latest registers behind clock gates, which the tree
# stage keeps in RVT (run 20).
set clock_cluster_size 40
set clock_cluster_diameter 60

# clock tree: the early-leaf span, in ps (see settings.tcl)
set clock_leaf_span 34

# clock tree: cells of branches whose registers all come this many ps after the
# mean register at ss take the LVT flavour (see cts.tcl), 0 for none
set clock_late_span 10

# and on the routed layout, gates included, ahead of the ECO stage's repairs
# (see eco.tcl): 346.4 ps with 127 cells in LVT (run 20)
set clock_late_routed_span 5

# setup margin of repair after the tree and at global route, in ps
set setup_margin 15

# the stages after routing read the constraints before their wires (see
# corners.tcl)
set constraints_on_wires 0

# the ECO pads hold at ff to this. Flat timing at the top reads hold inside a
# block 4 to 6 ps worse than the block alone, so the block keeps at least 5 ps,
# and the stage's own reading is 0.4 ps below sign-off's.
set eco_hold_target 6

# and setup at ss to this, so that the threshold recovery keeps its margin and
# sign-off's extraction, which differs from the flow's by a few ps either way,
# finds setup met
set eco_setup_target 10

# threshold voltage recovery loads these corners, and keeps this much setup at
# ss and hold at ff, in ps
set recovery_corners {ss ff tt}
set recovery_setup_margin 10
set recovery_hold_margin 5

# and on every path through a swapped cell. Without it recovery took the stall's
# path to a clock gate's enable down to the worst slack, +2.5 ps on the flow's
# reading, and sign-off read -0.3 ps there (run 20)
set recovery_path_margin 6
