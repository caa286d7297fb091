Run 10: release 1.2
===================

Commit d870450, from a clean checkout with ``build/`` empty, 8 threads. First
``make signoff SIGNOFF_ARGS=--record``, which builds release 1.1, makes the
saturation flag as a metal-only ECO on it, signs off both and runs the
project's own checks on both, then
``signoff run signoff/bp_slice-saturation.toml --release`` on the same build.

``make signoff`` was called three times on that build. The first call, at
commit db95588, built the release and the ECO variant from the empty
``build/``, and then ran the two sign-off runs side by side. The kernel killed
both for memory about 13 minutes in, while CI, a development sign-off and a
mutant run took the machine beside them. The ECO's configuration then gained
its targets of no cell added, removed, resized or moved, and the patch's
testbench notes a paragraph (a7ae2a6). In the second call, with nothing else
running, the two runs together still took 42 of the 48 GB, and the kernel
killed the ECO's run. The script now runs the release's sign-off first and the
ECO's beside the release's views and checks (d870450), and the third call ran
so. Each call redid the patched copy and its synthesis, whose netlist came out
unchanged, and the sign-off script. Every stage of the layout and of the ECO
stood as the first call had built them.

Changes since release 1.1
-------------------------

=======  ================================================================
Commit   Change
=======  ================================================================
621ce35  STATUS.SATURATED and IRQ_ENABLE bit 2 in the specification
b7e7d24  the Vt and leakage report weighted by sign-off's workload activity
b673e3b  the hand-off views from sign-off's extraction, one make template for
         the release and a variant
3712805  the ECO stage takes the spare kinds from the flow settings
159bc62  the spare check judges a layout whose spares are partly in use
7a69d4c  the saturation flag as a function patch, its gates, the mapping onto
         spares and its sign-off configuration; the rehearsal retired
db95588  the ECO's nets on M2 to M5, the supply-only layers frozen, the two
         releases signed off side by side
a7ae2a6  the ECO's own targets of no changed cell
d870450  the two sign-off runs one after the other
=======  ================================================================

Findings of the review of release 1.1
-------------------------------------

*Hand-off parasitics* (b673e3b). The views now read sign-off's own extraction
of the layout (``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef`` of the
layout's full sign-off run), after checking that the run is a full one and
records the DEF's present hash. ``check-views`` holds its reading to sign-off's
figures within 1.0 ps in mode ``func`` and 3.0 ps in mode ``shift``, where the
port budgets of the single view SDC take one reference register for all
corners. It fails on the flow's own SPEF (4.3 ps off), on a partial run and on
a run of another layout. On the release 1.1 layout it read setup +15.2 ps at SS
where it read +10.9 ps before.

*Leakage activity* (b7e7d24). The report sources the activity that sign-off's
workload simulation wrote for the same layout, at TT, and names it. After
recovery it gives exactly sign-off's standard-cell figure (58.96 uW, against
54.16 uW at the timer's default activity). The database before recovery holds
the same instances and nets with other masters, and every one of its 225,261
pins finds its activity by name.

*Repeated tables* (3712805, b673e3b). The ECO stage builds its table of spare
masters from the spare mix of the flow settings, and the mapping script reads
the same list. The spare check keeps its own copy, so that it judges the
settings too. One make template writes the views of the release and of the
variant.

*The rehearsal* (7a69d4c). It is retired from ``make signoff``, with the reason
in the ECO procedure: the saturation flag exercises every part of the stage
that it did.

The change
----------

The function patch adds 13 registers. Synthesis of the patched copy with the
release's script and settings gives:

==========  ============  ============  ==========
Figure      Release 1.1   Patched copy  Difference
==========  ============  ============  ==========
cells       47,467        47,488        +21
registers   9,126         9,139         +13
area um2    18,025.8      18,026.2      +0.4
==========  ============  ============  ==========

The gates (``eco/saturation/gates.txt``) take 50 spares: 8 overflow gates at the
mux selects of the eight words, 13 flip-flops, and 29 gates for the capture
logic, the relay and the register block. The mapping is in the ECO procedure.
The stage connected them with 0 cells added, moved, resized or removed, and
the router left no violation.

Three layouts led to this one:

1. Taps on the address register's outputs for the read decode, and the flag's
   and enable's gates taken by the centre of their sources (in the hclk
   clusters, 20 to 30 um from the register block): setup -60.2 ps at SS on
   sign-off's extraction, with the write strobes of the table registers and
   the new enable register 20 to 60 ps late.
2. The read decode from nets of the read multiplexer, the reset folded into
   terms off the strobes' paths and the register block's gates placed at its
   registers: setup +7.9 ps at SS and hold +10.5 ps at FF on sign-off's
   extraction, but the frozen check found 28 changes on M6, V6 and M7.
3. The same change with the ECO's global route held to M2 to M5: the nets that
   the release routed partly on M6 and M7 lose those wires, and one via to M6
   is new. The frozen layers are the supply-only V7 to M9 since then.

Tap timing
----------

Setup slack at SS in mode ``func`` at the driver of each tapped net, on
sign-off's extraction of each layout (``make eco-taps``). The estimate is
release 1.1 with every tap's pin and route to its spare added as lumped load,
which the tap choice rested on.

==============  ====================================  ========  =============  ============  ===========  ============
Tapped net      Driver                                Route um  Load added fF  Slack 1.1 ps  Estimate ps  Slack 1.2 ps
==============  ====================================  ========  =============  ============  ===========  ============
u_accum._1095_  u_accum._3139_/Y                      17.5      4.43           28.6          14.1         7.0
u_accum._2503_  u_accum._4363_/Y                      20.5      4.94           33.7          28.6         27.6
u_accum._2562_  u_accum._4415_/Y                      17.2      3.90           34.5          21.7         25.9
u_regs._0175_   u_regs._1059_/Y                       16.7      3.81           38.4          30.3         30.6
u_accum._1883_  u_accum._3835_/Y                      16.9      4.31           39.7          27.7         32.2
u_accum._2505_  u_accum._4365_/Y                      21.4      5.09           44.1          38.5         36.8
u_accum._2564_  u_accum._4417_/Y                      14.4      3.42           48.8          34.9         38.2
u_accum._2697_  u_accum._4523_/Y                      27.5      6.15           49.9          33.9         35.2
u_accum._1942_  u_accum._3885_/Y                      12.3      3.05           50.8          39.2         36.6
u_accum._2694_  u_accum._4520_/Y                      25.9      5.88           56.8          42.8         40.5
u_accum._2377_  u_accum._4270_/Y                      3.9       1.61           60.1          53.5         51.8
u_regs._0178_   u_regs._1062_/Y                       16.6      3.79           61.1          52.5         55.7
u_accum._1941_  u_accum._3884_/Y                      15.0      3.52           80.9          66.6         67.0
u_accum._2222_  u_accum._4134_/Y                      3.0       1.45           81.3          76.3         74.5
net1177         rebuffer1177/Y                        36.0      6.61           84.8          71.7         74.7
u_accum._2644_  u_accum._4476_/Y                      16.4      4.23           90.9          80.5         71.2
u_accum._2642_  u_accum._4474_/Y                      17.1      4.35           95.0          83.6         70.4
u_accum._1600_  u_accum._3593_/Y                      13.3      3.24           95.8          83.8         84.1
u_accum._1601_  u_accum._3594_/Y                      12.8      3.14           115.5         106.8        108.4
u_regs._1003_   u_regs._1887_/Y                       44.8      8.14           167.7         123.1        51.8
u_regs._0939_   u_regs._1823_/Y                       15.8      3.09           173.2         118.4        122.0
u_regs._0938_   u_regs._1822_/Y                       15.1      2.98           173.2         118.4        122.0
u_regs._0945_   u_regs._1829_/Y                       23.6      4.47           184.7         162.9        160.5
u_regs._0153_   u_regs._1037_/Y                       40.3      7.45           192.4         168.6        173.8
net2169         rebuffer2169/Y                        29.7      5.53           200.6         194.9        183.1
net2307         rebuffer2307/Y                        88.7      16.86          296.9         280.1        280.8
u_regs._0450_   u_regs._1334_/Y                       72.4      12.91          457.4         387.2        369.2
_03165_         u_accum.count_odd$_SDFF_PP0_/QN       19.4      5.89           460.3         415.6        434.0
u_regs._0045_   u_regs.access_data[2]$_DFF_P_/QN      131.5     24.08          635.9         427.8        544.9
u_accum._0686_  u_accum.gathered_valid$_SDFF_PP0_/QN  13.3      3.41           785.5         757.7        766.8
==============  ====================================  ========  =============  ============  ===========  ============

==================  ================  ============
New register input  Net               Slack 1.2 ps
==================  ================  ============
spare_c34_dff_0/D   sat_overflow_5    7.0
spare_c37_dff_2/D   sat_overflow_3    36.7
spare_c38_dff_0/D   sat_overflow_2    38.2
spare_c38_dff_2/D   sat_overflow_4    44.3
spare_c38_dff_1/D   sat_overflow_0    53.6
spare_c32_dff_2/D   sat_overflow_7    70.4
spare_c38_dff_3/D   sat_overflow_1    88.0
spare_c37_dff_0/D   sat_overflow_6    103.1
spare_c07_dff_2/D   sat_enable_next   123.9
spare_c00_dff_1/D   sat_flag_next     160.5
spare_c32_dff_0/D   sat_set           359.7
spare_c37_dff_3/D   sat_count_odd     739.7
spare_c37_dff_1/D   sat_addend_valid  766.8
==================  ================  ============

The estimate came within about 5 ps of the layout for most taps, optimistic
by up to 12 ps where the route ran farther than the straight distance
(``u_accum._1095_``, ``_2642_``, ``_2644_``) and pessimistic where the tap's
branch is resistive enough to shield its load. The nets whose old load moved
onto a spare (``u_regs._1003_``, ``_0450_``) now reach their register through
one more gate, which the estimate does not count. Word 5's selects have no
inverter leaf, so both of its taps load the roots: the tap on
``u_accum._1095_`` cost 21.6 ps and gives the block's worst path, from
``u_accum.gen_phase[1].part[24]`` to ``spare_c34_dff_0`` (+7.0 ps). The
release's own worst paths, in the lanes, stay at +15.2 ps.

Results
-------

``make signoff SIGNOFF_ARGS=--record`` (third call, 96 minutes; the end of
its summary)::

    SIGNOFF PASS bp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bp_slice-saturation: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own checks: 20 passed, 1 failed

The own checks of release 1.1 passed: views (with the Vt and leakage report),
scan shift, four-state reset, Vt mix, clock tree, spares (0 in use), leakage
at the workload (58.963 uW, +15.2 ps, +10.5 ps) and the views read back. Those
of release 1.2 passed but one: views, scan shift (9 chains, 1,246 bits),
Vt mix (6.1% SLVT, 31.0% RVT), clock tree (clk 333/349 ps, skew 34 ps), spares
(50 in use, 1,190 free, farthest cell 22.3 um) with the failure on the layout
without the patch named, leakage (58.971 uW, +7.0 ps, +10.0 ps), cell count,
the four-state reset check of the patched RTL and its failure without the
flag's reset, the abstract equal to release 1.1's, the tap table, and the
seven refused patches.

``eco-check-views`` failed. The views of release 1.2 read hold at SS +23.8 ps
in mode ``func`` where sign-off reads +21.9 ps (1.9 ps apart, over the stated
1.0 ps), and +25.3 ps in mode ``shift`` against +21.9 ps (3.3 ps, over 3.0 ps),
on the input port ``s_proj_tdata[56]`` into ``u_loader.lower_rows[56]``. Setup
agrees to 0.1 ps and hold at FF to 0.5 ps. The view SDC takes one reference
register for the port budgets of all three corners, the one nearest the mean
arrival over SS, TT and FF (``u_colgeom.s12_pu[4]`` on release 1.2,
``u_colgeom.s12_step[1]`` on release 1.1), while sign-off takes the register
nearest the mean at each corner. On release 1.1 that put port paths 0.2 and
2.0 ps apart, and the tolerances were set from that layout alone. The miss is
left as it stands in this run.

After the run, commit 0f42085 wrote one view SDC for each mode and corner, each
in a session with its corner alone, so that its port budgets count from the
register that sign-off takes at that corner. On the build of this run, only
the twelve SDC files were written again (5 minutes), then ``check-views``,
``eco-check-views`` and ``test-check-views`` ran (12 minutes):

=====  ======  ===================  ===================
Mode   Corner  Release 1.1 hold     Release 1.2 hold
               views, sign-off      views, sign-off
=====  ======  ===================  ===================
func   SS      +23.2, +23.2         +21.9, +21.9
func   FF      +10.5, +10.5         +10.0, +10.0
shift  SS      +25.3, +23.2         +25.4, +21.9
shift  FF      +10.5, +10.5         +10.5, +10.0
=====  ======  ===================  ===================

Setup agreed to 0.1 ps in every case. ``check-views`` passes and
``eco-check-views`` still fails in mode ``shift`` at SS, 3.4 ps apart against
3.0 ps, on the same input port path. The shift view holds the scan enable pin
of each flip-flop at 1 rather than the port, so that OpenSTA passes the clock
through the clock gates, and its port budgets count from the mean arrival over
that set of clocked registers. The four failure cases of ``test-check-views``
still fail as they must.

``signoff run signoff/bp_slice-saturation.toml --release`` (26 minutes, beside
the last 47 minutes of ``make signoff``)::

    PASS  frozen       8 of 8 items passed
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bp_slice-saturation: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check gave cells added, removed, resized and moved 0, 0, 0 and 0,
and 110 nets rerouted. The goals are the throughput, the outline and the four
cell figures. Equivalence of the layout with the resynthesized patched RTL,
the RTL comparison, crossings, structure, gate-level simulation of the bench
on the synthesized and final netlists, both modes at every corner, DRC on the
draw of windows and LVS passed in both runs.

Figures against release 1.1
---------------------------

Release 1.1 is the sign-off run of ``bp_slice`` and release 1.2 that of
``bp_slice-saturation``, both in this run. The leakage is the Vt and leakage
report of each layout's views, at TT with the workload activity of its own run,
after Vt recovery.

============================  ===================  ===================
Figure                        Release 1.1          Release 1.2
============================  ===================  ===================
Setup at SS, func             +15.2 ps             +7.0 ps
Setup at SS, shift            +789.4 ps            +789.4 ps
Hold at FF, func and shift    +10.5 ps             +10.0 ps
Hold at SS, func              +23.2 ps             +21.9 ps
Cells added, removed          0, 0 (start)         0, 0
Cells resized, moved          0, 0 (start)         0, 0
Nets rerouted                 none                 110
Layers touched                none                 M1 to M7 and vias
                                                   V1 to V6; V7 to M9
                                                   unchanged
Wire on M2 to M5              293,604 um           295,005 um
Wire on M6 and M7             79,290 um            79,094 um
Spares in use                 0 of 1,240           50 of 1,240
Vt mix, SLVT and RVT          6.1% and 31.0%       6.1% and 31.0%
Leakage at TT, workload       58.96 uW             58.97 uW
Power at TT, workload         71.07 mW             71.06 mW
IR drop, VDD and VSS          1.53% and 1.29%      1.53% and 1.29%
Clock insertion, mean/max     333/349 ps           333/349 ps
Synthesized cells             47,457               47,478 (patched copy)
Timed endpoints               39,553               39,579
============================  ===================  ===================

Power, IR drop and leakage rest on the SRAMs' typical-only views and are
estimates. The release 1.2 abstract equals release 1.1's byte for byte. Its
Liberty has the same 1,132 arcs. The median arc moves by 0.04 ps at SS and
0.03 ps at FF, and the largest is the setup of ``rst_n`` at SS (394.1 to
404.9 ps), since the flag's logic taps two buffer nets of the compute reset.

Not checked, or open
--------------------

- The set in the cycle of a clearing write is reached by the race sweep of the
  bench run ``saturated``, but the ports cannot tell it from a set one cycle
  later, so the design's assertion ``saturated_set_wins`` judges it.
- The parity comparison mutant is caught by the design's assertion
  ``saturated_written`` in ``saturate``, not by a port-level check.
- The bench of the patched copy holds twelve runs, the sign-off command's
  limit, so ``gaps`` with seed 2 was dropped from it, and ``saturated`` drains
  with seed 2's back-pressure instead.
- The views of release 1.2 read hold in mode ``shift`` at SS 3.4 ps away from
  sign-off on one input port path, which fails ``eco-check-views`` (see
  Results).
- DRC still runs on the sign-off command's draw of 79 of the 391 windows.
