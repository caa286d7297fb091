Run 18: release 1.5, the compact outline
========================================

Commit d810c6d, from a clean checkout with ``build/`` empty, 8 threads. First
``make signoff OUTLINE=compact SIGNOFF_ARGS=--record`` in one call (about
40 minutes), which built the compact layout in ``build/bp_slice-compact/``,
signed it off with ``signoff/bp_slice-compact.toml``, ran the power checks
over both walks and at the dense activity, wrote the hand-off views as
``bp_slice_compact``, ran the project's own checks and rehearsed the metal ECO
stage on the release. Its recorded figures were committed as 9463c14, the
release commit, which changes nothing else. Then ``signoff run
signoff/bp_slice-compact.toml --release`` on the same build, into its own
folder. The verdicts and the own checks' count were::

    SIGNOFF PASS bp_slice-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 23 passed, 0 failed
    SIGNOFF PASS bp_slice-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At both commits ``make OUTLINE=full`` then rebuilt release 1.4's outline in the
same checkout at 8 threads. Its ``6_final.def`` has SHA-256
b3f3541f9e6e11b1e05ac23dd923aa39139b5a71cf717cc19a8c4fc00dee6c4e, the
hash of run 15's layout, so release 1.4 is built as released (R32). The
compact layout's ``6_final.def`` has SHA-256 60e00c2e9d39dbe8..., the same as
the development layout of d810c6d built in another folder.

The layout is the one that run 17 chose, with one more change made after the
first full run of the walks: that run's tree, with release 1.4's 30 sinks
within 60 um a leaf, took 768 buffers where release 1.4 has 612 and read
6.346 pJ per update over the workload's walk, 3.2% over the 6.15 pJ goal.

Lines of the own checks::

    PASS check-gds-outline
        gds outline: PASS, no shape of 47 layers in bp_slice lies past the outline 0.000 0.000 209.952 149.850 um
    PASS check-pins
        pins: PASS, the 373 signal pins of build/bp_slice-compact/6_final.def equal flow/pins_compact.tsv in layer, place and size
        pins: PASS, none of the 159 west and east pins on M1 to M4 lies beside the 3 macros that reach those edges with a 2.000 um halo
    PASS check-clock
        clock tree: PASS, clk 331/348 ps mean/max, skew 35 ps; hclk 113/118 ps mean/max, skew 12 ps (targets 350 and 40 ps at SS, SPEF 6_final.spef, 6_final.def)
    PASS check-vt
        Vt mix: PASS, SLVT 7.1% (at most 35%), RVT 31.0% (at least 30%) (65122 cells of 6_final.def)
    PASS check-views
        views: PASS, func at ss, setup +4.0 ps, hold +25.7 ps (sign-off +4.0 and +25.7 ps), nets without parasitics 0, unconstrained endpoints 0, endpoints 40219
        views: PASS, func at ff, setup +65.7 ps, hold +9.0 ps (sign-off +65.7 and +9.0 ps), ...
    PASS check-spares
        spares: PASS, 51 clusters, 1581 cells ..., 0 in use and 1581 free, farthest cell 20.7 um from a cluster centre
    PASS eco-metal
    PASS check-dense-drop
        dense drop: PASS, VDD 1.50% (at most 1.87%), VSS 1.21% (at most 1.58%)
    PASS bp_slice-compact-power-walks
        power split: PASS, ...: standard cells 27.646 mW, 6.211 pJ per update over the walk of workload, 2100.59 to 16824.50 ns

The walk's power check passes because its goal is on the pending list; its
run reads::

    fail cell_energy_per_update_pj: 6.2113 (at most 6.15)

The hand-off views carry ``bp_slice_compact`` in the LEF, the Liberty cell and
libraries, the GDS top cell, the netlist, the SPEF and the SDC files, and the
views check read them back under that name within 0.1 ps of sign-off at SS
and FF in both modes, with the port arcs within 0.5 ps of flat timing at all
three corners. The metal ECO rehearsal on the release placed and moved no
cell, reconnected its four spare cells and routed with no violation; its
equivalence with the RTL and the refused patches passed.

Before and after, against release 1.4
-------------------------------------

Release 1.4's figures are run 15's.

==========================================  ======================  ======================
Figure                                      Release 1.4 (run 15)    Release 1.5 (run 18)
==========================================  ======================  ======================
outline                                     227.448 x 162.540 um    209.952 x 149.850 um
area                                        36,969 um2              31,461 um2 (-14.9%)
utilization, rows less the keep-out         57.4%                   67.7%
cell area                                   9,531.9 um2             9,560.5 um2
signal wire length (sign-off)               398,766 um              405,589 um
setup at SS, hold at FF (sign-off)          +2.9, +9.4 ps           +4.0, +9.0 ps
flow's final setup and hold                 +10.0, +9.6 ps          +5.0, +9.5 ps
whole run, all (TT)                         80.167 mW               80.362 mW
whole run, macros (estimate)                58.454 mW               58.414 mW
workload walk, standard cells               27.272 mW               27.646 mW
workload walk, energy per update            6.127 pJ                6.211 pJ (goal 6.15)
of it the clock tree                        6.475 mW                6.763 mW
``twotiles`` walk, energy per update        6.297 pJ                6.369 pJ
leakage at TT before recovery               103.66 uW               112.32 uW
(setup at SS, hold at FF)                   (+2.7, +7.4 ps)         (+6.1, +9.2 ps)
leakage at TT after recovery                78.28 uW                81.08 uW
(setup at SS, hold at FF)                   (+2.9, +9.4 ps)         (+4.0, +9.0 ps)
static drop at the workload, VDD and VSS    1.83%, 1.54%            1.47%, 1.14%
power at the dense activity                 92.08 mW                92.64 mW
static drop at the dense activity           1.87%, 1.58%            1.50%, 1.21%
Vt mix before recovery, SLVT and RVT        11.0%, 18.2%            12.1%, 17.9%
Vt mix, SLVT and RVT                        6.9%, 31.0%             7.1%, 31.0%
synthesized cells                           56,531                  56,531
placed cells, of them spares                64,879, 1,736           65,122, 1,581
hold buffers                                4,294                   4,402
clock buffers, of them delay buffers        652, 20                 687, 0
clock insertion, mean and latest (SS)       331.6, 346.8 ps         330.9, 347.7 ps
clock skew (SS)                             36.9 ps                 34.6 ps
spare clusters, cells, farthest cell        56, 1,736, 23.5 um      51, 1,581, 20.7 um
M9 straps a net, pitch                      11 and 10, 21.6 um      13 and 13, 16.2 um
==========================================  ======================  ======================

The drop fell although the cells are denser, because the mesh is a third
denser. Every power and drop figure rests on the SRAMs' typical-only views and
the locked 1.8 and 4.8 mW a macro, and is an estimate. Hold buffers are the
cells named ``hold``; clock buffers are the tree's, the 20 SRAM clock buffers
and the delay buffers. The tree builder's own buffers number 612 and 667. The area is 14.9% less than release 1.4's; the
specification's bound, 31,500 um2, is 14.8% less.

Timing by endpoint class
------------------------

Worst slack of each endpoint class, and of the paths from each input port
group with the clock arrival at the register that captures its worst path
(``make report-endpoints``, sign-off's extraction). Release 1.4's port groups
were read with the same script on its layout and its sign-off extraction.

==========================  ==========  ==========  ==========  ==========  ====================
Endpoint class              Setup at    Hold at FF  Hold at FF  Setup at    Release 1.4, setup
                            SS, func    func        shift       SS, shift   SS and hold FF, func
==========================  ==========  ==========  ==========  ==========  ====================
data inputs of flip-flops   +4.0        +11.8       +17.9       +795.0      +2.9, +11.1
scan inputs of flip-flops   +358.2      +9.0        +9.4        +9,776.6    +350.4, +9.4
spare flip-flops            +371.7      +10.1       +10.7       +7,746.5    +365.8, +10.7
clock-gate enables          +12.9       +29.7       +28.9       +7,818.2    +15.6, +30.7
SRAM inputs                 +27.8       +20.3       +20.3       +7,598.9    +9.6, +16.2
output ports                +36.7       +45.5       +47.1       +7,636.9    +36.9, +53.5
==========================  ==========  ==========  ==========  ==========  ====================

=========================  ==========================  ==========================
Input port group           Release 1.5, setup at SS    Release 1.4, setup at SS
                           (capture clock)             (capture clock)
=========================  ==========================  ==========================
projection stream (130)    +4.0 ps (368.8 ps)          +2.9 ps (348.0 ps)
voxel stream (1)           +19.7 ps (351.3 ps)         +9.6 ps (261.2 ps, SRAM)
AHB (52)                   +870.8 ps (120.6 ps)        +876.5 ps (122.1 ps)
=========================  ==========================  ==========================

The stream inputs bind setup in both layouts: the loader's registers that take
``s_proj_tvalid`` at their data inputs. The compact tree clocks them at
368.8 ps (late, with derates), 20.8 ps later than release 1.4's, so they gain
that much from the budget that counts from the mean arrival, and the group
keeps +4.0 ps against +2.9 ps. Its data paths were not compared. Hold at FF of the port
groups is +16.1 ps (projection), +26.5 ps (voxel) and +14.6 ps (AHB) in mode
``func``. Every endpoint keeps at least 9.0 ps of hold at FF.

Open: the walk's energy
-----------------------

The standard cells' energy per update over the workload's walk is 6.211 pJ,
1.0% over the 6.15 pJ goal of ``signoff/bp_slice-compact-walk.toml``. It
stands in ``signoff/pending``. Against release 1.4 the walk's standard cells
draw 0.37 mW more, and the clock tree 0.29 mW of it: the lanes' gated
branches take more buffers on the denser die (297 against 199 buffers in
them with the stock clustering). Four settings of the tree builder's
clustering besides release 1.4's were laid out on this floorplan, each to cut
the tree's buffers:

=================================  ========  ==============  =====================  =============
Leaf clustering                    Tree      Latest, skew    Sign-off setup, hold   Energy
=================================  ========  ==============  =====================  =============
30 sinks within 60 um (1.4's)      768       347.2, 24.4 ps  +9.1, +8.8 ps          6.346 pJ
30 sinks within 80 um              694       346.1, 36.2 ps  not run                6.213 pJ
35 sinks within 80 um (taken)      667       347.7, 34.6 ps  +4.0, +9.0 ps          6.211 pJ
40 sinks within 80 um              645       373.5, 41.9 ps  not run                not run
30 sinks within 100 um             691       359.4, 26.3 ps  not run                not run
=================================  ========  ==============  =====================  =============

The last two break the plan's 350 ps of insertion. Fewer, larger leaves end
where the leaf buffers' load sets the insertion delay. Not tried: placing the
lanes' gated groups closer together, weaker trunk buffers, and moving clock
gates lower in the tree.

What was not checked
--------------------

- The lockstep check was not rerun: the RTL is release 1.4's, unchanged
  since run 15, and sign-off's bench ran the workload's 19,243 cycles.
- DRC runs on the sign-off command's draw of windows, as in release 1.4.
- Power, drop and the paths through the SRAMs rest on typical-only views.
- The flow's final setup reads 1.0 ps above sign-off's on this layout; on the
  layouts of run 17 the gap was up to 4.0 ps either way, from the extraction of
  register paths, which was read on one path only.
- Release 1.4's own layout fails the GDS outline check and puts one west M4
  pin 8 nm inside a macro's halo; both checks run on it only as bad inputs or
  without the halo rule.
