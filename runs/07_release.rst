Run 7: release 1.0
==================

Commit 954d5c7, from a clean checkout with ``build/`` empty, 8 threads. First
``make signoff SIGNOFF_ARGS=--record`` (57 minutes), then
``signoff run signoff/bp_slice.toml --release`` on the same build
(20 minutes). The layout equals that of run 6 byte for byte
(``6_final.def``), so the figures, paths and reports of run 6 hold for it. What
changed since run 6 is the hand-off shift constraints, which now hold the scan
enable pin of every scan flip-flop in place of the ``scan_en`` port.

``make signoff``::

    SIGNOFF PASS bp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    scan shift: PASS, 9 chains (1 x 104, 8 x 1127 flops) shifted 1227 bits unchanged, netlist of build/bp_slice/6_final.def
    four-state reset: PASS, no control output unknown after power-up or after rst_n in conflict 20 at 1765.100 ns, RTL of rtl
    Vt mix: PASS, SLVT 6.3% (at most 35%), RVT 31.0% (at least 30%) (52836 cells of 6_final.def)
    clock tree: PASS, clk 324/339 ps mean/max, skew 28 ps; hclk 114/117 ps mean/max, skew 7 ps (targets 350 and 40 ps at SS, SPEF 6_final.spef, 6_final.def)
    leakage: PASS, 53.051 uW standard-cell leakage at TT, setup +10.4 ps at SS, hold +10.4 ps at FF (propagated clocks, SPEF 6_final.spef, 6_final.def)
    views: PASS, func at ss, setup +10.4 ps, hold +31.3 ps, nets without parasitics 0, unconstrained endpoints 0
    views: PASS, func at ff, setup +60.6 ps, hold +10.4 ps, nets without parasitics 0, unconstrained endpoints 0
    views: PASS, shift at ss, setup +785.8 ps, hold +31.3 ps, nets without parasitics 0, unconstrained endpoints 0
    views: PASS, shift at ff, setup +897.7 ps, hold +10.4 ps, nets without parasitics 0, unconstrained endpoints 0
    own checks: 6 passed, 0 failed

``signoff run --release``::

    PASS  slack        39 of 39 items passed, 388 s
    PASS  clocks       16 of 16 items passed, 1053 s
    PASS  ir           2 of 2 items passed, 1196 s
    PASS  drc          3 of 3 items passed, 1196 s
            note: the deck ran on 79 of the die's 391 windows; --seed draws others
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff.csv`` holds the figures of the first of the two runs, and the release
run's record check found its own within 2% of them. The bad input of
each own check was run once on this layout (``make -f scripts/checks.mk
test-checks`` and ``make test-check-views``), and each failed as expected.

Figures
-------

Sign-off's worst slack of each mode and corner:

======  ======  ==========  =========
Mode    Corner  Setup (ps)  Hold (ps)
======  ======  ==========  =========
func    SS      +16.1       +30.1
func    TT      +46.3       +18.3
func    FF      +60.7       +10.5
shift   SS      +786.7      +30.1
shift   TT      +858.1      +18.3
shift   FF      +897.9      +10.5
======  ======  ==========  =========

The hand-off views read alone in OpenSTA give setup +10.4 ps at SS and hold
+10.4 ps at FF in ``func``, and +785.8 ps and +10.4 ps in ``shift``. They read
the flow's extraction, where sign-off extracts the layout itself.

The worst paths are those of run 6:

=================  =========  ==================================================  ===========================================
Check              Slack      From, to                                            Limited by
=================  =========  ==================================================  ===========================================
setup, SS, func    +16.1 ps   ``u_colgeom.s14_vz[0]`` to ``u_colgeom.out_v0[1]``  carry of a row-coordinate sum, 27 cells
hold, FF, func     +10.5 ps   ``u_accum.upper_last`` to ``u_accum.m_vox_tlast``   scan hop with no cell, behind a clock gate
setup, SS, shift   +786.7 ps  ``u_regs.acknowledge`` to the acknowledge            the 1 ns bound on the crossing
                              synchronizer of the bridge
=================  =========  ==================================================  ===========================================

The Vt mix and leakage report of the views gives 77.8 uW of standard-cell
leakage at TT before recovery (setup +39.2 ps, hold +5.7 ps) and 53.1 uW after
it (+10.4 ps, +10.4 ps). The SRAMs leak 1,289 uW at TT by their typical view,
an estimate. Power at the workload is 70.5 mW and the static drop 1.53% on VDD
and 1.29% on VSS, both estimates.

Not checked
-----------

DRC ran on 79 of the 391 windows of 10 um. Two further draws on the same GDS
(``signoff run --only drc --seed 2`` and ``--seed 3``) also passed, with no
judged marker. How far the three draws overlap was not counted. The SRAMs have no layout, and their
timing and power views are typical only. No top level was timed with the
block's views.
