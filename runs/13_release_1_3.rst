Run 13: release 1.3
===================

Commit 446e89c, from a clean checkout with ``build/`` empty, 8 threads.
First ``make signoff SIGNOFF_ARGS=--record`` in one call (39
minutes), which built the layout, signed it off, ran the power checks over both
walks and at the dense activity, wrote the hand-off views, ran the project's own
checks and rehearsed the metal ECO stage on the release. Then ``signoff run
signoff/bp_slice.toml --release`` on the same build. The layout's
``6_final.def`` is the one that the development build made from the same
inputs (SHA-256 d8f3b9e6ebcec3e0), so the power runs of that build, made
before this run, are of the same layout. The ``--record`` run wrote the same 15
figures into ``signoff.csv`` as an earlier clean run of the same commit, which a
restart of the machine cut off before its own checks ended. Beside the first
call, on cores 7 to 14 (the first call took 0 to 7), release 1.2 was rebuilt from 12ae5d3 and measured
over the walks and at the dense activity (below).

Changes
-------

The folded base (run 12) is the reference of every figure. Each row is a
layout of the commit named, with sign-off's power check over the workload's
walk; setup and hold are sign-off's, and the area is that of the placed standard cells.

=======  ===============================================  ==========  =======  =======  =========
Commit   Change                                           Std cells,  Setup    Hold at  Cell area
                                                          walk (mW)   at SS    FF (ps)  (um2)
                                                                      (ps)
=======  ===============================================  ==========  =======  =======  =========
50dcbfe  folded base                                      24.723      +8.1     +8.8     8,463.9
2eb6632  a clock gate for each register rank, enabled     20.805      +13.3    +8.6     8,509.4
         by ``advance`` and the registered valid of the
         rank before; accumulator banks selected only
         for a walk read in an advancing cycle and for
         one write of each sum
932b428  release 1.2's pins, from a committed table       not run     not run  not run  not run
         (the pin placer had moved 247 of them)
192a1f4  the tree builder clusters the sinks and builds   20.708      +13.6    +9.0     8,613.4
         its trunk of the strongest buffer; spare
         clusters along the scan ports' ways
=======  ===============================================  ==========  =======  =======  =========

The split of the folded base chose the first change: 60% of the flip-flop
cycles of the walk were clocked and 16% carried a new value, and the ranks on
gates enabled by ``advance`` alone were clocked in 93% of the cycles. The
change met the target at once (-15.8%). The layout at 2eb6632 was made with the
pin placer's own pins, which moved 247 of release 1.2's pins, so 932b428 draws
them from a table. With those pins the tree read 364 ps at its latest register,
and 192a1f4 mends it (below). Three further changes that the rank table
points to were not needed and not made: the keep bit to the accumulator in
place of the clearing contribution, gates on the column geometry's local copies
of the configuration, and gates on the sequencer's slot fields, which are
clocked in every cycle and never change over the walk.

Power
-----

From sign-off's power check at TT, over the walk windows of ``doc/power.rst``,
on release 1.2, on the folded base (run 12) and on this layout. Macro power
rests on the typical-only SRAM views and is an estimate. Release 1.2 had no
figure over the walks, so its layout was rebuilt from 12ae5d3 (``make gds
eco-metal eco-synth``, 8 threads) and measured with the same check and windows:
its whole-run power, 71.060 mW, equals run 11's, and the windows hold because
the function, the bench and the workload's 19,243 cycles are the same. The
configurations of that measurement were written beside the rebuild, outside
the repository; each is release 1.2's ``signoff/bp_slice-saturation.toml``
with the ``[power]`` section of this release's walk configuration, the bench
run named in release 1.2's form::

    include = "signoff/bp_slice-saturation.toml"

    [power]
    workload = "test=workload,cases=cases"
    from_ns = 2185.75
    to_ns = 19882.75

=========================================  ===========  ===========  ===========  =========  ========
Figure                                     Release 1.2  Folded base  Release 1.3  Against    Against
                                                                                  the base   1.2
=========================================  ===========  ===========  ===========  =========  ========
workload walk, standard cells (mW)         24.643       24.723       20.708       -16.2%     -16.0%
workload walk, energy per update (pJ)      6.654        6.676        5.592        -16.2%     -16.0%
``twotiles`` walk, standard cells (mW)     22.663       22.749       16.807       -26.1%     -25.8%
``twotiles`` walk, energy per update (pJ)  7.696        7.725        5.707        -26.1%     -25.8%
whole run, all (mW)                        71.060       71.149       65.548       -7.9%      -7.8%
whole run, macros (mW, estimate)           48.897       48.894       48.899       0.0%       0.0%
whole run, standard cells (mW)             22.163       22.255       16.649       -25.2%     -24.9%
=========================================  ===========  ===========  ===========  =========  ========

The target is at most 5.675 pJ per update, 15% below 6.676 pJ. Release 1.3
gives 5.592 pJ. Over the workload's walk:

======================  ===========  ===========
Unit (mW)               Folded base  Release 1.3
======================  ===========  ===========
lanes                   11.993       9.219
clock tree              4.873        4.384
``u_colgeom``           2.890        2.216
other                   1.853        1.820
``u_accum``             1.491        1.385
``u_xbar``              0.544        0.447
hold buffers            0.295        0.453
``u_seq``               0.289        0.281
spares                  0.230        0.241
``u_loader``            0.220        0.219
======================  ===========  ===========

The flip-flops are clocked in 46.4% of the walk's flip-flop cycles, against
60.4% on the folded base, and carry a new value in 12.6% (15.7%). The clock
tree of release 1.3 has 143 gates on ``clk`` (84) and 515 buffers below them
(462), which draw 2.57 mW (3.24 mW). SRAM selects over the workload's walk:

=====================  ===========  ===========
Bank kind, per update  Folded base  Release 1.3
=====================  ===========  ===========
row banks (8)          0.9974       0.9974
accumulator banks (2)  0.2618       0.2422
=====================  ===========  ===========

Stalled cycles no longer select an accumulator bank: over the walk it is read
7,680 times (each walked column once, but for the first view of the tile,
which writes without reading) and written 8,192 times, 1,285 selects fewer
than on the folded base, the stalled cycles of the walk. The row banks were
selected only for granted requests and loader writes, and are unchanged.

Leakage, Vt mix, drop
---------------------

========================================  ================  ================  ================
Figure                                    Release 1.2       Folded base       Release 1.3
========================================  ================  ================  ================
leakage at TT before recovery             not reported      74.03 uW          73.59 uW
(setup at SS, hold at FF)                                   (+34.4, +5.2 ps)  (+42.2, +5.9 ps)
leakage at TT after recovery              58.97 uW          56.84 uW          57.18 uW
(setup at SS, hold at FF)                 (+7.0, +10.0 ps)  (+8.1, +8.8 ps)   (+13.6, +9.0 ps)
setup at SS, hold at FF (sign-off)        +7.0, +10.0 ps    +8.1, +8.8 ps     +13.6, +9.0 ps
placed cells, of them spares              54,261, 1,240     54,616, 1,488     56,279, 1,581
synthesized cells                         47,478            47,478            47,679
cell area (um2)                           8,441.5           8,463.9           8,613.4
Vt mix, SLVT and RVT                      6.1%, 31.0%       5.6%, 31.0%       5.5%, 31.0%
static drop at the workload, VDD and VSS  1.53%, 1.29%      1.53%, 1.30%      1.53%, 1.29%
power at the dense activity               75.08 mW          75.15 mW          74.30 mW
static drop at the dense activity,        1.56%, 1.32%      1.56%, 1.32%      1.56%, 1.31%
VDD and VSS
========================================  ================  ================  ================

Release 1.2 is a metal ECO on release 1.1, whose recovery stage ran before the
ECO, and its leakage before recovery was not reported at the workload activity.
Its leakage after recovery, slack, Vt mix, area and drop at the workload are
run 11's; its placed cells, and its power and drop at the dense activity, are
from the rebuild of 12ae5d3 named above, with the dense case of this release
and its window (``--only power,ir``). The folded base's are run 12's.

Clock tree and spares
---------------------

================================  ==================  ======================  ======================
Figure                            Release 1.2         Folded base             Release 1.3
================================  ==================  ======================  ======================
insertion at the latest register  349 ps              353.3 ps (over 350)     348 ps
mean insertion, skew              333 ps, 34 ps       338.5 ps, 31.7 ps       332 ps, 39 ps
cells on a branch                 not recorded        8 (46 sinks: 9)         7 (187 sinks: 8)
clock gates on ``clk``            84                  84                      143
hold buffers                      3,232               3,285                   4,552
spare clusters, cells             40, 1,240 (50 in    48, 1,488               51, 1,581
                                  use)
farthest cell from a cluster      22.3 um             21.1 um                 23.6 um
================================  ==================  ======================  ======================

Release 1.2's tree and spares are release 1.1's (run 11); its gates and hold
buffers are counted on the rebuild of 12ae5d3.

The tree of the gated design, with the pin placer's pins, had seven cells on
its branches and read 323 ps. With release 1.2's pins, whose ``clk`` pin lies
at x = 56.0 um, it read 364 ps, with eight cells on most branches and a
``BUFx6f`` in its first or second trunk level. Five forms of the tree builder's
options were built from one placement, and two were laid out. Sink clustering
(30 sinks within 60 um) and a trunk of ``BUFx16f`` alone brought it to seven
cells. Each change of the placement moved the tree by several picoseconds, so
the tree is 2 ps inside the plan's 350 ps and 1 ps inside its 40 ps of skew.

The stall's load
----------------

The stall reaches 76 clock-gate enables, against 20 on the folded base, with no
stage added to its path. ``make report-endpoints`` gives the worst setup at SS
of the gate enables in mode ``func`` on sign-off's extraction: +31.3 ps on the
folded base (``gen_lane[2].u_lane.u_back_gate``), and +20.2 ps on release 1.3
(``u_colgeom.gen_tag[14].u_stage_gate``), inside the budget that the folded
base left. The hold of each class of endpoint at FF, in both modes:

==========================  ===========  ==========  ===========  ==========
Endpoint class              Base, func   1.3, func   Base, shift  1.3, shift
                            (ps)         (ps)        (ps)         (ps)
==========================  ===========  ==========  ===========  ==========
data inputs of flip-flops   +10.9        +11.6       +17.5        +14.3
scan inputs of flip-flops   +8.8         +9.0        +11.7        +10.4
spare flip-flops            +10.1        +10.1       +10.1        +10.1
clock-gate enables          +33.8        +36.4       +33.7        +36.9
SRAM inputs                 +18.5        +12.9       +39.3        +28.6
output ports                +51.1        +59.6       +49.8        +60.5
==========================  ===========  ==========  ===========  ==========

Every class keeps at least 5 ps. The scan inputs are the closest, as before.

Verdicts
--------

``make signoff SIGNOFF_ARGS=--record`` (summary)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  design       14 of 14 items passed, 31 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 42 s
    PASS  bench        16 of 16 items passed, 96 s
    PASS  equiv        6 of 6 items passed, 107 s
    PASS  placement    4 of 4 items passed, 130 s
    PASS  coverage     4 of 4 items passed, 130 s
    PASS  crossings    8 of 8 items passed, 172 s
    PASS  parasitics   3 of 3 items passed, 198 s
    PASS  electrical   13 of 13 items passed, 198 s
    PASS  slack        39 of 39 items passed, 203 s
    PASS  corners      11 of 11 items passed, 204 s
    PASS  grid         7 of 7 items passed, 244 s
    PASS  lvs          7 of 7 items passed, 256 s
    PASS  macros       11 of 11 items passed, 416 s
    PASS  gatesim      24 of 24 items passed, 432 s
    PASS  power        4 of 4 items passed, 512 s
    PASS  routing      6 of 6 items passed, 524 s
    PASS  exceptions   3 of 3 items passed, 546 s
    PASS  constrained  19 of 19 items passed, 547 s
    PASS  clocks       16 of 16 items passed, 547 s
    PASS  sdc          23 of 23 items passed, 547 s
    PASS  drc          3 of 3 items passed, 564 s
    PASS  mutants      2 of 2 items passed, 618 s
    PASS  ir           2 of 2 items passed, 655 s
    PASS  rtl          7 of 7 items passed, 848 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS views
    PASS check-pins
        pins: PASS, the 373 signal pins of build/bp_slice/6_final.def equal flow/pins.tsv in layer, place and size
    PASS test-check-pins
    PASS check-scan
        scan shift: PASS, 9 chains (1 x 116, 7 x 1153, 1 x 1154 flops) shifted 1254 bits unchanged, netlist of build/bp_slice/6_final.def
    PASS check-xprop
        four-state reset: PASS, no control output unknown after power-up or after rst_n in conflict 20 at 1819.100 ns, RTL of rtl
    PASS check-vt
        Vt mix: PASS, SLVT 5.5% (at most 35%), RVT 31.0% (at least 30%) (56279 cells of 6_final.def)
    PASS check-clock
        clock tree: PASS, clk 332/348 ps mean/max, skew 39 ps; hclk 118/120 ps mean/max, skew 4 ps (targets 350 and 40 ps at SS, SPEF 6_final.spef, 6_final.def)
    PASS check-spares
        spares: PASS, 51 clusters, 1581 cells (inv 255, buf 153, nand2 204, nor2 204, ao22 153, oa22 102, xor2 51, xnor2 51, dff 204, tiehi 51, tielo 153), 0 in use and 1581 free, farthest cell 23.6 um from a cluster centre
    PASS report-leakage
        leakage: PASS, 57.175 uW standard-cell leakage at TT, setup +13.6 ps at SS, hold +9.0 ps at FF (func mode, propagated clocks, parasitics extracted from 6_final.def, workload activity of build/signoff/bp_slice)
    PASS check-views
        views: PASS, func at ss, setup +13.6 ps, hold +31.0 ps (sign-off +13.6 and +31.0 ps), nets without parasitics 0, unconstrained endpoints 0
        views: PASS, func at ff, setup +60.1 ps, hold +9.0 ps (sign-off +60.1 and +9.0 ps), nets without parasitics 0, unconstrained endpoints 0
        views: PASS, shift at ss, setup +797.8 ps, hold +31.0 ps (sign-off +797.8 and +31.0 ps), nets without parasitics 0, unconstrained endpoints 0
        views: PASS, shift at ff, setup +903.8 ps, hold +9.0 ps (sign-off +903.8 and +9.0 ps), nets without parasitics 0, unconstrained endpoints 0
        port arcs: PASS, ss, 386 setup, 382 hold, 350 clock to output values of bp_slice_ss.lib, worst -0.000 ps on s_ahb_haddr[6] setup rise, tolerance 0.5 ps, 7 arcs not compared (combinational, max_clock_tree_path, min_clock_tree_path)
        port arcs: PASS, tt, 386 setup, 382 hold, 350 clock to output values of bp_slice_tt.lib, worst +0.001 ps on s_proj_tdata[80] setup rise, tolerance 0.5 ps, 7 arcs not compared (combinational, max_clock_tree_path, min_clock_tree_path)
        port arcs: PASS, ff, 386 setup, 382 hold, 350 clock to output values of bp_slice_ff.lib, worst -0.000 ps on s_ahb_hwdata[31] setup fall, tolerance 0.5 ps, 7 arcs not compared (combinational, max_clock_tree_path, min_clock_tree_path)
    PASS test-check-views
    PASS check-abstract
        abstract: PASS, bp_slice.lef leaves the keep-out (202.448 137.540 227.448 162.540 um) open on M1 to M7 and obstructs the rest of the outline there, block shapes inside it (M9 6, M8 4, V8 392) all obstructed or pins, layout 6_final.def
    PASS report-endpoints
    PASS eco-metal
    PASS eco-check-spares
        spares: PASS, 51 clusters, 1581 cells (inv 255, buf 153, nand2 204, nor2 204, ao22 153, oa22 102, xor2 51, xnor2 51, dff 204, tiehi 51, tielo 153), 4 in use and 1577 free, farthest cell 23.6 um from a cluster centre
    PASS equiv-eco
    PASS test-eco-refusals
    PASS power-walks
        power split: PASS, build/power/walk_split.rst: standard cells 20.708 mW, 5.592 pJ per update over the walk of workload, 2185.75 to 19882.75 ns
        power split: PASS, build/power/twotiles_split.rst: standard cells 16.807 mW, 5.707 pJ per update over the walk of twotiles, 1929.75 to 13056.75 ns
        power split: PASS, build/power/bp_slice_whole_split.rst: standard cells 16.649 mW, 5.879 pJ per update over the whole run workload, 23143.37 ns
    PASS power-dense
    own checks: 19 passed, 0 failed

``signoff run signoff/bp_slice.toml --release`` (11 minutes, alone on the
machine)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 25 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 40 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 80 s
    PASS  grid         7 of 7 items passed, 107 s
    PASS  bench        16 of 16 items passed, 118 s
    PASS  coverage     4 of 4 items passed, 121 s
    PASS  placement    4 of 4 items passed, 162 s
    PASS  lvs          7 of 7 items passed, 192 s
    PASS  parasitics   3 of 3 items passed, 197 s
    PASS  electrical   13 of 13 items passed, 198 s
    PASS  slack        39 of 39 items passed, 199 s
    PASS  corners      11 of 11 items passed, 199 s
    PASS  crossings    8 of 8 items passed, 245 s
    PASS  macros       11 of 11 items passed, 278 s
    PASS  gatesim      24 of 24 items passed, 453 s
    PASS  power        4 of 4 items passed, 463 s
    PASS  drc          3 of 3 items passed, 531 s
    PASS  routing      6 of 6 items passed, 548 s
    PASS  exceptions   3 of 3 items passed, 569 s
    PASS  constrained  19 of 19 items passed, 569 s
    PASS  clocks       16 of 16 items passed, 569 s
    PASS  sdc          23 of 23 items passed, 569 s
    PASS  mutants      2 of 2 items passed, 584 s
    PASS  rtl          7 of 7 items passed, 630 s
    PASS  ir           2 of 2 items passed, 645 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What was not run
----------------

The mutant survivor ``u_seq.gen_stage[1].phase_q[1]`` stuck at 0 (control,
19 of 20 caught) is equivalent at four lanes: the phase of a column counts to
1, and the bit is 1 only in a cycle in which the stage holds no valid column.
No run or assertion can tell it apart, and it is listed here and in the README.
After this run, ``make check-mutant-equiv`` was added and run on the same RTL:
a proof by PDR that the sequencer's outputs equal the RTL's in every cycle from
power-up with every register at 0, ``tag_phase`` whenever ``tag_valid`` is 1
(``tests/cases/mutant_equiv``). It passed in 6 seconds, and failed with a trace
on the bad input, bit 0 of the same count stuck at 0. The step from the
sequencer to the accumulator is read in the RTL, not proved: a proof over both
units ran for 20 minutes and did not finish.
The layouts at 932b428 were not signed off, because their tree missed the plan.
