Run 11: release 1.2, with views that agree with sign-off
========================================================

Commit 12ae5d3, from a clean checkout with ``build/`` empty, 8 threads, on a
machine with nothing else running. First ``make signoff SIGNOFF_ARGS=--record``
in one call (59 minutes), which built release 1.1, made the saturation flag as
a metal-only ECO on it, signed off both and ran the project's own checks on
both. Then ``signoff run signoff/bp_slice-saturation.toml --release`` on the
same build, and ``make test-check-views``.

This run repeats run 10 after the one own check that failed there, the
read-back of release 1.2's views, was mended. Nothing that makes a layout
changed since run 10, and both layouts came out the same: ``--record`` wrote
the same 30 figures into ``signoff.csv`` that run 10 had written, and ``make
eco-taps`` wrote the same rows as the tap table of ``10_release_1_2.rst``.

Changes since run 10
--------------------

=======  ================================================================
Commit   Change
=======  ================================================================
0f42085  one view SDC for each mode and corner, written in a session with
         that corner alone, whose port budgets count from the register that
         sign-off takes at that corner
12ae5d3  in mode ``shift``, the view's case analysis on the flip-flops' scan
         enable pins is set as the constraints are read, before the port
         budgets measure the mean clock arrival; the read-back tolerance is
         1.0 ps in both modes; ``test-check-views`` gains the old shift form as
         a bad input
=======  ================================================================

The views read-back
-------------------

``check-views`` and ``eco-check-views`` read the hand-off netlist, SPEF, SDC
and the kit's Liberty in a fresh timer session for each mode at SS and FF, and
hold the worst setup and hold to sign-off's figures of the same layout. Three
forms of the view constraints were tried:

1. Run 10 (d870450): one SDC for each mode, whose port budgets counted from the
   register nearest the mean arrival over SS, TT and FF together. Release 1.2
   read hold at SS 1.9 ps from sign-off in ``func`` and 3.3 ps in ``shift``,
   over the tolerances of 1.0 and 3.0 ps then in force.
2. 0f42085: one SDC for each mode and corner. ``func`` then agreed at every
   corner, and ``shift`` at SS still read 2.1 ps (release 1.1) and 3.4 ps
   (release 1.2) more hold slack than sign-off, on the input port path
   ``s_proj_tdata[56]`` into ``u_loader.lower_rows[56]``.
3. 12ae5d3. The shift view holds the flip-flops' ``SE`` pins at 1 rather than
   the ``scan_en`` port, because OpenSTA passes no clock edge through a clock
   gate whose test enable is held at 1. Until this commit the case was moved
   from the port to the pins only after the constraints had been read, so the
   port budgets had measured the mean clock arrival without the gated
   registers, which sign-off's timing of the mode includes. On release 1.1 the
   old form took ``spare_c04_dff_0`` and ``u_loader.pending[15]`` as reference
   registers at SS, where sign-off's constraints as read name
   ``u_accum.drain_column[1]`` and ``u_bridge.hrdata[12]``. The view now names
   the same two.

In this run (``make signoff`` summary)::

    views: PASS, func at ss, setup +15.2 ps, hold +23.2 ps (sign-off +15.2 and +23.2 ps), nets without parasitics 0, unconstrained endpoints 0
    views: PASS, func at ff, setup +60.7 ps, hold +10.5 ps (sign-off +60.7 and +10.5 ps), nets without parasitics 0, unconstrained endpoints 0
    views: PASS, shift at ss, setup +789.4 ps, hold +23.2 ps (sign-off +789.4 and +23.2 ps), nets without parasitics 0, unconstrained endpoints 0
    views: PASS, shift at ff, setup +899.4 ps, hold +10.5 ps (sign-off +899.4 and +10.5 ps), nets without parasitics 0, unconstrained endpoints 0

and for release 1.2 (``eco-check-views``)::

    views: PASS, func at ss, setup +7.0 ps, hold +21.9 ps (sign-off +7.0 and +21.9 ps), nets without parasitics 0, unconstrained endpoints 0
    views: PASS, func at ff, setup +60.7 ps, hold +10.0 ps (sign-off +60.7 and +10.0 ps), nets without parasitics 0, unconstrained endpoints 0
    views: PASS, shift at ss, setup +789.4 ps, hold +21.9 ps (sign-off +789.4 and +21.9 ps), nets without parasitics 0, unconstrained endpoints 0
    views: PASS, shift at ff, setup +899.4 ps, hold +10.0 ps (sign-off +899.4 and +10.0 ps), nets without parasitics 0, unconstrained endpoints 0

``make test-check-views`` on the same build::

    views check fails on constraints without port budgets as expected
    views check fails on the flow's SPEF as expected
    views check fails on shift budgets measured with the port held as expected
    views check fails on a partial sign-off run as expected
    views check fails on a run of another layout as expected

The shift constraints of the old form read hold at SS +25.3 ps against
sign-off's +23.2 ps on release 1.1, 2.1 ps apart, over the 1.0 ps tolerance.

Results
-------

``make signoff SIGNOFF_ARGS=--record`` (the end of its summary)::

    SIGNOFF PASS bp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bp_slice-saturation: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own checks: 21 passed, 0 failed

Release 1.1: views with the Vt and leakage report, scan shift (9 chains, 1,246
bits), four-state reset, Vt mix, clock tree (clk 333/349 ps, skew 34 ps),
spares (0 in use, 1,240 free, farthest cell 22.3 um), leakage at the workload
(58.963 uW, +15.2 ps, +10.5 ps) and the views read back. Release 1.2: views,
scan shift, Vt mix (6.1% SLVT, 31.0% RVT), clock tree, spares (50 in use,
1,190 free) with the failure on the layout without the patch, leakage
(58.971 uW, +7.0 ps, +10.0 ps), cell count (+21 cells, +13 registers), the
four-state reset check of the patched RTL and its failure without the flag's
reset, the views read back, the abstract equal to release 1.1's, the tap table,
and the seven refused patches.

``signoff run signoff/bp_slice-saturation.toml --release`` (19 minutes, alone; lines of the summary)::

    PASS  equiv        6 of 6 items passed, 197 s
    PASS  slack        39 of 39 items passed, 231 s
    PASS  frozen       8 of 8 items passed, 260 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bp_slice-saturation: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures against release 1.1
---------------------------

Release 1.1 is the sign-off run of ``bp_slice`` and release 1.2 that of
``bp_slice-saturation``, both in this run. The leakage is the Vt and leakage
report of each layout's views, at TT with the workload activity of its own run,
after Vt recovery. Each figure equals run 10's.

============================  ===================  ===================
Figure                        Release 1.1          Release 1.2
============================  ===================  ===================
Setup at SS, func             +15.2 ps             +7.0 ps
Setup at SS, shift            +789.4 ps            +789.4 ps
Hold at FF, func and shift    +10.5 ps             +10.0 ps
Hold at SS, func and shift    +23.2 ps             +21.9 ps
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
estimates. The tap table, with each tapped net's slack before and after, is
that of run 10 (``10_release_1_2.rst``, Tap timing): ``make eco-taps`` wrote
the same rows on this build.

Not checked, or open
--------------------

- The set in the cycle of a clearing write, and the parity comparison mutant,
  are judged by the design's assertions, not at the ports (as in run 10).
- The bench of the patched copy holds twelve runs, the sign-off command's
  limit (as in run 10).
- DRC still runs on the sign-off command's draw of 79 of the 391 windows.
- The views read-back compares worst slacks only; it does not compare the
  timing views' arcs with sign-off path by path.
