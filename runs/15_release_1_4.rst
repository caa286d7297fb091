Run 15: release 1.4, the clock tree within the plan
===================================================

Commit 5ca65bc, from a clean checkout with ``build/`` empty, 8 threads.
First ``make signoff SIGNOFF_ARGS=--record`` in one call (93 minutes),
which built the layout, signed it off with ``signoff/bp_slice-1g2.toml``, ran
the power checks over both walks and at the dense activity, wrote the hand-off
views, ran the project's own checks and rehearsed the metal ECO stage on the
release. Then ``signoff run signoff/bp_slice-1g2.toml --release`` on the same
build, into its own folder (27 minutes). The verdicts of the two calls,
and the own checks' count of the first, were::

    SIGNOFF PASS bp_slice-1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 19 passed, 0 failed
    SIGNOFF PASS bp_slice-1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run 14 (ae99ab6) had signed off the grade with two own checks failing: the
clock tree's latest register at 357.0 ps against the plan's 350 ps, and two
bad inputs of the views check that it did not fail on. This run repeats the
release on the commit that mends both; the function, RTL, constraints,
synthesis and floorplan are those of run 14, and the layout differs from the
clock tree on. The layout's ``6_final.def`` has SHA-256 b3f3541f9e6e11b1...,
the same as the development layout of the last commit, made from the same
inputs at the same thread count in another folder; the GDS has SHA-256
d0b1942bd885f98e....

Lines of the first call's own checks::

    PASS check-clock
        clock tree: PASS, clk 332/347 ps mean/max, skew 37 ps; hclk 116/121 ps mean/max, skew 12 ps (targets 350 and 40 ps at SS, SPEF 6_final.spef, 6_final.def)
    PASS check-vt
        Vt mix: PASS, SLVT 6.9% (at most 35%), RVT 31.0% (at least 30%) (64879 cells of 6_final.def)
    PASS report-leakage
        leakage: PASS, 78.283 uW standard-cell leakage at TT, setup +2.9 ps at SS, hold +9.4 ps at FF (func mode, propagated clocks, parasitics extracted from 6_final.def, workload activity of build/signoff/bp_slice-1g2)
    PASS check-views
        views: PASS, func at ss, setup +2.9 ps, hold +30.0 ps (sign-off +2.9 and +30.0 ps), nets without parasitics 0, unconstrained endpoints 0, endpoints 40259
    PASS test-check-views
    PASS check-spares
        spares: PASS, 56 clusters, 1736 cells (inv 280, buf 168, nand2 224, nor2 224, ao22 168, oa22 112, xor2 56, xnor2 56, dff 224, tiehi 56, tielo 168), 0 in use and 1736 free, farthest cell 23.5 um from a cluster centre
    PASS check-scan
        scan shift: PASS, 9 chains (1 x 116, 4 x 1171, 4 x 1172 flops) shifted 1272 bits unchanged, netlist of build/bp_slice/6_final.def
    PASS power-walks
        power split: PASS, build/power/walk_split.rst: standard cells 27.272 mW, 6.127 pJ per update over the walk of workload, 2100.59 to 16824.50 ns
        power split: PASS, build/power/twotiles_split.rst: standard cells 22.289 mW, 6.297 pJ per update over the walk of twotiles, 1887.60 to 11145.26 ns

The other own checks passed as well: the views (with the Vt and leakage
report), check-pins and its bad inputs, check-xprop, check-abstract,
report-endpoints, the ECO rehearsal (eco-metal, its spares, its equivalence
and the refused patches) and the power and drop run at the dense activity. The
views check printed the same figures as sign-off at every mode and corner
(setup +65.8 and hold +9.4 ps at FF in ``func``, setup +516.4 and +769.4 ps
in ``shift``), and every port arc within 0.001 ps.

The walk's power run judges the energy goal with the grade's other goals
(``--only bench,placement,power,goals``): ``cell_energy_per_update_pj`` =
6.1271, at most 6.15. It passes by 0.023 pJ, where run 14 had 0.204 pJ to
spare (below).

The hand-off Vt and leakage report says it was written "with uncommitted
changes": the only change in the checkout at that point was
``runs/signoff.csv``, which ``--record`` writes. The second call compared
the figures with that file (its record check, 17 of 17 items passed).

Changes since run 14
--------------------

Three commits, each laid out or run on the layout that it changes:

==========  ======================================================  ===========  ======  ======  =====  =====  ======  ==========
Layout      Change                                                  Setup (ps)   Hold    Cells   Area   SLVT   RVT     Latest and
                                                                                 (ps)            um2                   skew (ps)
==========  ======================================================  ===========  ======  ======  =====  =====  ======  ==========
run 14      release 1.4 at ae99ab6                                  +5.0,        +9.8,   65,080  9,514  8.1%   31.0%   357.0,
                                                                    +3.5 s/o     +8.9                                  34.0
                                                                                 s/o
b1          the tree builder's leaves take ``BUFx16f``, the         +2.1         n/r     n/r     n/r    n/r    n/r     346.8,
            strongest buffer of the tree's list (f2596f5)                                                              42.4
b2          and a delay buffer ahead of every leaf that comes       +10.0,       +9.6,   64,879  9,532  6.9%   31.0%   346.8,
            more than 34 ps before the latest register (5ca65bc)    +2.9 s/o     +9.4                                  36.9
                                                                                 s/o
run 15      the same commit from a clean checkout                   +2.9 s/o     +9.4    64,879  9,532  6.9%   31.0%   346.8,
                                                                                 s/o                                   36.9
==========  ======================================================  ===========  ======  ======  =====  =====  ======  ==========

Setup at SS and hold at FF are the flow's final figures, and "s/o" marks the
sign-off command's; the latest register and the skew are ``check-clock``'s, at
SS on the flow's extraction. Layout b1 is run 14's measurement of the leaf
setting (its tree table, "leaf buffers of the strongest size"); its cells,
hold, area and Vt mix were not recorded (n/r). The third commit, the views check by
endpoint (677e47d), changes no layout.

The clock tree
--------------

Run 14's longest branches had eight cells: the root, three or four trunk and
regional buffers, a leaf buffer, the group's clock gate and two cells below
it. The tree builder sized each leaf buffer by its load, and the leaves of the
gated branches, which drive full clusters of 30 sinks within 60 um, came out
as the slowest stage of the branch. The tree builder now takes ``BUFx16f`` at
every leaf as it does on the trunk (``tools/``), which took the latest
register from 357.0 to 346.8 ps in run 14's measurement, but raised the skew
from 34.0 to 42.4 ps: leaves with few sinks, such as a spare cluster's four
flip-flops, and clock gates that drive their registers themselves now came
out of the tree well ahead of the rest.

The clock tree stage therefore reads every leaf's registers after the tree
builder, on the placement estimate at SS (``flow/cts.tcl``, "Early leaves"). A
leaf, a buffer or a clock gate, whose latest register arrives more than
``clock_leaf_span`` (34 ps, ``flow/settings.tcl``) before the clock's latest
register gets one ``BUFx16f`` ahead of its registers: before the leaf
buffer's input, or on the clock gate's output net. The tree is timed again
and the step repeated, at most ``clock_leaf_passes`` (2) times. On this
layout the first pass delayed 20 leaves, 7 of them behind a clock gate, and
the second found none::

    early leaves, pass 0: clk at ss mean 365.9 ps, from 345.8 to 385.2 ps; 20 leaves delayed
    early leaves, pass 1: clk at ss mean 366.4 ps, from 348.0 to 385.2 ps; 0 leaves delayed
    after the early leaves: clk at ss mean 366.4 ps, from 348.0 to 385.2 ps, 20 leaves delayed, 7 of them behind a clock gate

These are the placement estimate's figures, before the clock is routed. On
the routed layout, ``check-clock`` reads ``clk`` at 331.6 ps mean, from 309.9
to 346.8 ps, 36.9 ps of skew, and ``hclk`` at 116 and 121 ps with 12 ps of
skew, both within the plan's 350 and 40 ps. No clock gate was moved or
cloned: a delay buffer behind a gate moves its registers' clock, not the
gate's, so no gate move needs R28's budget of 5 ps; the gate-enable class's
hold at FF is in the final table below.
The buffers are RVT, as the rest of the tree.

Variants of the leaf setting that were laid out or read at the tree stage and
not taken:

===================================================  ========================  ============
Variant, with ``BUFx16f`` leaves unless named        Tree, at SS (ps)          Setup (flow)
===================================================  ========================  ============
the late leaves one size larger                      no lower latest           not laid out
                                                     register: the larger
                                                     leaves loaded the
                                                     buffers above them
the early leaves one size weaker each pass           346.8 latest, 39.6 skew   +1.2
the same, and buffers behind early clock gates       46.6 spread at the        not laid out
                                                     placement estimate
``BUFx4`` as the delay buffer                        43.3 spread at the        not laid out
                                                     placement estimate:
                                                     buffers overshoot
clock gates copied (483), the leaves of run 14       355.9 latest, 39.0 skew   -3.9
``BUFx16f`` as the delay buffer (taken)              346.8 latest, 36.9 skew   +10.0
===================================================  ========================  ============

The "spread" is the clock tree stage's own figure, the latest less the
earliest register on the placement estimate, where the taken setting read
37.2 ps (348.0 to 385.2 ps). A
``set_opt_config -area_per_period`` setting for the ECO stage was also tried
and removed, because the stage's setup was already above its 10 ps aim before
it ran, so the setting never took effect.

The views check by endpoint
---------------------------

In run 14 the views check held the worst setup and hold slack of each mode
and corner to sign-off's, and two of its bad inputs, the flow's own SPEF and
the shift budgets measured with the scan enable held at the port, read within
1 ps of sign-off at the worst endpoint and passed. The check now also reads
the list of every endpoint's slack that the same sign-off run writes for each
mode and corner, takes each endpoint's worst setup (setup, output setup and
recovery checks) and worst hold (hold and output hold checks), and holds them
to the views' timer, endpoint by endpoint, within 1.0 ps. It fails on a line
kind that it does not know and on an endpoint that it cannot find. On run 14's
layout the flow's SPEF put 15,643 setup and 13,721 hold endpoints more than
1 ps apart (the worst by 24.4 ps, at an SRAM's data input), the held port
1,267 and 1,201 (the worst by 5.0 ps), and the good views met every one of
40,259 endpoints in ``func`` and 40,243 in ``shift`` to 0.001 ps. In this run
``test-check-views`` failed the check on all seven bad inputs, as expected.
On this layout the flow's SPEF put 15,632 setup and 13,702 hold endpoints
more than 1 ps apart (the worst by 24.6 ps, at a lane register), and the held
port 83 and 1,212, with the worst hold in ``shift`` at SS 5.9 ps below
sign-off's, so the worst slack alone would also have caught it this time.

Final table
-----------

On sign-off's extraction of the release, with the same script
(``make speed-table``, and ``scripts/speed_table.tcl`` with a limit of
25 ps for the groups below): no endpoint misses setup at SS or reads less
than 5 ps of hold at FF, in either mode. The groups within 25 ps of the clock
at SS in mode ``func`` are:

=========  ============  ===================  =====  =====  =======  ======  ====  ====  ======  ======  =======
From       Unit          Endpoint class       Count  Worst  Total    Levels  Cell  Wire  Fanout  Launch  Capture
=========  ============  ===================  =====  =====  =======  ======  ====  ====  ======  ======  =======
input      u_loader      register data input  469    +2.9   +7,816   7       219   7     3       0       290
input      gen_acc_bank  SRAM input           2      +9.6   +24      7       213   11    5       0       227
register   gen_lane      register data input  112    +14.5  +2,284   17      581   27    30      450     289
register   u_colgeom     register data input  141    +14.5  +2,957   19      599   49    11      422     298
register   u_colgeom     clock-gate enable    1      +15.6  +16      13      402   22    11      465     207
register   gen_lane      clock-gate enable    4      +18.8  +85      14      401   25    11      470     166
input      u_accum       register data input  10     +19.0  +227     8       269   14    40      0       283
register   u_accum       clock-gate enable    1      +19.1  +19      14      415   22    11      470     177
=========  ============  ===================  =====  =====  =======  ======  ====  ====  ======  ======  =======

740 endpoint paths lie within 25 ps, against 765 in run 14's table. The
closest group is still the stream's data into the loader's registers through
the multiplexers that ``s_proj_tvalid`` selects (``s_proj_tdata[112]`` to
``window[0]``, +2.9 ps, the worst path of the release): the port arrives
500 ps after the clock, and the loader's registers now capture at 290 ps
against 310 ps in run 14, since the tree's latest registers came earlier. The
same holds for ``m_vox_tready`` into the accumulator banks' chip enables,
+9.6 ps against +24.7 ps. The register groups gained on this layout: the
lanes from +9.0 to +14.5 ps and the column geometry from +9.5 to +14.5 ps. By endpoint class (``make report-endpoints``,
sign-off's extraction):

==========================  ==========  ==========  ==========  ==========  ============  ============
Endpoint class              Setup at    Hold at FF  Hold at FF  Setup at    Hold at FF,   Hold at FF,
                            SS, func    func        shift       SS, shift   func, run 14  shift, run 14
==========================  ==========  ==========  ==========  ==========  ============  ============
data inputs of flip-flops   +2.9        +11.1       +19.9       +791.5      +12.2         +17.5
scan inputs of flip-flops   +350.4      +9.4        +10.6       +9,742.3    +8.9          +12.1
spare flip-flops            +365.8      +10.7       +10.7       +7,736.6    +10.2         +10.2
clock-gate enables          +15.6       +30.7       +29.1       +7,818.0    +32.0         +31.4
SRAM inputs                 +9.6        +16.2       +40.4       +7,577.0    +12.6         +27.1
output ports                +36.9       +53.5       +55.0       +7,630.7    +44.8         +53.8
==========================  ==========  ==========  ==========  ==========  ============  ============

No clock gate was moved or cloned. The enables' hold at FF fell by 1.3 and
2.3 ps against run 14 (36.4 and 36.9 ps in release 1.3), with the rebuilt
tree, and stays far above 5 ps in both modes.

Before and after, against release 1.3 and run 14
------------------------------------------------

Release 1.3's figures are run 13's, measured on its own build of 446e89c at
1.0 GHz; run 14's are those of the first build of release 1.4 (ae99ab6).

==========================================  ==================  ==================  ==================
Figure                                      Release 1.3         Release 1.4,        Release 1.4,
                                            (1.0 GHz, run 13)   run 14              run 15
==========================================  ==================  ==================  ==================
clock period (mode ``func``)                1.000 ns            0.832 ns            0.832 ns
setup at SS, hold at FF (sign-off)          +13.6, +9.0 ps      +3.5, +8.9 ps       +2.9, +9.4 ps
workload walk, standard cells               20.708 mW           26.467 mW           27.272 mW
workload walk, energy per update            5.592 pJ            5.946 pJ (+6.3%)    6.127 pJ (+9.6%)
of it the clock tree                        4.384 mW            5.623 mW            6.475 mW
``twotiles`` walk, energy per update        5.707 pJ            6.107 pJ (+7.0%)    6.297 pJ (+10.3%)
whole run, all                              65.548 mW           79.529 mW           80.167 mW
whole run, macros (estimate)                48.899 mW           58.455 mW           58.454 mW
leakage at TT before recovery               73.59 uW            125.55 uW           103.66 uW
(setup at SS, hold at FF)                   (+42.2, +5.9 ps)    (+4.3, +8.6 ps)     (+2.7, +7.4 ps)
leakage at TT after recovery                57.18 uW            86.50 uW            78.28 uW
(setup at SS, hold at FF)                   (+13.6, +9.0 ps)    (+3.5, +8.9 ps)     (+2.9, +9.4 ps)
static drop at the workload, VDD and VSS    1.53%, 1.29%        1.83%, 1.54%        1.83%, 1.54%
power at the dense activity                 74.30 mW            91.10 mW            92.08 mW
static drop at the dense activity,          1.56%, 1.31%        1.87%, 1.58%        1.87%, 1.58%
VDD and VSS
Vt mix, SLVT and RVT                        5.5%, 31.0%         8.1%, 31.0%         6.9%, 31.0%
Vt mix before recovery, SLVT and RVT        not recorded here   14.7%, 18.2%        11.0%, 18.2%
synthesized cells                           47,679              56,531              56,531
placed cells, of them spares                56,279, 1,581       65,080, 1,736       64,879, 1,736
cell area                                   8,613.4 um2         9,513.9 um2         9,531.9 um2
clock gates on ``clk``                      143                 145                 145
hold buffers                                4,552               4,332               4,294
clock delay buffers at early leaves         none                none                20
clock insertion, mean and latest (SS)       332, 348 ps         341.5, 357.0 ps     331.6, 346.8 ps
clock skew (SS)                             39 ps               34 ps               36.9 ps
clock-gate enables, hold at FF,             +36.4, +36.9 ps     +32.0, +31.4 ps     +30.7, +29.1 ps
func and shift
spare clusters, cells, farthest cell        51, 1,581, 23.6 um  56, 1,736, 23.5 um  56, 1,736, 23.5 um
mutants, all and control                    100%, 95%           96.7%, 95%          96.7%, 95%
coverage, lines and branches                100%, 99.7%         100%, 99.7%         100%, 99.7%
==========================================  ==================  ==================  ==================

The tree's strongest leaves cost energy: the clock tree draws 6.475 mW over
the workload's walk against 5.623 mW in run 14, 0.85 mW more, which takes the
standard cells' energy per update from 5.946 to 6.127 pJ. The grade's bound
is 10% above release 1.3's 5.592 pJ, that is 6.151 pJ, written as 6.15 pJ in
the walk configuration's goal, so the walk keeps 0.023 pJ (0.4%). The tree
was chosen for the plan's 350 ps of insertion delay; the energy bound is
met, with little room for a later change that adds clock load. The whole run
and the macros are as in run 14, and the drops the same to 0.01%. Leakage
before recovery fell from 125.55 to 103.66 uW with fewer SLVT cells out of
the ECO stage (7,159 against about 9,570), and recovery brings RVT to 31.0%
again. The macros' power rests on 1.8 and 4.8 mW a macro, the locked figures
scaled with the clock, and the typical-only SRAM views, so every power and
drop figure here is an estimate. Hold buffers are counted as the cells named
``hold`` in the final netlist.

Cycle for cycle
---------------

The RTL is run 14's. ``make lockstep`` on this commit passed all 36 runs with
the same counts as in run 14: the bench's twelve runs and six generated
streams, at 832 ps and at 1.0 ns, the streams with 59,221 conflict, 18,649
loader-collision, 65,144 bubble and 97,217 back-pressure cycles
(3 minutes, in the development checkout at the same commit). The bench is that of commit 8ce9f98, unchanged since, whose
diff summary run 14 gives::

    tb/README.rst     |  45 +++++++++++++----------
    tb/bp_slice_tb.sv | 107 ++++++++++++++++++++++++++++++++++++++++++++----------
    2 files changed, 114 insertions(+), 38 deletions(-)

Timing views and corners
------------------------

``signoff help closing`` now says to write a partition's timing view for each
corner in a run of its own, since with several corners loaded the fast view
gets the slow delays. The views stage already does so: each Liberty view is
written in a timer session with its one corner loaded, from
``constraints/views.sdc``, which names no driving cell of the slow library.
The views check reads each back in a fresh session of its own. No
``signoff/pending`` row rests on the tool, so none was tried again.

What failed or was not checked
------------------------------

- The release's setup margin is +2.9 ps at SS on sign-off's extraction, on
  the stream's data into the loader. The flow read +10.0 ps on the same
  layout, where it read +5.0 against +3.5 ps in run 14: the ECO stage mends
  setup to 10 ps on its own reading. The flow's SPEF, timed by the views'
  timer with sign-off's constraints (a bad input of the views check), reads
  +3.4 ps, so extraction accounts for 0.5 ps of the 7.1 ps; the rest lies
  between the router's timing with ``flow.sdc`` and sign-off's, and was not
  taken apart on this layout.
- The standard cells' energy per update over the walk keeps 0.023 pJ (0.4%)
  under the grade's bound of 6.15 pJ, after the clock tree's strongest leaves
  added 0.85 mW over the walk.
- The early-leaf step's span, 34 ps, was set on this layout, and the step
  reads the placement estimate before the clock is routed. Another layout may
  leave the routed skew above 40 ps with the same setting; ``check-clock``
  holds each layout to the plan.
- The views check now rests on the list of endpoint slacks that sign-off
  writes beside its timing reports; a change of that list's lines makes the
  check fail, not pass.
- DRC runs on the sign-off command's draw of 79 of the 391 windows only.
- Sign-off's rtl check is not a full proof: 1,394 of 29,201 compare points
  rest on 20,000 random cycles.
- Power, drop and the paths through the SRAMs rest on their typical-only
  views and on the locked per-macro power, and are estimates.
- The accumulator takes its banks' address from the drain flag, which is right
  because the walk of a tile waits for the previous drain; the assertion
  ``drain_alone`` checks that in the bench's four-state runs, and no proof
  covers it.
- The two mutant proofs and the accumulator's phase proof cover four lanes
  only, and their sed scripts follow the text of the lines that they change.
- The ``ahb`` run's check of ``irq`` where a set meets its clear has little
  power at any period (run 14). The bench stays as it is.
- The lockstep check compares the two designs up to the first difference only;
  its generated streams use the ``conflict`` case's geometry alone, and only
  one seed resets the compute side.
- The layout's M1 and M2 rails and the via stacks on them reach up to
  0.023 um past the south and north die edges; the abstract does not show them
  (integration notes).
- The recovery stage's hold margin (5 ps) is close to the 5.3 ps that the
  skipped XOR2 arcs hid at FF on release 1.3 (run 14); this was not measured
  again on this layout. Sign-off's hold at FF, +9.4 ps, is the judge.
- The count of 76 stall-fed enables in the specification was not counted again
  on the grade's RTL.
- Run 15's first call took 93 minutes: 7 for synthesis and layout, 31 for
  sign-off, and 54 for the views, the own checks and the ECO rehearsal, of
  which the views check took 13 and its bad inputs 7. Two speed-table runs
  of four timer jobs each ran beside it for about 9 minutes. Run 14's record
  gives 33 minutes for the same call. This run's machine has 2.0 GHz cores
  and ran the lockstep check in 3 minutes where run 14's had taken under
  one; the rest of the difference was not taken apart.
- On the same machine, CI's test command (``.ci/run`` on a clean clone of
  dbba758) took 49 minutes and failed one of its 39 steps: the proof of
  mutant 23 was cut off by its 10-minute budget while PDR was still working.
  The budget is now 30 minutes (``MUTANT_PROOF_SECONDS``), and the proof then
  passed in 12 minutes with CI's layout steps running beside it. The other 38
  steps passed.
- ``make speed-table`` and ``make report-endpoints`` run four timer jobs side by
  side. Called without a sign-off run, each job extracts the layout itself,
  and all four wrote one file: in this run a job read the SPEF while another
  was still writing it, and the speed table failed as it should ("did not
  finish"). Each job now has a folder of its own (after this run); the tables
  above were made with sign-off's extraction, which the jobs only read.
