Run 17: the compact outline's floorplan, settings and grid
==========================================================

Release 1.5 lays release 1.4's design into the compact outline of the
specification: 209.952 by 149.850 um (31,461 um2), with the core inset one row
from the south and north edges. This run chose the macro places, the flow's
settings for the outline and its supply grid. Every layout was built at 8
threads from the same synthesis, each variant in a folder of its own
(``make OUTLINE=compact VARIANT=runs/17_variants/NAME.tcl``), and judged at
placement and global route against release 1.4 at the same stage, then
routed. Sign-off runs on variants used ``signoff run
signoff/bp_slice-compact.toml -D layout=bp_slice-compact-NAME``.

Floorplan variants
------------------

The row banks keep release 1.4's places in all three. They differ in the
accumulator channel and in the row banks' pin channels.

- ``plan.tcl``: the plan's sketch, a 30 um accumulator channel with bank 0 at
  113.4 um. The 7.3 um gap beside row bank 7 is blocked.
- ``narrow_channel.tcl``: a 24 um accumulator channel with bank 0 at 119.4 um.
  The 13.3 um gap beside row bank 7 is open to cells.
- ``close_rows.tcl``: the plan's accumulator channel, and row banks 3 um
  closer in each facing pair (12 um pin channels), which leaves a 13.3 um gap
  between row bank 7 and accumulator bank 0.

All three were built with the settings of the time: the ECO's setup target and
recovery's margin of 10 ps, and the constraints read before the wires.
Placement and global route do not depend on those.

============================  ============  ============  ============  ============
Figure                        Release 1.4   Plan          Narrow        Close rows
                                                          channel
============================  ============  ============  ============  ============
Placement: setup at SS, ps    +25.2         -25.3         -41.2         +28.8
Placement: total negative     0             -59.5         -1,679.5      0
Legalized HPWL, um            351,764       358,238       356,720       353,223
Global route: usage           16.6%         20.5%         21.0%         20.5%
Global route: tightest area   93%           94%           87%           91%
Global route: setup, hold     +2.1, -2.7    +2.4, -5.8    +0.3, -11.0   -5.4, -1.4
Routed wire, um               397,664       397,207       405,947       399,001
Flow's final setup at SS, ps  +10.0         +4.3          +9.5          +5.8
Sign-off setup, hold, ps      +2.9, +9.4    +4.2, +8.9    +8.4, +9.3    not run
Latest register at SS, ps     346.8         353.2         348.4         352.5
Clock skew at SS, ps          36.9          35.6          24.9          29.4
Standard cells                64,879        65,563        64,827        66,369
============================  ============  ============  ============  ============

None of the layouts overflowed in global route. The placement estimate of
setup swung by 70 ps between layouts whose routed timing differed by 5 ps, so
the choice rests on global route, the congestion maps and the routed figures.
The clock figures are ``scripts/clock_tree.tcl`` on the flow's SPEF, where the
plan allows 350 ps and 40 ps.

The estimated congestion (RUDY) over the routing layers, on one scale for all
four, is in ``runs/17_variants/*_rudy.png`` beside the placement pictures
``*_place.png`` (``make variant-pictures``). Release 1.4, on the larger die,
is the coolest (mean 21.5%), with its hottest spot where the channel between
row banks 2 and 3 meets the middle band (one bin at 87%). The plan variant's
mean rises to 25.9% and its hottest 5 um squares, 47 to 50%, lie on the west
side of that channel. The narrow channel variant has the same pattern, with a
slightly cooler middle band (44 to 46%) and the lowest peak of the four
(75%). Its adder channel is warmer than the plan's (31.0% against 28.6% on
average), and the open gap beside row bank 7 stays at 16.6%. Close rows makes
the 12 um channel between row banks 2 and 3 the hottest of all (38.6% on
average), with 26 bins at 70% or more against 7 for the other two.

The narrow channel variant was taken. At global route it uses 0.5 points more
of the routing and its hold misses by more before repair, but its tightest
area is the lowest and its middle band the coolest, its routed clock tree
meets the plan with the lowest skew, and sign-off reads twice the plan
variant's setup. The plan variant's latest register comes at 353.2 ps, over
the plan's 350 ps, and close rows' at 352.5 ps, with the hottest channels.
The bridge and the register file are placed by the placer beside the AHB pins,
between and above row banks 4 and 5 (as in release 1.4), so the blocked gap
of the plan variant takes nothing from them, and their ``clk`` spare cluster
lies 10.9 um from the register file's ``clk`` flip-flops.

Two clock tree variants were built on the plan floorplan, to see whether the
sink clustering set the late register, a cascade of three leaf buffers ahead
of the register file's response gate. With leaves of 40 um
(``cluster_40um.tcl``) the skew rose to 40.8 ps and setup to -6.3 ps. With 20
sinks a leaf (``cluster_20.tcl``) the latest register came at 358.9 ps. The
stock clustering, 30 sinks within 60 um, stays.

The early-leaf span follows from the plan's 40 ps of skew less what routing
added on the taken floorplan: the tree's estimate spread 20.9 ps and the
routed tree 24.9 ps, so the span is 36 ps. No leaf came that early, and no
delay buffer was put in.

The flow against sign-off on the compact outline
------------------------------------------------

Run 16 found that the stream ports' budgets count from a register that the
flow picks before it reads its wires, and that the pick moves with the wires
and corners loaded. On the compact outline two more effects of that pick
showed.

- Recovery loaded TT beside SS and FF. With TT loaded the picked register
  moved 12 ps later at SS, so recovery read a stream input at -7.7 ps where
  every other stage read +4.3 ps, took that as its floor, and let the lanes
  slow down to -7.5 ps. Recovery on the compact loads SS and FF alone.
- With the stages after routing reading the constraints again on their wires
  (``constraints_on_wires``), the flow's reading of the stream inputs follows
  sign-off's, and the ECO's setup target and recovery's margin were derived
  from what remains: the pick's 5.4 ps spread on release 1.4 and 0.2 ps of
  extraction on the port paths, rounded up to 6 ps.

==========================================  ==========  ==========  ==============================
Compact layout (narrow channel)             Flow's      Sign-off    Sign-off's worst endpoint
                                            setup, ps   setup, ps
==========================================  ==========  ==========  ==============================
targets 10 ps, constraints before wires     +9.5        +8.4        ``u_loader.window[12]`` from
                                                                    ``s_proj_tdata[92]``
targets 6 ps, constraints on wires          +6.1        +2.1        ``gen_lane[3].u_lane.partial[35]``
as above, mesh every 16.2 um (taken)        +5.8        +9.1        ``u_loader.window[3]`` from
                                                                    ``s_proj_tdata[3]``
==========================================  ==========  ==========  ==============================

With the constraints on wires the flow read the stream inputs within the
pick's spread, but the register path that bound at sign-off,
``between_p[30]`` to ``partial[35]`` in lane 3, read +6.6 ps in the flow and
+2.1 ps at sign-off. Its clock arrives 3.8 ps later at the clock port in
sign-off's reading and its data path takes 5.0 ps longer over 14 stages.
Sign-off extracts a database that it writes from the DEF, with the kit's via
resistances (the flow's database carries the same values from the platform's
``setRC.tcl``, which was checked by extracting with and without them), and
its SPEF holds 2% more resistance and 10% fewer segments than the flow's. The
remaining term is therefore the extraction of register paths, which on this
layout reads up to 4.5 ps worse at sign-off than in the flow, and which on
release 1.4 read 4.5 ps better (run 16). The 6 ps margins cover it with
1.5 ps to spare. The flow's final setup reads within 1 ps of sign-off's on
neither layout: 4.0 ps above on the second and 3.3 ps below on the taken one.

Supply grid
-----------

At release 1.4's mesh pitch of 21.6 um, the compact layout's static drop at
the dense activity read 1.57% on VDD and 1.83% on VSS (sign-off's power and
drop groups with ``signoff/bp_slice-compact-dense.toml``), over the 1.58% on
VSS that release 1.4 gave the chip; at the workload it read 1.54% and 1.67%.
The worst VSS points lay by the supply pins of row bank 1 (workload) and by
an SRAM clock buffer south of the middle band at (76.7, 41.9) um (dense). With the M7, M8 and M9 straps every 16.2 um
(``mesh_16um.tcl``, 13 M9 straps a net), the dense drop reads 1.51% on VDD
and 1.44% on VSS, and that grid was taken. M9 and M8 carry no signals, and the
denser M7 straps cost the lanes no setup (flow +5.8 ps, sign-off +9.1 ps).
Power at the dense activity was 93.3 mW on both grids.

What was not checked
--------------------

- The variants were routed once each at 8 threads; their spread from run to
  run was not measured.
- Close rows and the two tree variants had no sign-off run. Their clock and
  timing figures are the flow's.
- The congestion maps are the placer's estimate (RUDY), not global routing's
  own map, and the hot-spot figures were read from a dump by a script that is
  not committed.
- The register paths' extraction term was read on one path of one layout.
