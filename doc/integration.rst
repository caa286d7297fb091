Integration notes
=================

``bp_slice`` is delivered as a hard macro, and the processor places sixteen
copies. This page gives what the top level must provide and what it can rely
on, for release 1.4, the 1.2 GHz grade (run 15 in the run records): the
function and the cycles at every port of release 1.3, the 1.0 GHz grade,
synthesized for ``clk`` at 832 ps and laid out anew on the same outline and
pins. Release 1.5, the same design in the compact outline (run 18), release
1.6, both outlines with the repaired tile logic (run 19), release 1.7, both
outlines with the framing kept through a compute reset (run 20), and release
1.8, both outlines laid out again with the kit's delay cells in hold repair
(run 21), have their own sections. Every other figure comes from run 15 unless another source is
named.

Release 1.4
-----------

========================  =====================================================
View                      Change from release 1.3
========================  =====================================================
register map              none
pins and outline          none: every signal pin is release 1.2's in layer,
                          place and size, from ``flow/pins.tsv``
LEF                       the same pins and obstructions, cut back to the
                          outline (below)
GDS                       new layout; the M9 straps end at the die edge
Liberty                   the same pins and arcs with new values at 832 ps
SDC                       ``clk`` at 832 ps; the port budgets stay 500, 400 and
                          900 ps, and ``hclk`` 2.0 ns
netlist                   new: 64,879 cells, 145 clock gates
SPEF                      new with the layout, from sign-off's extraction
power and drop            higher at the grade's clock, at the workload and at
                          the dense activity (below)
========================  =====================================================

Release 1.8, hold repair with the kit's delay cells
---------------------------------------------------

Release 1.8 (run 21) is release 1.7's design laid out again on both outlines
from one commit. Hold repair now adds the kit's RVT delay cells as well as
buffers, which brings the standard cells' energy per update over the
workload's walk under the grade's 6.15 pJ on both outlines: 6.085 pJ (full)
and 6.079 pJ (compact). RTL, pins, outline, keep-out, abstract, register map,
resets and constraints are those of release 1.7.

========================  =====================================================
View                      Change from release 1.7
========================  =====================================================
netlist                   new: 65,752 cells (full), 64,912 cells (compact); of
                          the hold cells, 4,710 (full) and 4,351 (compact) are
                          ``HB1xp67_ASAP7_75t_R`` to ``HB4xp67_ASAP7_75t_R``
                          from the kit's RVT buffer library, which the top's
                          netlist, timing and power must read
GDS, SPEF                 new layouts, sign-off's extraction
Liberty                   the same arcs with the new layouts' values
clock tree                ``clk`` 334.6 ps mean and 345.7 ps latest at SS
                          (full), 329.7 and 344.1 ps (compact)
timing                    setup at SS +2.1 ps (full) and +4.5 ps (compact),
                          hold at FF +9.4 and +8.9 ps, at sign-off
power and drop            80.0 mW (both) at the workload; drop 1.83% and
                          1.54% (full), 1.48% and 1.16% (compact); at the
                          dense activity 1.87% and 1.58% (full), 1.51% and
                          1.25% (compact)
========================  =====================================================

Release 1.7, the framing kept through a compute reset
-----------------------------------------------------

Release 1.7 (run 20) delivers both outlines from one commit. A compute reset
alone keeps the slice's place in the projection stream and skips the rest of a
packet that it interrupts, and a system reset, which asserts ``rst_n`` and
``hresetn`` together, is followed by a header (Resets and Projection stream
below, and the interface specification, Resets). A fourth reset synchronizer,
clocked by ``clk`` and cleared by ``hresetn``, tells the two apart. Pins,
outline, keep-out, abstract, register map and constraints are those of release
1.6.

========================  =====================================================
View                      Change from release 1.6
========================  =====================================================
resets                    a system reset asserts both resets so that they
                          overlap, with ``clk`` running until the compute
                          reset has released
projection stream         the source keeps offering a slice that is reset
                          alone every beat; the rule of release 1.6 that kept
                          it out of the rest of the packet is withdrawn
netlist                   new: 66,104 cells (full), 64,739 cells (compact)
GDS, SPEF                 new layouts, sign-off's extraction
Liberty                   the same arcs with the new layouts' values
clock tree                ``clk`` 333.7 ps mean and 345.1 ps latest at SS
                          (full), 331.6 and 347.5 ps (compact); the full
                          tree's late buffers and gates are LVT
power and drop            80.4 mW (full) and 80.2 mW (compact) at the
                          workload; drop 1.83% and 1.55% (full), 1.48% and
                          1.16% (compact); at the dense activity 1.88% and
                          1.58% (full), 1.51% and 1.25% (compact)
========================  =====================================================

Release 1.6, the repaired tile logic
------------------------------------

Release 1.6 (run 19) delivers both outlines from one commit, ``bp_slice`` in
the full outline and ``bp_slice_compact`` in the compact one, with two repairs
of the tile logic: STATUS.TILE_OPEN stays set while any closed tile waits for
its drain, and a clear of CTRL.ENABLE inside a used packet abandons the tile at
the packet's end even if ENABLE is set again before it (the interface
specification, Registers and Contention and order). Pins, outline, keep-out,
abstract, register map and constraints are those of releases 1.4 and 1.5.

========================  =====================================================
View                      Change from releases 1.4 and 1.5
========================  =====================================================
netlist                   new: 64,722 cells (full), 64,157 cells (compact)
GDS, SPEF                 new layouts, sign-off's extraction
Liberty                   the same arcs with the new layouts' values
clock tree                ``clk`` 321.7 ps mean and 337.5 ps latest at SS
                          (full), 335.3 and 348.6 ps (compact); the compact
                          tree has LVT buffers on its latest branches
power and drop            80.0 mW (full) and 79.9 mW (compact) at the
                          workload; drop 1.83% and 1.54% (full), 1.48% and
                          1.15% (compact); at the dense activity 1.87% and
                          1.58% (full), 1.51% and 1.19% (compact)
========================  =====================================================

The timing tables of the sections below are of runs 15 and 18. The views that
``make signoff`` writes for release 1.6 are read back against its sign-off in
the same way (run 19).

Release 1.5, the compact outline
--------------------------------

Release 1.5 (run 18) is release 1.4's design in a smaller outline, delivered
as the cell ``bp_slice_compact`` so that a library can hold both outlines.
Its function, cycles, register map, constraints, port budgets, keep-out and
supply layers are release 1.4's, and so are the sections below unless this
section gives the compact outline's own figure. ``make signoff
OUTLINE=compact`` writes its views into ``build/bp_slice-compact/views/``,
named ``bp_slice_compact.*`` as the files of the table below.

========================  =====================================================
View                      Change from release 1.4
========================  =====================================================
register map              none
cell name                 ``bp_slice_compact`` in every view
outline                   209.952 by 149.850 um (31,461 um2); the core is inset
                          one row (0.270 um) from the south and north edges
keep-out                  25 by 25 um, x from 184.952 to 209.952 um and y from
                          124.850 to 149.850 um
pins                      the same edges, order, layers and widths, moved along
                          their edges (below), from ``flow/pins_compact.tsv``
LEF                       new size and pins; nothing lies past the outline
GDS                       new layout; no shape lies past the outline
Liberty                   the same arcs with this layout's values
SDC                       the same constraints, with the budgets resolved
                          against this layout's clock tree
netlist                   new: 65,122 cells
SPEF                      new, from sign-off's extraction
power and drop            80.4 mW at the workload, drop 1.47% (VDD) and
                          1.14% (VSS); at the dense activity 92.6 mW, 1.50%
                          and 1.21%
========================  =====================================================

The west pins come in three groups, which keep their own spacing and move by
+0.768, -9.024 and -14.784 um, and the east pins in one group, which moves by
+0.768 um and follows the east edge. They lie in the free spans of the edges,
outside every macro that reaches the edge and its 2 um halo, because the SRAMs
block M1 to M4. The south pins keep their places.

=======================  =====  =========  =====  ======  =============
Pins                     Edge   Direction  Count  Layers  Position (um)
=======================  =====  =========  =====  ======  =============
``s_proj_tdata[127:0]``  west   input      128    M4, M6  46.5 to 103.7
``s_proj_tready``        west   output     1      M4      70.4
``s_proj_tvalid``        west   input      1      M4      71.5
``s_proj_tlast``         west   input      1      M4      73.0
``m_vox_tdata[127:0]``   east   output     128    M4, M6  86.9 to 95.8
``m_vox_tlast``          east   output     1      M6      95.8
``m_vox_tready``         east   input      1      M4      95.9
``m_vox_tvalid``         east   output     1      M6      96.0
=======================  =====  =========  =====  ======  =============

``VDD`` and ``VSS`` are pins on M9, upright straps 1.6 um wide over the
height of the core: ``VSS`` at x = 2.4 + 16.2 k um and ``VDD`` at
x = 10.5 + 16.2 k um, thirteen of each, so the rails alternate every 8.1 um.
The M8 straps below them run east to west every 8.1 um, alternating between
the rails. The mesh is denser than release 1.4's 21.6 um, because at that
pitch the compact layout's static drop at the dense activity reached 1.83% on
``VSS``, over the 1.58% that release 1.4 gave the chip.

The clock insertion, read from the compact Liberty views (rising edges), is
217.9 to 321.9 ps for ``clk`` and 79.1 to 95.8 ps for ``hclk`` at SS, 157.6
to 234.9 and 56.9 to 67.5 ps at TT, and 123.0 to 186.6 and 44.3 to 51.8 ps at
FF. The project's clock check reads the latest ``clk`` register at 347.7 ps at
SS and 34.6 ps of skew. Inside the block, setup at SS keeps +4.0 ps and hold
at FF +9.0 ps at sign-off.

Hand-off views
--------------

``make views`` writes the views of the final layout into
``build/bp_slice/views/`` once the layout's full sign-off run is in
``build/signoff/bp_slice-1g2``, because their parasitics and the workload activity
of the leakage report come from that run. The run must be a full one, and its
report must record the hash that ``6_final.def`` has now. None of the views is
committed.

===========================  ==================================================
File                         Content
===========================  ==================================================
``bp_slice.gds``             layout, with the ASAP7 cells as instances and the
                             SRAMs as the kit's empty cells
``bp_slice.lef``             abstract with pins and obstructions, open over the
                             keep-out below M8
``bp_slice_ss.lib``          timing view at SS (0.63 V, 100 C)
``bp_slice_tt.lib``          timing view at TT
``bp_slice_ff.lib``          timing view at FF
``bp_slice.v``               routed netlist, without fill and taps
``bp_slice.spef``            sign-off's extraction of the routed layout, which
                             serves all three corners
``bp_slice_func_ss.sdc``     constraints of mode ``func`` at SS, self-contained,
                             and likewise ``_tt`` and ``_ff``
``bp_slice_shift_ss.sdc``    constraints of mode ``shift`` at SS, likewise
``bp_slice_vt_leakage.rst``  Vt mix and standard-cell leakage before and after
                             Vt recovery, with the worst slack at each point
===========================  ==================================================

Each timing view is written in a session with its corner alone, so that no view
takes another corner's delays. Its constraints leave out the block's drivers,
loads and derates, because the top applies its own, and in particular no
driving cell is counted into the clock arcs. There is one SDC file for each
mode and corner, and none names another file or a helper. Their port delays are
numbers counted from a register clock pin given with ``-reference_pin``, the
register whose arrival lies nearest its clock's mean arrival at that corner, as
sign-off takes it, and their head lists the reasons of every exception.

The SPEF, the timing views and the port budgets of the SDC files all read
sign-off's own extraction of the layout (``parasitics/SS.spef``, ``TT.spef`` and
``FF.spef`` of its run), so the top sees the block that was signed off. The kit
has one set of extraction rules, so the three files are equal and one of them
is handed over. The views fail if they ever differ. The layout flow's own SPEF
is not used, because it holds about 9% more net capacitance than sign-off's
extraction and read back setup +10.9 ps at SS where sign-off reads +15.2 ps.
Sign-off's ``--only parasitics`` run writes the same three files without a
full run, but that check also times both modes at every corner to count the
annotated nets. On the release 1.1 layout it took 12 minutes on four threads,
of which the extraction was 40 s, and the leakage report needs the full run's
workload activity in any case, so the views take the full run's files.

``make check-views`` reads the netlist, the SPEF, the SDC of each mode and
corner and the kit's Liberty in a fresh timer session for each mode at SS and
FF, and compares the worst setup and hold slack with sign-off's figures in the
``report.json`` of the same run, and the worst setup and hold slack of every
endpoint with the list of them that the same run writes for each mode and
corner (its ``timing/MODE/CORNER/sta.tsv``, where an endpoint may have a line
for each path group; the views take the worst of them). It allows 1.0 ps at
each, and fails on an endpoint that the views do not time and on a line of
that list that it cannot read. It fails on constraints without port budgets,
on a partial sign-off run and on a run of another layout (``make
test-check-views``). It failed on the flow's SPEF of release 1.3 (4.3 ps of
setup away) and on shift constraints whose budgets were measured with
``scan_en`` held at the port (2.1 and 3.4 ps of hold away on releases 1.1 and
1.2). On release 1.4's layout both moved the worst slacks by less than 1 ps,
so the comparison of worst slacks alone passed them; the comparison by
endpoint, added after run 14, fails on both: on run 14's layout the flow's SPEF
moves 15,643 setup and 13,721 hold endpoints by more than 1 ps (the worst by
24.4 ps, at an SRAM's data input), and the held port 1,267 setup and 1,201
hold endpoints (the worst by 5.0 ps), while the good views meet every one of
40,259 endpoints in ``func`` and 40,243 in ``shift`` to 0.001 ps. On run 15's
layout the check fails on all seven bad inputs, the flow's SPEF with 15,632
setup and 13,702 hold endpoints apart and the held port with 83 and 1,212. In
run 15 it read:

=====  ======  =====================  =====================
Mode   Corner  Setup (ps), sign-off   Hold (ps), sign-off
=====  ======  =====================  =====================
func   SS      +2.9, +2.9             +30.0, +30.0
func   FF      +65.8, +65.8           +9.4, +9.4
shift  SS      +516.4, +516.4         +30.0, +30.0
shift  FF      +769.4, +769.4         +9.4, +9.4
=====  ======  =====================  =====================

In run 21, release 1.8, it read on both outlines, each against its own
sign-off run:

=====  ======  ==========================  ==========================  ==========================  ==========================
Mode   Corner  Setup (ps), sign-off, full  Hold (ps), sign-off, full   Setup (ps), sign-off,       Hold (ps), sign-off,
                                                                       compact                     compact
=====  ======  ==========================  ==========================  ==========================  ==========================
func   SS      +2.1, +2.1                  +17.0, +17.0                +4.5, +4.5                  +25.5, +25.5
func   FF      +64.8, +64.8                +9.4, +9.4                  +63.4, +63.4                +8.9, +8.9
shift  SS      +539.4, +539.4              +17.0, +17.0                +529.6, +529.6              +25.5, +25.5
shift  FF      +764.5, +764.5              +9.4, +9.4                  +774.2, +774.2              +8.9, +8.9
=====  ======  ==========================  ==========================  ==========================  ==========================

The same target then holds each port arc of the timing views to the flat
timing of its corner (SS, TT and FF), port by port. A flat session reads the
netlist, the SPEF, the kit's Liberty of the corner and the constraints that the
views were written from, with the clock tree propagated and no uncertainty,
and launches every input and captures every output with one clock at a time
at 0 ps. It counts the arcs as the timing view does:

=================  ==================================================  =====================================
Arc                View                                                Flat figure
=================  ==================================================  =====================================
setup              ``setup_rising`` constraint, each input edge        clock period less the input's setup
                                                                       slack
hold               ``hold_rising`` constraint, each input edge         the input's hold slack, negated
clock to output    ``rising_edge`` delay, each output edge, read at    clock period less the output's setup
                   the port's own load (the pin's capacitance in the   slack with an output delay of 0 ps
                   view) by linear interpolation of its load table
=================  ==================================================  =====================================

Every arc must be found on both sides and agree to 0.5 ps. The two readings
share the netlist, extraction, cell views and constraints, and differ only by
the view's five decimals and its load table, which came to at most 0.001 ps on
release 1.1 at every corner. The tolerance is half the 1.0 ps that the
read-back of the worst slacks allows, so that no wrong arc can hide in that
margin at the top. Resets are compared without their 1 ns maximum delay,
because the view counts their arcs as ordinary checks too, and an input held
by the mode or left unconnected (``scan_en``, ``test_mode``,
``s_ahb_htrans[0]``) has no arc on either side. The combinational arcs from the
resets to the outputs and the clock tree's insertion delays are not compared.
It read on the views of release 1.1 (run 11), on views written the same way
from the folded base and its sign-off run (run 12), on release 1.3, on
release 1.4 in runs 14 and 15, and on both outlines of release 1.8 (run 21):

================  ======  ============  ===========  ======================  ================================
Layout            Corner  Setup values  Hold values  Clock-to-output values  Worst difference
================  ======  ============  ===========  ======================  ================================
release 1.1       SS      386           382          350                     +0.001 ps, ``s_ahb_haddr[5]``
release 1.1       TT      386           382          350                     -0.001 ps, ``s_ahb_hsize[1]``
release 1.1       FF      386           382          350                     -0.001 ps, ``s_ahb_hwdata[23]``
folded base       SS      386           382          350                     -0.001 ps, ``s_ahb_hwdata[17]``
folded base       TT      386           382          350                     -0.001 ps, ``s_ahb_hwdata[12]``
folded base       FF      386           382          350                     -0.001 ps, ``s_ahb_haddr[8]``
release 1.3       SS      386           382          350                     -0.000 ps, ``s_ahb_haddr[6]``
release 1.3       TT      386           382          350                     +0.001 ps, ``s_proj_tdata[80]``
release 1.3       FF      386           382          350                     -0.000 ps, ``s_ahb_hwdata[31]``
run 14            SS      386           382          350                     -0.001 ps, ``s_ahb_hwdata[7]``
run 14            TT      386           382          350                     -0.001 ps, ``s_ahb_hwdata[1]``
run 14            FF      386           382          350                     +0.001 ps, ``s_proj_tdata[64]``
run 15            SS      386           382          350                     -0.001 ps, ``s_ahb_hwdata[16]``
run 15            TT      386           382          350                     -0.001 ps, ``s_ahb_hwdata[23]``
run 15            FF      386           382          350                     -0.001 ps, ``s_ahb_hsize[1]``
run 21 full       SS      387           382          350                     -0.000 ps, ``s_ahb_hwdata[7]``
run 21 full       TT      387           382          350                     -0.000 ps, ``s_ahb_haddr[7]``
run 21 full       FF      387           382          350                     -0.001 ps, ``s_ahb_haddr[9]``
run 21 compact    SS      387           382          350                     +0.000 ps, ``s_ahb_hwdata[29]``
run 21 compact    TT      387           382          350                     -0.001 ps, ``s_ahb_hwdata[25]``
run 21 compact    FF      387           382          350                     -0.000 ps, ``s_ahb_haddr[0]``
================  ======  ============  ===========  ======================  ================================

A value is one edge of one arc, so each arc gives two. Because each corner's
view is compared with flat timing at that corner alone, a fast view that held
the slow corner's clock-to-output, as one written with several corners loaded
can, would fail the FF row, as the TT view read against SS timing fails in
the check's test below.

``make test-check-views`` shows it failing on the SS view with the rising
setup arc of ``s_proj_tdata[5]`` moved by 2 ps, and on the TT view read
against SS timing.

In mode ``shift`` the view holds the scan enable pin of every flip-flop at 1
in place of the port (see below). That case is set as the mode's constraints
are read, before the port budgets measure the mean clock arrival, so that the
gated registers count in the mean as they do in sign-off's timing of the mode,
and the budgets count from the same register. The views of run 10 measured
the shift budgets with the port held and moved the case afterwards: they
counted from another register and read hold at SS 2.1 ps (release 1.1) and
3.4 ps (release 1.2) away from sign-off, on the input port path
``s_proj_tdata[56]`` into ``u_loader.lower_rows[56]``.

Outline and pins
----------------

The outline is 227.448 by 162.540 um (36,969 um2), with core and die equal and
the origin at the lower-left corner. Signal pins lie on M4 to M7:

=======================  =====  =========  =====  ======  =============
Pins                     Edge   Direction  Count  Layers  Position (um)
=======================  =====  =========  =====  ======  =============
``s_proj_tdata[127:0]``  west   input      128    M4, M6  45.8 to 118.5
``s_proj_tready``        west   output     1      M4      79.5
``s_proj_tvalid``        west   input      1      M4      80.5
``s_proj_tlast``         west   input      1      M4      82.0
``m_vox_tdata[127:0]``   east   output     128    M4, M6  86.1 to 95.0
``m_vox_tlast``          east   output     1      M6      95.1
``m_vox_tready``         east   input      1      M4      95.1
``m_vox_tvalid``         east   output     1      M6      95.2
``s_ahb_htrans[1:0]``    south  input      2      M7      16.7 to 26.6
``scan_in[8:0]``         south  input      9      M5, M7  16.8 to 194.1
``s_ahb_hrdata[31:0]``   south  output     32     M5, M7  21.6 to 30.0
``s_ahb_hwdata[31:0]``   south  input      32     M5, M7  23.6 to 27.0
``s_ahb_haddr[11:0]``    south  input      12     M5, M7  23.6 to 27.1
``s_ahb_hwrite``         south  input      1      M7      25.9
``s_ahb_hsel``           south  input      1      M5      26.7
``s_ahb_hready``         south  input      1      M7      26.7
``s_ahb_hsize[2:0]``     south  input      3      M7      26.8 to 27.3
``hclk``                 south  input      1      M5      26.8
``hresetn``              south  input      1      M5      27.9
``s_ahb_hresp``          south  output     1      M7      28.1
``s_ahb_hreadyout``      south  output     1      M5      28.3
``rst_n``                south  input      1      M5      28.7
``irq``                  south  output     1      M7      29.4
``test_mode``            south  input      1      M5      29.4
``clk``                  south  input      1      M7      56.0
``scan_out[8:0]``        south  output     9      M5, M7  82.3 to 83.3
``scan_en``              south  input      1      M5      89.3
=======================  =====  =========  =====  ======  =============

Positions are y on the west and east edges and x on the south edge. No pin is
on the north edge.

The 25 by 25 um square at the north-east corner (x from 202.448 to 227.448 um,
y from 137.540 to 162.540 um) is kept for the chip's process and thermal
monitor. It holds no cell, no row and no shape on M1 to M7, supply included, as
the floorplan check in CI confirms on every placement. Only the supply mesh
crosses it: the ``VDD`` and ``VSS`` straps on M9 at x = 209.4 and 220.2 um,
which are the block's pins, the M8 straps at y = 145.513 and 156.313 um, and
the M8 to M9 vias where straps of one rail cross.

The abstract obstructs M1 to M7 and the implant layers over the outline less
the square, and leaves the square open on all of them. Its M8 obstructions
follow the block's straps, the two across the square included, and M9 is
obstructed only by the pins. ``make check-abstract`` reads the abstract and the
routed layout and fails if any obstruction on M1 to M7 reaches into the square,
if any part of the rest of the outline is open on those layers, or if any shape
of the block inside the square (wire, via, cell, pin or supply strap) is not
covered by an obstruction or a pin of its layer. A via is covered where both
metal layers that it joins are. ``make test-check-abstract`` shows it failing
on an abstract that obstructs the square, on one that leaves an M8 strap across
it open and on a layout with a wire inside it. On release 1.1, on the folded
base, on release 1.3 and on release 1.4 the square holds no other shape of the
block than 4 on M8, 392 via cuts on V8 and 6 on M9. The abstract of release
1.2 and earlier, which obstructed the square, fails the check on all seven
layers.

Every pin and obstruction of the abstract lies inside the outline, and the
check fails on any shape past it (``make test-check-abstract`` shows it on an
obstruction 0.023 um past the south edge and on a supply pin 0.009 um past
the south and north edges). Up to release 1.3 the obstructions took the
block's bounding box and the M9 pins ran 0.009 um past those two edges. The
layout itself still reaches past the south and north edges, where the ``VSS``
rails lie on the die edge: the M1 and M2 rails by 0.009 um, and the via stacks
from the rails to the M5 straps, with the ends of those straps, by up to
0.023 um. The abstract does not show these, so the top keeps its own shapes at
least 0.023 um plus the layer's spacing away from those two edges, which a
usual macro halo does.

The abstract has no obstructions on the cut layers and needs none. A via is
enclosed by metal on both layers that it joins, and the router takes an
enclosure that overlaps an obstruction as a short. Outside the square, M1 to
M7 are obstructed over the whole outline, so no via from V1 to V7 can land
over the block. A V8 can land only where M8 and M9 are both open, between the
block's M8 straps and clear of its M9 pins. The block's own V8 cuts lie where
its straps cross its pins, at least 0.039 um inside both, and a top via keeps
its metal at least 0.040 um from them, so the cuts stay at least 0.079 um
apart, more than the 0.057 um that V8 needs. OpenROAD's DRC check, run on a
small top that holds the abstract of the check's test layout, reported a short
with the block for a via of each layer from V1 to V7 placed over it and for a
V8 on an M8 strap, and nothing for a V8 between the straps or for any via
inside the square. Its detailed router, given M2 to M9, routed 26 nets across
and around that block without violations and placed none of its 138 vias over
it. This was run on the small test layout, not on the block.

The top places and routes the monitor inside the square as follows:

* The monitor's cells or macro are placed inside the square as fixed
  instances. Their outline overlaps the block's outline, so the top's placement
  checks must take the block's obstructions, not its outline, as the blockage
  there.
* Its signals reach it on M1 to M7 from the north or the east edge of the block,
  because the rest of the block is obstructed on those layers.
* Its supply comes from the chip's ``VDD`` and ``VSS``. The block's M9 pins
  over the square can serve, through a via stack that lands on M8 between the
  block's M8 straps (free from y = 137.540 to 145.513, 147.113 to 156.313 and
  157.913 to 162.540 um) and runs down to M7. The monitor's current then adds
  to the static drop of the block's rails, so the top counts it in the share
  of the drop left to it.
* The monitor's own wiring stays off M8 where the block's two straps cross
  the square, and uses M9 only for vias onto the block's pins.

Supply
------

``VDD`` and ``VSS`` are pins on M9: upright straps 1.6 um wide over the whole
height, ``VSS`` at x = 4.2 + 21.6 k um (eleven straps) and ``VDD`` at
x = 15.0 + 21.6 k um (ten straps), so the two rails alternate every 10.8 um.
Below them the block's M8 straps, also 1.6 um wide, run east to west at
y = 5.113 + 10.8 k um and alternate between the rails. The M8 and M9 mesh is the
only metal that crosses the keep-out. The top must land its supply on every M9
pin over its length. The abstract obstructs M8 only along the block's straps,
and M9 only by its pins.

Clocks
------

``clk`` (832 ps) and ``hclk`` (2.000 ns) enter at the south edge and are
asynchronous to each other. Each has its own tree of RVT buffers inside the
block, and the latest ``clk`` branches have LVT cells: buffers in the compact
outline from release 1.6, and buffers and clock gates in the full outline from
release 1.7. The insertion delay from the clock pin to the registers, read from the
Liberty views of release 1.8 (run 21, rising edges), is:

========  ======  ==========================  ==========================
Clock     Corner  Full, earliest-latest (ps)  Compact, earliest-latest
                                              (ps)
========  ======  ==========================  ==========================
``clk``   SS      230.4 to 315.4              231.3 to 315.8
``clk``   TT      166.6 to 231.6              165.8 to 230.5
``clk``   FF      129.9 to 184.6              128.6 to 183.4
``hclk``  SS      78.8 to 95.1                77.0 to 93.5
``hclk``  TT      56.7 to 67.5                55.5 to 66.3
``hclk``  FF      44.1 to 52.2                43.3 to 51.4
========  ======  ==========================  ==========================

These views are written without derates. Sign-off, with 5% derates, measures
the mean arrival at the registers, from which the port budgets count, at
324.6 ps (SS), 233.6 ps (TT) and 182.6 ps (FF) for ``clk`` on the full
outline and 326.3, 232.6 and 180.4 ps on the compact one, and at 107.2, 74.9
and 56.9 ps (full) and 106.7, 74.5 and 56.4 ps (compact) for ``hclk``. The
project's clock check reads the latest ``clk`` register at 345.7 ps (full) and
344.1 ps (compact) at SS, within the plan's 350 ps, with 34.0 and 33.2 ps of
skew (run record). The tree ends in ``BUFx16f`` leaf buffers; on these layouts
no leaf came early enough to get the extra ``BUFx16f`` that the clock tree
stage puts ahead of an early leaf. The tree stage gave 20 (full) and 21
(compact) buffers of the late branches the LVT twin, and on the full outline
the ECO stage gave it to 129 clock buffers and gates. The top
balances its own tree to the block's clock pins so that the arrival at the
block's registers (the arrival at its pin plus the figures above) matches the
arrival at the top registers that talk to the block.

Port budgets
------------

Each budget is the part of the clock period that the block's own logic may use
at a port, counted from the clock arrival at the block's registers. The
constraints take that arrival at the register whose latency lies nearest the
mean of its clock's registers (``-reference_pin`` in the SDC), so a budget moves
with the block's tree and not with its clock pin.

=========================  =============  =========  ==========  ===========
Ports                      Clock          Mode       Input (ps)  Output (ps)
=========================  =============  =========  ==========  ===========
``s_proj_*``               ``clk``        ``func``   500         500
``m_vox_*``                ``clk``        ``func``   400         400
``s_ahb_*``, ``irq``       ``hclk``       ``func``   900         900
``scan_in``, ``scan_out``  chain's clock  ``func``   200         200
every port                 both           ``shift``  2,000       2,000
=========================  =============  =========  ==========  ===========

Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs carry 5 fF in the
block's own sign-off. The minimum delay at every port is 0 ps, so the block
meets hold with a top register clocked at the same arrival as its own.

Inside the block hold at FF has 9.4 ps of slack at sign-off. Flat timing
at the top reads hold inside an ASAP7 block 4 to 6 ps worse than the block
alone (the sign-off command's closing notes, ASAP7 blocks at size), and the
block keeps at least 5 ps for that.

Resets
------

Both resets are asserted asynchronously and released inside the block by its
reset synchronizers, so they need no timing at the top beyond a maximum delay
of 1.0 ns. ``rst_n`` and ``hresetn`` can be asserted independently, with the
outcomes given in the interface specification. A system reset must assert both
so that they overlap, and ``clk`` must run until the slice's compute reset has
released, because the slice takes the overlap as the mark of a system reset.

Projection stream
-----------------

All sixteen slices receive the same packets, but each has its own handshake.
The processor must drive each slice's ``s_proj_tvalid`` from a broadcaster that
keeps one taken flag per slice: a slice's valid falls once that slice has taken
the current beat, and the source moves to the next beat when every slice has
taken it. The sixteen ``s_proj_tready`` outputs must not be joined into one
ready, because a slice that was ready would then take a repeated beat twice.
The 500 ps budgets leave no time for a sixteen-way AND between a ready and a
valid in one cycle.

A system reset asserts ``rst_n`` and ``hresetn`` of the slices together and
resets the source, which then sends a header first. A slice that is reset alone
finds the packet boundary again at the next ``s_proj_tlast``, and starts work at
the next packet with FIRST set once software has enabled it. The source does
not need to know about it and keeps offering that slice every beat.

Every packet must satisfy WINDOW_COLUMN + 65 <= C for all sixteen slices, or the
slices whose window ends beyond C discard it and flag a packet error.

Voxel stream and configuration
------------------------------

The voxel stream is an ordinary AXI4-Stream manager. The AHB-Lite port is a
subordinate on ``hclk``, and ``irq`` is a level output in the ``hclk`` domain.

Power and IR drop
-----------------

At the workload run (``workload`` of the testbench, 832 ps, TT) the block
draws 80.2 mW, of which 58.5 mW is the SRAMs' (their Liberty figures plus the
grade's 1.8 mW for each row bank and 4.8 mW for each accumulator bank, the
specification's 1.5 and 4 mW scaled with the clock) and 1.38 mW is leakage,
nearly all of it the SRAMs'. Release 1.3 drew 65.5 mW at 1.0 GHz
(``doc/power.rst``). These figures are estimates, because the SRAMs' views are
typical only.

The Vt and leakage report times the standard cells as sign-off times a layout,
in mode ``func`` with each corner in a session of its own and parasitics
extracted from each database. Its leakage is read at TT (0.7 V, 25 C) and
weights the states of each cell by the workload activity of the layout's
sign-off run (``activity/activity.tcl``), with the SRAMs' power view of the
same run, as sign-off's power check does. After Vt recovery it gives 78.28 uW,
with setup +2.9 ps at SS and hold +9.4 ps at FF. The database before recovery
takes the same activity by instance and pin name, because it has the same
instances and nets with other masters, and the workload simulation has no cell
delays. It gives 103.66 uW, with +2.7 ps and +7.4 ps. Release 1.3 gave 57.18
and 73.59 uW: the grade has 8,600 more cells, more of them LVT and SLVT.

The recovery stage prints its own worst slack before and after recovery
(``5_2_vt.rpt``), and its figure before recovery has stood apart from the
report's since release 1.0. The two read the same database in five ways:

==============  =================================  ==================================
Setting         Recovery stage                     Vt and leakage report
==============  =================================  ==================================
timer           the router's                       OpenROAD's
constraints     ``flow.sdc``                       ``func.sdc``
corners         SS, FF and TT in one session       each corner in a session of its own
reading order   constraints, then parasitics       parasitics, then constraints
parasitics      the router's extraction            OpenROAD's extraction, which equals
                (``5_1_eco.spef``)                 sign-off's
==============  =================================  ==================================

Each setting was changed alone on the folded base before recovery (its
``5_1_eco.def``, whose SHA-256 begins with b653b7f6), in sessions of one thread
on the same files. The first row is the stage's reading and the last the
report's, from ``make -f scripts/checks.mk vt-leakage-report`` on the folded base
and its sign-off run:

=========  ============  ========  ===========  ==========  ==========  ==========
Timer      Constraints   Corners   Read first   Extraction  Setup at    Hold at
                                                            SS (ps)     FF (ps)
=========  ============  ========  ===========  ==========  ==========  ==========
router     ``flow.sdc``  together  constraints  router's    +25.24      +6.68
router     ``flow.sdc``  together  parasitics   router's    not read    +5.34
router     ``flow.sdc``  alone     constraints  router's    +25.24      +5.25
router     ``func.sdc``  alone     constraints  router's    +25.24      +5.25
router     ``func.sdc``  alone     parasitics   router's    not read    +5.25
OpenROAD   ``func.sdc``  alone     constraints  router's    +25.70      +5.21
router     ``func.sdc``  alone     constraints  OpenROAD's  +33.92      +5.59
router     ``func.sdc``  alone     parasitics   OpenROAD's  not read    +5.29
OpenROAD   ``func.sdc``  alone     constraints  OpenROAD's  +34.39      +5.56
OpenROAD   ``func.sdc``  alone     parasitics   OpenROAD's  +34.4       +5.25
=========  ============  ========  ===========  ==========  ==========  ==========

Setup reads 9.2 ps more in the report, and hold 1.4 ps less. The causes are
these:

* Extraction, +8.7 ps of setup and +0.04 ps of hold. The router's extraction
  reads the same rules file (``rcx_patterns.rules``) but gives 57.78 pF of net
  capacitance on this database, where OpenROAD's gives 52.80 pF, 9.4% more in
  all and 16% more on the median net. It writes every capacitance to ground,
  where OpenROAD keeps the coupling capacitances between nets. The router
  gives the same 57.78 pF whether it extracts the database in its own session
  or reads it anew from the ``.odb`` or the DEF, so the difference lies in the
  extractor and not in the database. Both worst setup paths run from
  ``u_colgeom.s11_mu[4]`` to ``u_colgeom.s12_pu[21]``.
* Reading order and corners, -1.4 ps of hold. The port budgets count from the
  register whose clock arrival lies nearest the mean, chosen as the
  constraints are read, over every corner loaded and from the arrivals that
  the timer has then. The stage reads its constraints before its parasitics,
  with three corners loaded, so it chooses from arrivals without wires. On the
  worst hold path, the input ``s_ahb_haddr[9]`` into
  ``u_bridge.phase_address[9]``, that counts from another ``hclk`` register and
  reads +6.68 ps, against +5.34 ps with the parasitics read first and +5.25 ps
  with FF alone. Setup does not move, because its worst path is inside the
  block. Read after the constraints, OpenROAD's extraction also moves the
  budgets, by +0.3 ps.
* Timer, +0.5 ps of setup and -0.04 ps of hold. On the same files OpenROAD
  reads the data of the worst setup path arriving 0.45 ps earlier, spread over
  its cells, the most (0.16 ps) at the carry output of the full adder
  ``u_colgeom._14329_``. The clock tree differs by less than 0.05 ps.
* Mode, nothing on this database. In release 1.0 the stage's worst path ran
  from ``test_mode``, which ``flow.sdc`` leaves free, and the mode took 8.7 ps.

The report's figures are those that sign-off would read, and they are the ones
given here and in the report. The stage keeps its own readings, because a
change to what it decides changes the layout, and its figures before and after
recovery stay apart from the report's by the amounts above. On the folded base
the report gives 74.03 uW before recovery (setup +34.4 ps, hold +5.2 ps) and
56.84 uW after it (+8.1 ps, +8.8 ps), where the stage printed 66.3 and
51.9 uW (+25.2 and +6.7 ps before, +10.0 and +9.5 ps after) at the timer's
default activity.

With the supply ideal at every M9 pin, the static drop inside the block at that
power is:

====  ==========  ======  ============================  ==============================
Rail  Drop        Share   Worst place                   Left to the top of the 3%
====  ==========  ======  ============================  ==============================
VDD   12.8 mV     1.83%   row bank 0, (8.4, 141.7) um   1.17% (8.2 mV)
VSS   10.8 mV     1.54%   row bank 1, (40.1, 141.3) um  1.46% (10.2 mV)
====  ==========  ======  ============================  ==============================

The drops add, so the chip's grid from its bumps down to these pins must stay
within the share left to the top on each rail.

Dense activity
~~~~~~~~~~~~~~

The figures above follow the workload run, in which 76% of the voxel-view
updates are kept and the walk stalls for 1,285 cycles on the loader's priority.
The clock gating of release 1.3 lowers that power, while the chip's supply grid
must still carry a tile in which every voxel is kept. The dense case (test
cases, section Dense case) keeps all 65,536 updates of its 16 views, and its
walk of 8,192 columns takes 16,384 cycles with no stall and no held beat, in the
cycle model and in the RTL testbench (``make dense-run``). Sign-off's power and
IR checks run it on the final netlist with ``signoff/bp_slice-dense.toml`` and
count its activity from 2,330 to 15,870 ns, inside the walk, which runs from
2,284.3 to 15,914.1 ns at 832 ps.

Both columns are of the release 1.4 layout (commit 5ca65bc, run 15), at TT with
the supply ideal at every M9 pin. The workload column is that layout's full
sign-off run, whose activity covers the whole run, with the configuration, the
first load and the drain. The dense column is the run of the power and IR
checks alone (``--only power,ir``) that ``make signoff`` makes on the same
layout (``build/signoff/dense``).

==========================  ========================  ========================
Figure                      Workload                  Dense
==========================  ========================  ========================
Run                         full sign-off             ``--only power,ir``
Activity window             whole run, 19,577 ns      walk, 2,330 to 15,870 ns
Updates kept                50,008 of 65,536          65,536 of 65,536
Stall cycles in the walk    1,285                     0
Power                       80.17 mW                  92.08 mW
Clock network               5.57 mW                   7.44 mW
Sequential                  7.79 mW                   12.03 mW
Combinational               8.35 mW                   13.48 mW
SRAMs                       58.45 mW                  59.13 mW
Leakage, of all the above   1.37 mW                   1.37 mW
VDD drop                    1.83% (12.8 mV)           1.87% (13.1 mV)
VSS drop                    1.54% (10.8 mV)           1.58% (11.0 mV)
Left to the top, VDD        1.17% (8.2 mV)            1.13% (7.9 mV)
Left to the top, VSS        1.46% (10.2 mV)           1.42% (10.0 mV)
==========================  ========================  ========================

The standard cells draw 32.9 mW in the dense walk against 21.7 mW over the
workload run. Release 1.3 drew 74.30 mW at the dense activity at 1.0 GHz
(run 13), with 1.56% and 1.31% of drop; the grade's clock and the SRAMs'
scaled power raise both. The worst drop lies at row bank 0 (8.4, 141.7) um on
VDD and at row bank 1 (40.1, 141.3) um on VSS in both runs. The top should
plan its grid for the dense column. The SRAMs' views are typical only, so both
columns are estimates.

The same figures of release 1.8 (run 21), from each outline's full sign-off
run (workload) and its ``--only power,ir`` run at the dense activity, at TT:

==========================  ===============  ===============  ===============  ===============
Figure                      Full, workload   Full, dense      Compact,         Compact, dense
                                                              workload
==========================  ===============  ===============  ===============  ===============
Power                       80.02 mW         91.84 mW         79.96 mW         91.76 mW
Clock network               5.45 mW          7.21 mW          5.46 mW          7.29 mW
Sequential                  7.84 mW          12.12 mW         7.76 mW          11.97 mW
Combinational               8.29 mW          13.39 mW         8.32 mW          13.44 mW
SRAMs                       58.45 mW         59.12 mW         58.42 mW         59.06 mW
Leakage, of all the above   1.38 mW          1.38 mW          1.38 mW          1.38 mW
VDD drop                    1.83% (12.8 mV)  1.87% (13.1 mV)  1.48% (10.3 mV)  1.51% (10.5 mV)
VSS drop                    1.54% (10.8 mV)  1.58% (11.1 mV)  1.16% (8.1 mV)   1.25% (8.8 mV)
==========================  ===============  ===============  ===============  ===============

The full outline's worst drop lies where release 1.4's did. The compact
outline's worst VDD drop lies at row bank 4 (8.4, 21.5) um, and its worst VSS
drop at the north edge (76.7, 149.3) um at the workload and in lane 2 (76.9,
41.9) um at the dense activity. The SRAMs' views are typical only, so all
columns are estimates.

Scan
----

Every flip-flop but the eight of the four reset synchronizers is on one of
nine scan chains, stitched by placement:

======  ========  ==================  ================================  ==================================
Chains  Clock     Flip-flops          Scan inputs                       Scan outputs
======  ========  ==================  ================================  ==================================
0 to 7  ``clk``   1,170 or 1,171      ``scan_in[0]`` to ``scan_in[7]``  ``scan_out[0]`` to ``scan_out[7]``
                  (full), 1,168 or
                  1,169 (compact)
8       ``hclk``  116 (full), 112     ``scan_in[8]``                    ``scan_out[8]``
                  (compact)
======  ========  ==================  ================================  ==================================

To shift, the tester holds ``test_mode`` high, which bypasses the reset
synchronizers, keeps ``rst_n`` and ``hresetn`` high, raises ``scan_en``, and
clocks ``clk`` and ``hclk`` at up to 100 MHz. The scan flip-flops give their
state inverted on QN, so the flip-flops along a chain hold the shifted bit and
its complement in turn. Each chain of odd length ends in an inverter, so after
as many shifts as it has flip-flops a chain gives back at its output exactly
the bits that entered it. ``scan_en`` low returns every flip-flop to its
functional input for the capture cycle. The project's scan shift check
simulates this on the routed netlist of each outline (run 21). The chains
include the spare flip-flops, 216 (full) and 192 (compact).

Spare cells and metal-only ECOs
-------------------------------

Release 1.4 carries 56 clusters of spare cells, 1,736 cells in all, spread so
that every standard cell lies within 25 um of a cluster (23.5 um at most), with
a ``clk`` cluster beside the register block. Each
cluster holds RVT inverters, buffers, NAND2, NOR2, AO22, OA22, XOR2 and XNOR2
gates with inputs tied and outputs open, four scan flip-flops and its own tie
cells. The flip-flops of the two clusters nearest the ``hclk`` flip-flops are
clocked by ``hclk``, and all others by ``clk``. They are on the scan chains, so
the chains are longer than in release 1.0. The specification gives the mix and
its reasons, in section Spare cells.

A logic fix after the base layers are fixed is made in metal alone, by the
procedure of the Rimbey-BP slice ECO procedure, which is rehearsed on every
release. The patched layout is a
variant of the release with its own sign-off, in which the base layers, the
outline, the pins and their order, and the wires of M6 to M9 must be those of
the release. A top that already holds the release's abstract keeps it after
such an ECO, and takes the variant's GDS, netlist, parasitics and timing views.

Estimates and what was not checked
----------------------------------

* The SRAMs have typical timing and power views only. Paths through them are
  timed at every corner from the typical view with a 10% derate, and their power
  and leakage come from that view, so these figures are estimates.
* The kit holds no layout of the SRAMs. They are empty cells in the GDS, black
  boxes to DRC and LVS, and only their place, pins and supply connections are
  checked.
* DRC runs the flow's deck on the sign-off command's draw of 10 um windows
  (three draws of 79 of the die's 391 windows), not on the whole die.
* Power is that of the workload run at TT, with activity from a simulation
  without cell delays, so glitch power is left out.
* The static IR drop is computed with the supply ideal at every M9 pin.
* The hand-off shift constraints hold the scan enable pin of every scan
  flip-flop at 1, in place of the ``scan_en`` port that sign-off's shift mode
  holds, because OpenSTA passes no clock edge through a clock gate whose test
  enable is held at 1. The case is set before the port budgets are measured,
  so that they count from the register that sign-off takes.
* The hold margin left for the top rests on the sign-off command's note that
  flat timing reads hold inside an ASAP7 block 4 to 6 ps worse than the block
  alone. No top level was timed with this block.
