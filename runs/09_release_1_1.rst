Run 9: release 1.1
==================

Commit 74a149e, from a clean checkout with ``build/`` empty, 8 threads. First
``make signoff SIGNOFF_ARGS=--record`` (98 minutes), which builds the
release, its views and the metal-only ECO rehearsal and signs off both, then
``signoff run signoff/bp_slice.toml --release`` on the same build
(23 minutes). The final DEF equals, byte for byte, the one that the flow of
commit 8e77ff6 gave on 4 threads before this run, so the flow repeats exactly
across thread counts.

Changes since release 1.0
-------------------------

=======  ================================================================
Commit   Change
=======  ================================================================
4f4ddb0  clusters of spare cells inserted after the first global placement
8e77ff6  the clusters also cover the buffers beside the SRAM clock pins
6e10a31  the spare check, with two bad layouts, in CI and in ``make signoff``
f93ebfd  the bench run ``pause``, which catches both ``bp_lane`` mutants
74a149e  the Vt and leakage report reads as sign-off reads a layout
3dfef1b  the metal-only ECO stage, its rehearsal and its configuration
=======  ================================================================

Findings of the review of release 1.0
-------------------------------------

Two mutants survived while the testbench notes named the stimulus that shows
them (commit f93ebfd). A register-level cycle model at four lanes now gives the
cycle count to the last voxel beat and every edge of ``s_proj_tready``, and the
new run ``pause`` checks both against it on a tile with a row step of 0.62 to
0.70 rows and one late view. Applied by hand to a copy of the sources, each
mutant fails ``pause`` alone (5,852 cycles where the model gives 5,853, and
``s_proj_tready`` off in 127 cycles). The mutation check catches 30 of 30 in
the draw over all modules (28 before) and 20 of 20 in control logic. The bench
holds twelve runs, 11.2 s together in Verilator. The testbench notes give the
mechanism.

The Vt and leakage report and the recovery stage read one database two ways
(commit 74a149e). On the database before recovery of release 1.0 the report
gave +39.2 ps and 77.8 uW, and the stage +28.4 ps and 74.2 uW. Each reading was
repeated with one setting changed at a time, in timer sessions of one thread
each on the same DEF and Liberty files:

==============  ========  ============  ========  ===================  ==========  ==========
Reading         Timer     Constraints   Corners   Parasitics           Setup (ps)  Leak (uW)
==============  ========  ============  ========  ===================  ==========  ==========
stage           router    ``flow.sdc``  together  flow's SPEF          +28.4       74.20
                router    ``func.sdc``  together  flow's SPEF          +37.1       74.20
                router    ``func.sdc``  alone     flow's SPEF          +37.1       74.20
                OpenROAD  ``flow.sdc``  alone     flow's SPEF          +32.2       74.14
report, before  OpenROAD  ``func.sdc``  alone     flow's SPEF          +39.2       77.80
                OpenROAD  ``func.sdc``  together  flow's SPEF          +39.2       77.80
                OpenROAD  ``func.sdc``  alone     placement estimate   +25.3       not read
                router    ``func.sdc``  alone     OpenROAD extraction  +44.1       not read
report, now     OpenROAD  ``func.sdc``  alone     OpenROAD extraction  +44.6       77.80
==============  ========  ============  ========  ===================  ==========  ==========

The leakage differs by mode alone. ``func.sdc`` holds ``scan_en`` and
``test_mode`` at 0, and OpenROAD weights the leakage of each cell by the
probability of its input states with these constants in place. A comparison
cell by cell finds 350 cells that change, adding 3.66 uW, all in the fan-out of
``scan_en`` (346) or ``test_mode`` (4). 321 of them are SLVT buffers and
inverters, which leak about twice their average in the held state. The router's
timer gives 74.20 uW under ``func.sdc`` too, so it does not apply the constants
to leakage. Recovery moves 319 of the 350 cells to RVT, which is why the two
readings agree after it.

Most of the setup difference is the mode as well. ``flow.sdc`` leaves
``test_mode`` free so that the layout also repairs the shift paths, and the
stage's worst path runs from ``test_mode`` to ``s_proj_tready``. In ``func``
that path is not timed. The rest is the timer: on one AO332 arc
(``u_colgeom._11913_``, from B2) the router's timer reads 84.6 ps where OpenROAD
reads 68.1 ps with the same slew, load and tables. Why was not traced. The
flow's SPEF holds 58.10 pF of net capacitance against 53.13 pF from OpenROAD's
extraction, which cost the old report 5.3 ps.

The report now times each corner in a session of its own, in mode ``func``
with ``constraints/func.sdc`` and with parasitics extracted from each DEF, and
names what it read. On ``6_final`` its extraction equals sign-off's and its
slack equals sign-off's ``func`` figures. The recovery stage was left as it is,
because a change to what it decides would change the layout, so its own
figures before recovery stay below the report's. The README, the integration
notes and the report give the report's reading. The leakage still weights the
states by the timer's default activity, where sign-off's power check uses the
simulated workload (57.7 uW after recovery in release 1.0).

``make signoff``
----------------

The release::

    SIGNOFF PASS bp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    scan shift: PASS, 9 chains (1 x 112, 8 x 1146 flops) shifted 1246 bits unchanged, netlist of build/bp_slice/6_final.def
    four-state reset: PASS, no control output unknown after power-up or after rst_n in conflict 20 at 1765.100 ns, RTL of rtl
    Vt mix: PASS, SLVT 6.1% (at most 35%), RVT 31.0% (at least 30%) (54261 cells of 6_final.def)
    clock tree: PASS, clk 333/349 ps mean/max, skew 34 ps; hclk 116/119 ps mean/max, skew 5 ps (targets 350 and 40 ps at SS, SPEF 6_final.spef, 6_final.def)
    spares: PASS, 40 clusters, 1240 cells (inv 200, buf 120, nand2 160, nor2 160, ao22 120, oa22 80, xor2 40, xnor2 40, dff 160, tiehi 40, tielo 120), farthest cell 22.3 um from a cluster centre
    leakage: PASS, 54.155 uW standard-cell leakage at TT, setup +15.2 ps at SS, hold +10.5 ps at FF (func mode, propagated clocks, parasitics extracted from 6_final.def)
    views: PASS, func at ss, setup +10.9 ps, hold +25.4 ps, nets without parasitics 0, unconstrained endpoints 0
    views: PASS, func at ff, setup +60.6 ps, hold +10.4 ps, nets without parasitics 0, unconstrained endpoints 0
    views: PASS, shift at ss, setup +784.7 ps, hold +28.3 ps, nets without parasitics 0, unconstrained endpoints 0
    views: PASS, shift at ff, setup +899.4 ps, hold +10.4 ps, nets without parasitics 0, unconstrained endpoints 0

The rehearsal::

    SIGNOFF PASS bp_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    no_driver: refused as expected
    not_spare: refused as expected
    open_input: refused as expected
    output_move: refused as expected
    spare_in_use: refused as expected
    two_drivers: refused as expected
    unknown_pin: refused as expected
    own checks: 8 passed, 0 failed

``signoff run --release``
-------------------------

The release run, on the same build::

    PASS  slack        39 of 39 items passed, 414 s
    PASS  clocks       16 of 16 items passed, 1186 s
    PASS  drc          3 of 3 items passed, 1311 s
    PASS  ir           2 of 2 items passed, 1335 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check found the release run's figures within 2% of those that
``make signoff`` had just written.

Sign-off's worst slack of each mode and corner:

======  ======  ==========  =========
Mode    Corner  Setup (ps)  Hold (ps)
======  ======  ==========  =========
func    SS      +15.2       +23.2
func    TT      +46.2       +15.8
func    FF      +60.7       +10.5
shift   SS      +789.4      +23.2
shift   TT      +859.9      +15.8
shift   FF      +899.4      +10.5
======  ======  ==========  =========

Metal-only ECO rehearsal
------------------------

``eco/rehearsal.eco`` puts ``spare_c04_buf_2`` in series on ``u_bridge._099_``
(``hclk``, south-west), ``spare_c30_buf_0`` on ``gen_lane[0].u_lane._01303_``
(``clk``, north-east), and the pair ``spare_c19_inv_4`` and ``spare_c19_inv_3``
on ``gen_lane[3].u_lane._01465_`` (``clk``, centre). Each spare is the nearest
free one of its kind, 7.6 to 10.6 um from its net. The stage took 38 seconds.

The whole sign-off of the variant (``bp_slice-eco``) passed, with the same
limits as the release and the frozen check against the release's final DEF:

=============================================  ===========================
Figure                                         Rehearsal
=============================================  ===========================
Cells added, removed, resized, moved           0, 0, 0, 0 (frozen check)
Nets rerouted                                  10: three original nets,
                                               four new nets, three tie
                                               nets (frozen check)
Base layers, outline, pins, pin order          unchanged (frozen check)
Wires and vias of M6, V6, M7, V7, M8, V8, M9   unchanged (frozen check)
Layers of the rerouted nets                    M1 to M5
Router violations                              0 (stage report)
Setup at SS and hold at FF, sign-off           +15.2 ps and +10.5 ps, as
                                               the release
=============================================  ===========================

A comparison of the two DEFs finds only the ten rerouted nets changed. Their
wiring went from M1 to M3 (153 segments) to M1 to M5 (213 segments), where the
new nets climb to M4 and M5 to reach their spares. The variant's LEF abstract
equals the release's.

The stage's own timing, at the driver of each original net, on the release's
and the variant's extracted parasitics:

==================================  ======  =============  ==========  ==========
Net                                 Domain  Change         Setup (ps)  Hold (ps)
==================================  ======  =============  ==========  ==========
``u_bridge._099_``                  hclk    buffer         +1748.9 to  +55.8 to
                                                           +1691.8     +77.0
``gen_lane[0].u_lane._01303_``      clk     buffer         +649.4 to   +99.0 to
                                                           +606.1      +117.2
``gen_lane[3].u_lane._01465_``      clk     inverter pair  +698.8 to   +69.9 to
                                                           +658.4      +85.2
==================================  ======  =============  ==========  ==========

Before the clean run the same patch was applied to the identical layout of
commit 8e77ff6, and a whole sign-off of that variant passed every check but
``record``, which had no row for ``bp_slice-eco`` yet. ``runs/signoff.csv``
now holds the figures of both configurations.

Release 1.0 against 1.1
-----------------------

=====================================  ===================  ===================
Figure                                 1.0 (run 7)          1.1 (run 9)
=====================================  ===================  ===================
Standard cells                         52,836               54,261
Of which spare cells                   0                    1,240
Cell area (um2)                        8,251                8,441
Setup at SS, ``func``, sign-off        +16.1 ps             +15.2 ps
Hold at FF, sign-off                   +10.5 ps             +10.5 ps
Setup at SS, ``shift``, sign-off       +786.7 ps            +789.4 ps
SLVT and RVT shares                    6.3% and 31.0%       6.1% and 31.0%
Leakage at TT before recovery          77.8 uW (+44.6 ps)   73.9 uW (+43.4 ps)
Leakage at TT after recovery           53.1 uW (+16.1 ps)   54.2 uW (+15.2 ps)
Power at the workload (estimate)       70.5 mW              71.1 mW
IR drop, VDD and VSS (estimate)        1.53% and 1.29%      1.53% and 1.29%
Clock insertion at SS, mean and max    324 and 339 ps       333 and 349 ps
Clock skew at SS                       28 ps                34 ps
Scan chains                            8 x 1,127, 1 x 104   8 x 1,146, 1 x 112
=====================================  ===================  ===================

The leakage of release 1.0 is the report's new reading of its layout, with the
setup slack at SS beside it. After recovery the leakage rose by 1.1 uW. The
spares are RVT cells, and all 16,821 RVT cells of release 1.1, the spares among
them, leak 3.5 uW together. The worst setup path at SS is now a lane multiplier
(``gen_lane[1].u_lane.across_fraction_row_rest[1]`` to ``row_product_a[31]``),
and the worst hold path at FF is the scan hop from the spare flip-flop
``spare_c04_dff_1`` to ``u_bridge.hrdata[18]``. The worst ``shift`` path is
still the acknowledge crossing into the bridge.

Not checked
-----------

DRC ran on the command's draw of 79 of the 391 windows of 10 um. Two further
draws on the release GDS (``signoff run signoff/bp_slice.toml --only drc
--seed 2`` and ``--seed 3``, each with its own ``--out``) also passed, with no
judged marker. How far the three draws overlap was not counted. The SRAMs have
no layout, and their timing and power views are typical only. No top level was
timed with the block's views. The ECO stage was run on a patch that keeps the
function. A change of function, with its RTL patch synthesized again, was not
tried.
