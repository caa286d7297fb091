Run 12: the folded base of release 1.3
======================================

Commit 50dcbfe (layout) and 455b1b0 (power tables), 8 threads. The source
holds the function of release 1.2, with the saturation flag synthesized from
the RTL, and no power change. This layout is the reference of every power
figure of release 1.3, because release 1.2's database is a metal ECO on
another layout. ``make gds`` took 3 minutes from synthesis to GDS, and
``signoff run signoff/bp_slice.toml --record`` 21 minutes.

Changes since run 11
--------------------

=======  ================================================================
Commit   Change
=======  ================================================================
6ed1282  the function of release 1.2 in the source: RTL, model, cycle model,
         testbench, cases and the bench's twelve runs
70ddf67  a ``clk`` spare cluster beside the register block where no ``clk``
         site lies within 15 um of its ``clk`` flip-flops
806239f  spare sites reach 20 um (21 before), because the first layout of
         the folded source left one repair buffer 25.1 um from its cluster,
         over the plan's 25 um; the spare check holds the register block's
         ``clk`` cluster within 20 um
50dcbfe  the saturation ECO retired from the main line; the metal ECO stage
         rehearsed on every release
=======  ================================================================

Sign-off
--------

The first run (``build/signoff/base``) passed every check but ``record``,
which held the figures against release 1.2's: ``excepted_endpoints`` read 3,744
against 3,738, from the 24 more spare flip-flops of 48 clusters. The run was
repeated with ``--record`` on the same layout and gave the same figures::

    figures: bench_updates_per_lane_cycle=0.8514 bench_cycles=19243 synth_cells=47478
      die_area_um2=36969 core_area_um2=36969 cell_area_um2=8463.9 wire_length_um=3.6573e+05
      power_mw=71.149 period_ns=1 setup_slack_ns=0.008053 hold_slack_ns=0.008803
      timed_endpoints=39669 exceptions=9 excepted_endpoints=3744 max_delays_ns=1
    SIGNOFF PASS bp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks on the same layout (``make check-… CHECKS=build/checks_base``):

==============  ======  ===================================================
Check           Result  Figure
==============  ======  ===================================================
scan shift      PASS    9 chains (1 x 112, 3 x 1151, 5 x 1152 flops)
four-state      PASS    no control output unknown after either reset
Vt mix          PASS    SLVT 5.6%, RVT 31.0% of 54,616 cells
spares          PASS    48 clusters, 1,488 cells, farthest cell 21.1 um;
                        ``clk`` cluster c07 1.2 um from the register block
clock tree      FAIL    ``clk`` 338.5 ps mean, 353.3 ps at the latest
                        register, over the plan's 350 ps; skew 31.7 ps
leakage at TT   PASS    56.8 uW, setup +8.1 ps at SS, hold +8.8 ps at FF
ECO rehearsal   PASS    stage, equivalence with the RTL, 7 refused patches
==============  ======  ===================================================

The clock tree of the folded base has eight cells on every branch, where
release 1.1's had seven: five or six buffers above the group's gate and one or
two below it. The latest registers (146 of 9,215 above 350 ps) are the
register block's read data behind its response gate. Three builds of the tree
from the same placement, with sink clustering at 30 sinks and 60 um, at 20
sinks and 40 um, and with level balancing, moved the latest arrival at the
tree stage by +3.0, +2.1 and 0 ps, so the folded base is kept as it is. It is
a reference for power, not a release. The per-rank gates of release 1.3 take
the level away (below).

The second run
--------------

``twotiles`` is the second bench run, named here before the first power
change. It loads the second tile while the first one drains, so its walk
differs from the workload's. Its walk is measured with the same method, by
``signoff/bp_slice-twotiles.toml``.

Power split
-----------

From the folded base's power checks: the whole run of the full sign-off run,
and ``--only power`` runs of ``signoff/bp_slice-walk.toml`` and
``signoff/bp_slice-twotiles.toml`` on the same layout. The walk windows come
from the cycle model and agree exactly with an RTL run (``doc/power.rst``).
Macro power rests on the typical-only SRAM views and on the fixed macro power
of the limits, so it is an estimate. Figures in mW at TT.

=================================  ==========  =============  =============
Figure                             Whole run   Workload walk  Twotiles walk
=================================  ==========  =============  =============
span (ns)                          23,143.37   17,697         11,127
total                              71.149      73.829         71.668
clock                              4.830       4.873          4.861
sequential                         9.398       10.136         9.524
combinational                      8.027       9.714          8.364
macro (estimate)                   48.894      49.106         48.919
internal                           40.524      41.730         40.798
switching                          9.279       10.753         9.524
leakage                            1.346       1.346          1.346
standard cells (total less macro)  22.255      24.723         22.749
updates                            65,536      65,536         32,768
standard-cell energy per update    7.859 pJ    6.676 pJ       7.725 pJ
=================================  ==========  =============  =============

The target of release 1.3 is the standard cells' energy per update over the
workload's walk at least 15% below 6.676 pJ, that is at most 5.675 pJ (21.01 mW
over the same 17,697 cycles and 65,536 updates).

Units over the workload's walk, from ``power/instances.tsv``, with the clock
gates counted in the clock tree:

============  ======  =====
Unit          mW      Share
============  ======  =====
lanes         11.993  48.5%
clock tree    4.873   19.7%
u_colgeom     2.890   11.7%
other         1.853   7.5%
u_accum       1.491   6.0%
u_xbar        0.544   2.2%
hold buffers  0.295   1.2%
u_seq         0.289   1.2%
spares        0.230   0.9%
u_loader      0.220   0.9%
u_regs        0.025   0.1%
u_bridge      0.018   0.1%
============  ======  =====

Clock tree over the workload's walk, traced from the clock ports:

==================================================  =====  =====
Part                                                Cells  mW
==================================================  =====  =====
buffers from the port to the gates' clock pins      73     0.659
buffers feeding only ungated sinks and SRAM clocks  147    0.855
clock gates                                         84     0.068
gate output nets                                    84     0.030
buffers below the gates                             462    3.236
``hclk`` tree                                       11     0.024
==================================================  =====  =====

The 3,285 hold buffers (``hold<N>``, from the repair of the tree stage and the
ECO stage) draw 0.295 mW over the walk. No saving is sought from them.

SRAM selects per update over the walk (RTL counts, equal to the netlist's
activity):

========  =======================  ======  ======  ==========
Run       Bank kind                Reads   Writes  Per update
========  =======================  ======  ======  ==========
workload  row banks (8)            50,008  15,360  0.9974
workload  accumulator banks (2)    8,574   8,583   0.2618
twotiles  row banks (8)            24,576  7,168   0.9688
twotiles  accumulator banks (2)    3,838   4,423   0.2521
========  =======================  ======  ======  ==========

The accumulator banks are selected again in every stalled cycle: the selects
over one read and one write a walked column are exactly the 1,285 stalled
cycles of the workload's walk (581 in ``twotiles``).

Register ranks over the workload's walk: the ranks on gates enabled by
``advance`` are clocked in 92.7% of the cycles (all but the stalled ones),
while their flip-flops change in 10 to 41% of them. Over all 9,331
flip-flops, 60.4% of the flip-flop cycles are clocked and 15.7% carry a new
value, so 73.7 million flip-flop cycles over the walk are clocked with data
that is not new. The largest ranks of that kind:

=============================  =====  =======  =========  ===============
Rank                           Flops  Clocked  New, mean  Clocked, not new
=============================  =====  =======  =========  ===============
lane ``partial``               576    92.7%    38.5%      5,524,936
``u_accum.bank_write_data``    256    92.7%    19.1%      3,337,443
spare flip-flops               192    97.9%    0.0%       3,327,036
lane ``word_samples``          256    92.7%    40.1%      2,385,513
``u_xbar`` ``frozen_word``     256    89.8%    38.2%      2,337,722
``u_colgeom.t_delay``          154    92.7%    10.9%      2,229,510
=============================  =====  =======  =========  ===============

The full tables are in ``12_base/``, written by the scripts named at their
heads.
