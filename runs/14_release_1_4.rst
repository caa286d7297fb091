Run 14: release 1.4, the 1.2 GHz grade
======================================

Commit ae99ab6, from a clean checkout with ``build/`` empty, 8 threads.
First ``make signoff SIGNOFF_ARGS=--record`` in one call (33 minutes),
which built the layout, signed it off with ``signoff/bp_slice-1g2.toml``, ran
the power checks over both walks and at the dense activity, wrote the hand-off
views, ran the project's own checks and rehearsed the metal ECO stage on the
release. Then ``signoff run signoff/bp_slice-1g2.toml --release`` on the same
build, into its own folder (19 minutes). The verdicts of the two calls, and
the own checks' count of the first, were::

    SIGNOFF PASS bp_slice-1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 17 passed, 2 failed
    SIGNOFF PASS bp_slice-1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout's ``6_final.def`` has SHA-256 41cf1737a3c75f80..., the same as the
development layout a6 below, which was made from the same inputs at the same
thread count. While the second call ran, a make call with another build path
rebuilt the layout in the same folder from the same inputs. The DEF and GDS
that it wrote have the same SHA-256 as before (GDS eac6d974488f1554...), and
both calls' reports record those hashes.

Lines of the first call's own checks::

    FAIL check-clock
        clock tree: FAIL, clk insertion 357.0 ps over 350 (targets 350 and 40 ps at SS, SPEF 6_final.spef, 6_final.def)
    FAIL test-check-views
        views check did not fail on the flow's SPEF as expected (exit 0, build/bp_slice/views_flow_spef/read_flow_spef.log)
    PASS check-vt
        Vt mix: PASS, SLVT 8.1% (at most 35%), RVT 31.0% (at least 30%) (65080 cells of 6_final.def)
    PASS report-leakage
        leakage: PASS, 86.497 uW standard-cell leakage at TT, setup +3.5 ps at SS, hold +8.9 ps at FF (func mode, propagated clocks, parasitics extracted from 6_final.def, workload activity of build/signoff/bp_slice-1g2)
    PASS check-abstract
        abstract: PASS, bp_slice.lef keeps its 435 shapes inside the outline, leaves the keep-out (202.448 137.540 227.448 162.540 um) open on M1 to M7 and obstructs the rest of the outline there, block shapes inside it (M8 4, V8 392, M9 6) all obstructed or pins, layout 6_final.def
    PASS power-walks
        power split: PASS, build/power/walk_split.rst: standard cells 26.467 mW, 5.946 pJ per update over the walk of workload, 2100.59 to 16824.50 ns
        power split: PASS, build/power/twotiles_split.rst: standard cells 21.618 mW, 6.107 pJ per update over the walk of twotiles, 1887.60 to 11145.26 ns

The walk's power run judges the energy goal with the grade's other goals
(``--only bench,placement,power,goals``): ``cell_energy_per_update_pj`` =
5.946, at most 6.15.

Release 1.3 stays the 1.0 GHz grade. Its figures below are run 13's, measured
on its own build of 446e89c, unless a row says otherwise.

Measure first
-------------

Release 1.3's routed database was timed at 832 ps on its own sign-off
extraction, setup at SS and hold at FF, mode ``func``, with
``scripts/speed_table.tcl`` (``make speed-table``). Failing endpoints are
grouped by their unit and endpoint class, and paths from input ports form
groups of their own. Every endpoint is timed against its own clock pin, so a
clock gate's enable is read against the gate's early clock. For the worst path
of each group the table gives the logic levels, the cell and wire delay, the
largest fanout, the arrival at the startpoint's output (clock latency and
clock-to-output) and the capture clock pin's arrival, all in ps.

=========  ============  ===================  =====  ======  ========  ======  ====  ====  ======  ======  =======
From       Unit          Endpoint class       Count  Worst   Total     Levels  Cell  Wire  Fanout  Launch  Capture
=========  ============  ===================  =====  ======  ========  ======  ====  ====  ======  ======  =======
register   gen_lane      register data input  866    -154.4  -73,035   24      793   2     3       458     293
register   u_colgeom     register data input  618    -153.0  -62,722   19      699   102   15      441     302
register   u_accum       register data input  247    -151.1  -23,767   18      769   4     3       485     301
input      u_loader      register data input  56     -149.4  -3,379    12      371   10    4       0       299
register   u_colgeom     clock-gate enable    13     -147.8  -705      11      524   30    12      487     160
input      u_accum       clock-gate enable    1      -136.4  -136      6       280   26    22      0       230
register   gen_row_bank  SRAM input           72     -133.1  -5,121    9       611   25    22      517     250
input      u_accum       register data input  119    -128.0  -3,143    15      422   11    14      0       287
register   u_regs        clock-gate enable    39     -123.1  -2,908    10      536   26    32      484     227
input      u_loader      clock-gate enable    3      -117.9  -267      6       144   8     4       0       149
register   u_loader      clock-gate enable    2      -102.7  -151      15      535   2     7       467     149
input      gen_acc_bank  SRAM input           16     -68.7   -702      7       282   15    14      0       227
register   u_loader      register data input  24     -67.6   -1,036    18      675   11    10      457     289
register   gen_acc_bank  SRAM input           2      -63.2   -100      13      540   32    14      487     227
register   gen_lane      clock-gate enable    31     -61.9   -946      13      495   11    11      487     226
register   u_accum       clock-gate enable    4      -56.7   -162      12      482   33    14      487     196
register   u_seq         clock-gate enable    4      -36.3   -52       12      476   28    14      487     201
register   u_seq         register data input  2      -25.7   -38       15      605   33    14      480     301
register   u_regs        register data input  5      -16.1   -45       11      596   43    32      494     296
=========  ============  ===================  =====  ======  ========  ======  ====  ====  ======  ======  =======

2,124 endpoint paths miss 832 ps, by up to 154 ps. No output port misses, and
no endpoint reads less than 5 ps of hold at FF in either mode; mode ``shift``
passes. The worst paths read as follows:

- The data groups of the lanes, the column geometry and the accumulator are
  logic depth: 18 to 24 levels of LVT cells, with ripple adders that synthesis
  had built at 1.0 GHz (the lanes' column sums, 24 levels for a 24-bit add).
- The clock-gate enables fed by the stall (column geometry, lanes,
  accumulator, sequencer) lose twice: the stall takes 11 to 13 levels from the
  lanes' request registers, whose clock arrives late behind their own gate,
  and the enables capture on gates that sit three tree cells early (160 to
  226 ps against 290 to 300 ps at the registers), with 60 to 85 ps of enable
  setup at their slew.
- The port groups are clock: ``s_proj_tvalid`` and ``m_vox_tready`` reach gate
  enables whose clock pins arrive 149 and 230 ps after the edge, while the
  ports arrive 500 and 400 ps after the mean clock. No logic fits there.
- The register file's groups are the decode of the held address (10 levels,
  fanout 32) into its write gates and its read multiplexer.

The same table of each layout that followed is below, and each change was
chosen from it.

Changes and the layouts that measured them
------------------------------------------

Each layout is of the main line with the change named, at 832 ps. Setup and
hold are the flow's final figures (``6_final.rpt``, setup at SS, hold at FF)
unless marked sign-off (s/o); cells are placed cells with spares, the area is
the standard cells', and the Vt mix is after recovery.

==========  ================================================  ===========  ======  ======  =====  =====  ======  ==========
Layout      Change                                            Setup (ps)   Hold    Cells   Area   SLVT   RVT     Walk
                                                                           (ps)            um2                   (pJ)
==========  ================================================  ===========  ======  ======  =====  =====  ======  ==========
a0          release 1.3's RTL, synthesized and laid out at    -114.1       +8.1    62,124  9,134  9.9%   31.0%   5.820
            832 ps
a1          attempt 1: synthesis keeps its own margins        -110.5       +9.5    62,114  9,190  7.5%   31.0%   not run
a2          and the layout's constraints hold no path from    -116.4       +9.3    62,350  9,180  6.0%   31.0%   not run
            ``test_mode``
a4          attempt 2: register file and column geometry      -59.0        +9.7    62,911  9,305  5.2%   31.0%   not run
            shortened within their ranks
a5          and the stream ports off every clock gate         +2.0,        +9.8    65,092  9,523  10.5%  31.0%   not run
            (loader, accumulator)                             +0.4 s/o
a6          attempt 3: every port keeps its buffer; the ECO   +5.0,        +9.8,   65,080  9,514  8.1%   31.0%   5.946
            stage mends setup to 10 ps                        +3.5 s/o     +8.9
                                                                           s/o
run 14      the same commit from a clean checkout             +3.5 s/o     +8.9    65,080  9,514  8.1%   31.0%   5.946
                                                                           s/o
==========  ================================================  ===========  ======  ======  =====  =====  ======  ==========

The walk energy was measured by sign-off's power check over the workload's
walk, with the window of the run's own period; a1 to a5 were not measured, and
a6 is the release's layout. The flow's worst setup of a1 and a2 is a path that
sign-off never times (below), and that of a4 the ``s_proj_tvalid`` gates.

Attempt 1: synthesis margins
    Synthesis keeps no margin of its own and times its estimate with ideal
    clocks, so wherever it saw room it built slow ripple adders, which the
    layout's skew, derate and late gated clocks then lost. For synthesis alone,
    50 ps more setup uncertainty on ``clk`` and a late cell derate of 1.10
    (``tools/``). The layout's constraints also held ``test_mode`` free, whose
    paths to the stream outputs took both port budgets and set the flow's worst
    slack at -110 ps. Both sign-off modes hold ``test_mode`` constant, so the
    layout's constraints now give it a false path, with that reason. Its worst
    slack had steered repair and, worse, the threshold recovery, whose floor is
    the lower of 10 ps and the worst slack: with a worst path at -110 ps,
    recovery swapped cells on every path down to -110 ps. Before recovery
    (``5_1_eco``), the failing endpoints fell from 220 to 50, and the
    remaining groups were the ports, a colgeom group at -21.3 ps and four
    endpoints within 4 ps of the clock.

Attempt 2: within the ranks
    The register file registers a one-hot decode of the held address beside
    the access fields, which took its two groups from -111.7 and -67.0 ps to
    +193 and +113 ps. The column geometry unit took prefix adders and read its
    clamps from the top bits of its sums, moved the quadrant map's negation
    beside the clamp and registered the Pi-window index a stage early (details
    in the specification, section "The 1.2 GHz grade"). With both, 9
    endpoints failed before recovery, all from ``s_proj_tvalid``, at -56.3 and
    -4.9 ps: the gate enables cannot be met by any logic, because the port
    arrives at 845 ps and a gate clocked at 148 ps needs its enable 114 ps
    before that. The loader's data ranks therefore open their gates on
    registered terms and take ``s_proj_tvalid`` at their data inputs, and its
    control registers take their next state for both values of the port; the
    accumulator does the same for ``m_vox_tready``. Layout a5 then closed in
    the flow, and sign-off read +0.4 ps of setup, but failed its port-buffer
    check: timing repair had removed the buffers of six stream ports.

Attempt 3: the layout
    Every port keeps its buffer (``set_dont_touch`` after placement repair,
    and recovery leaves them), and the ECO stage mends setup to 10 ps, so that
    recovery keeps its own 10 ps floor. Sign-off read +3.5 ps of setup and
    +8.9 ps of hold on layout a6, with its electrical checks passing.

Two more changes were built and measured, and not taken, because the table no
longer asked for them once synthesis kept its margins:

- Copies of the stall, one for each group of enables, fed by registered
  lane-pair compares and copies of ``bank_priority``, with an assertion that
  holds every copy equal. On the release 1.3 front end they took every
  stall-fed enable group to a pass but one (-18.3 ps), and added a group of
  72 failing endpoints at the new registers (-74.7 ps). On the main line with
  the synthesis margins, where no stall-fed enable failed, the whole design
  went from 9 to 478 failing endpoints. The stall is release 1.3's.
- The lanes' products as radix-4 carry-save sums with a kept prefix adder
  after them. They took every lane datapath rank to at least +55 ps, for 93
  more flip-flops per lane, but the lane groups of the main line were already
  within 2 to 22 ps of the clock and passing before recovery.

Final table
-----------

On sign-off's extraction of the release, with the same script: no endpoint
misses setup at SS or reads less than 5 ps of hold at FF, in either mode. The
groups within 25 ps of the clock at SS in mode ``func`` are:

=========  ============  ===================  =====  =====  =======  ======  ====  ====  ======  ======  =======
From       Unit          Endpoint class       Count  Worst  Total    Levels  Cell  Wire  Fanout  Launch  Capture
=========  ============  ===================  =====  =====  =======  ======  ====  ====  ======  ======  =======
input      u_loader      register data input  391    +3.5   +6,912   8       228   4     3       0       310
register   gen_lane      register data input  162    +9.0   +2,953   16      614   38    16      444     302
register   u_colgeom     register data input  195    +9.5   +3,366   20      592   63    16      445     316
register   gen_lane      clock-gate enable    6      +16.8  +118     12      441   8     11      478     246
register   u_accum       clock-gate enable    4      +18.4  +80      14      461   27    14      448     188
register   u_accum       register data input  2      +19.9  +44      13      555   6     17      518     300
register   u_colgeom     clock-gate enable    2      +20.7  +44      13      457   24    16      448     187
register   u_loader      register data input  2      +24.3  +49      14      581   8     14      483     306
input      gen_acc_bank  SRAM input           1      +24.7  +25      6       202   8     5       0       244
=========  ============  ===================  =====  =====  =======  ======  ====  ====  ======  ======  =======

The closest group is the stream's data into the loader's registers through
the multiplexers that ``s_proj_tvalid`` selects (``s_proj_tdata[49]`` to
``window[1]``, +3.5 ps, the worst path of the release). The stall-fed enables
keep 16.8 to 20.7 ps. By endpoint class (``make report-endpoints``, sign-off's
extraction):

==========================  ==========  ==========  ==========  ==========  ===========  ===========
Endpoint class              Setup at    Hold at FF  Hold at FF  Setup at    Hold at FF,  Hold at FF,
                            SS, func    func        shift       SS, shift   func, 1.3    shift, 1.3
==========================  ==========  ==========  ==========  ==========  ===========  ===========
data inputs of flip-flops   +3.5        +12.2       +17.5       +786.7      +11.6        +14.3
scan inputs of flip-flops   +363.2      +8.9        +12.1       +9,745.6    +9.0         +10.4
spare flip-flops            +359.1      +10.2       +10.2       +7,735.3    +10.1        +10.1
clock-gate enables          +16.8       +32.0       +31.4       +7,810.8    +36.4        +36.9
SRAM inputs                 +24.7       +12.6       +27.1       +7,596.3    +12.9        +28.6
output ports                +37.0       +44.8       +53.8       +7,631.8    +59.6        +60.5
==========================  ==========  ==========  ==========  ==========  ===========  ===========

No gate was moved or cloned in the tree, so the enables keep their hold: 32.0
and 31.4 ps at FF against release 1.3's 36.4 and 36.9 ps, above 5 ps in both
modes.

Tables of the layouts
---------------------

The same script on each layout, setup at SS in mode ``func``, worst and total
slack in ps, with the levels and cell delay of each group's worst path. Layouts
that had not closed are read before recovery where noted, because the recovery
stage's floor is the lower of 10 ps and the worst slack, so on such a layout it
swaps cells on every path down to the worst one. Hold at FF and mode ``shift``
had no group in a0, a2, a4, a6 or the release; a5 was read for setup only. Layout a6 and the release have no group below
0 ps on either extraction (the final table above).

a0, release 1.3's RTL at 832 ps, after recovery (``6_final``), the flow's extraction: 1,267 failing endpoint paths in 14 groups.

=========  ============  ===================  =====  ======  ========  ======  ====
From       Unit          Endpoint class       Count  Worst   Total     Levels  Cell
=========  ============  ===================  =====  ======  ========  ======  ====
register   u_accum       register data input  213    -113.5  -11,502   15      678
register   u_colgeom     register data input  475    -112.4  -20,146   16      769
register   u_regs        register data input  31     -111.7  -1,927    13      763
register   gen_lane      register data input  405    -111.4  -14,961   18      745
register   gen_row_bank  SRAM input           23     -100.1  -825      12      615
register   u_loader      register data input  16     -95.2   -777      12      732
register   u_loader      clock-gate enable    2      -81.5   -146      10      491
input      u_loader      clock-gate enable    3      -75.2   -206      4       98
input      u_loader      register data input  22     -70.6   -339      7       298
register   u_seq         register data input  16     -68.3   -771      12      667
register   u_regs        clock-gate enable    33     -67.0   -1,207    10      536
register   u_seq         clock-gate enable    2      -42.9   -66       12      494
register   gen_lane      clock-gate enable    21     -38.8   -501      12      514
register   u_colgeom     clock-gate enable    5      -33.3   -79       13      479
=========  ============  ===================  =====  ======  ========  ======  ====

a2, attempt 1, before recovery (``5_1_eco``), the flow's extraction: 50 in 6 groups. Layout a1, with the synthesis margins alone, read 11 in 2 groups there, all from ``s_proj_tvalid`` (-50.5 and -13.4 ps); a2 differs by the layout's constraints, and its own run of the flow moved the column geometry's group over the edge.

=========  ============  ===================  =====  ======  ========  ======  ====
From       Unit          Endpoint class       Count  Worst   Total     Levels  Cell
=========  ============  ===================  =====  ======  ========  ======  ====
input      u_loader      clock-gate enable    3      -115.0  -218      5       104
input      u_loader      register data input  11     -25.8   -180      9       232
register   u_colgeom     register data input  32     -21.3   -234      18      645
register   gen_lane      register data input  2      -3.7    -6        17      641
input      u_accum       register data input  1      -3.1    -3        16      301
input      gen_acc_bank  SRAM input           1      -2.1    -2        10      218
=========  ============  ===================  =====  ======  ========  ======  ====

a4, attempt 2 without the port changes, before recovery: 9 in 2 groups.

=========  ============  ===================  =====  ======  ========  ======  ====
From       Unit          Endpoint class       Count  Worst   Total     Levels  Cell
=========  ============  ===================  =====  ======  ========  ======  ====
input      u_loader      clock-gate enable    3      -56.3   -161      5       113
input      u_loader      register data input  6      -4.9    -17       11      200
=========  ============  ===================  =====  ======  ========  ======  ====

a5, with the port changes, after recovery, the flow's extraction: one group below 0 ps, the loader's data inputs from ``s_proj_tvalid`` at -0.8 ps; sign-off's extraction read +0.4 ps. Its groups within 30 ps:

=========  ============  ===================  =====  ======  ========  ======  ====
From       Unit          Endpoint class       Count  Worst   Total     Levels  Cell
=========  ============  ===================  =====  ======  ========  ======  ====
input      u_loader      register data input  241    -0.8    +3,691    8       194
register   u_colgeom     register data input  246    +2.0    +3,447    17      581
register   gen_lane      register data input  251    +2.3    +4,113    19      628
register   u_accum       register data input  60     +2.8    +1,084    16      567
register   gen_row_bank  SRAM input           4      +17.6   +90       9       518
register   u_loader      register data input  3      +20.0   +74       15      584
register   gen_lane      clock-gate enable    1      +29.9   +30       13      420
register   u_seq         register data input  1      +30.0   +30       15      541
=========  ============  ===================  =====  ======  ========  ======  ====

Before and after, against release 1.3
-------------------------------------

==========================================  ==================  ==================
Figure                                      Release 1.3         Release 1.4
                                            (1.0 GHz, run 13)   (1.2 GHz, run 14)
==========================================  ==================  ==================
clock period (mode ``func``)                1.000 ns            0.832 ns
setup at SS, hold at FF (sign-off)          +13.6, +9.0 ps      +3.5, +8.9 ps
workload walk, standard cells               20.708 mW           26.467 mW
workload walk, energy per update            5.592 pJ            5.946 pJ (+6.3%)
``twotiles`` walk, energy per update        5.707 pJ            6.107 pJ (+7.0%)
whole run, all                              65.548 mW           79.529 mW
whole run, macros (estimate)                48.899 mW           58.455 mW
leakage at TT before recovery               73.59 uW            125.55 uW
(setup at SS, hold at FF)                   (+42.2, +5.9 ps)    (+4.3, +8.6 ps)
leakage at TT after recovery                57.18 uW            86.50 uW
(setup at SS, hold at FF)                   (+13.6, +9.0 ps)    (+3.5, +8.9 ps)
static drop at the workload, VDD and VSS    1.53%, 1.29%        1.83%, 1.54%
power at the dense activity                 74.30 mW            91.10 mW
static drop at the dense activity,          1.56%, 1.31%        1.87%, 1.58%
VDD and VSS
Vt mix, SLVT and RVT                        5.5%, 31.0%         8.1%, 31.0%
Vt mix before recovery, SLVT and RVT        not recorded here   14.7%, 18.2%
synthesized cells                           47,679              56,531
placed cells, of them spares                56,279, 1,581       65,080, 1,736
cell area                                   8,613.4 um2         9,513.9 um2
registers (synthesis)                       not recorded here   9,270
clock gates on ``clk``                      143                 145
hold buffers                                4,552               4,332
clock insertion, mean and latest (SS)       332, 348 ps         341.5, 357.0 ps
clock skew (SS)                             39 ps               34 ps
spare clusters, cells, farthest cell        51, 1,581, 23.6 um  56, 1,736, 23.5 um
mutants, all and control                    100%, 95%           96.7%, 95%
coverage, lines and branches                100%, 99.7%         100%, 99.7%
==========================================  ==================  ==================

The energy bound of the grade is 10% above release 1.3's 5.592 pJ, that is
6.151 pJ, written as 6.15 pJ in the walk configuration's goal
(``cell_energy_per_update_pj``: the walk's power less the macros', times the
window, over its 65,536 updates). The workload's walk is 14,723.9 ns at
832 ps, against 17,697 ns at 1.0 ns, for the same 17,697 cycles. The
standard cells draw 28% more power over a walk 17% shorter. The lanes take
11.777 mW of it (9.219 at 1.0 GHz), the clock tree 5.623 mW (4.384), and the
hold buffers 0.519 mW (0.453). Whole-run and macro power, the drops and the
leakage are reported, not held to a target. The macros' power rests on 1.8 and
4.8 mW a macro, the locked figures scaled with the clock, and the typical-only
SRAM views, so every power and drop figure here is an estimate. Leakage rose
with 8,800 more cells and more SLVT and LVT cells, which the grade needs; the
recovery still brings RVT to 31.0% with setup and hold met. Synthesis counts
56,531 cells (the limit is 100,000), and the final layout fills 57.4% of the
core less the keep-out (the flow's report).

Cycle for cycle
---------------

``make lockstep`` runs release 1.3's RTL (generated from 446e89c with its
modules renamed, ``tests/lockstep/reference``) beside the RTL of this commit,
and compares every output port at every ``clk`` edge, and the bus ports at
every ``hclk`` edge. On this commit it passed all 36 runs: the bench's twelve
runs and six generated streams, at 832 ps and at 1.0 ns, the streams with
59,221 conflict, 18,649 loader-collision, 65,144 bubble and 97,217
back-pressure cycles. ``make test-lockstep`` applies a copy that holds the
stall one cycle longer after each conflict: it passes every bench run at
1.0 ns, and the check fails on it (the ``conflict`` run with 46,085
mismatches, the first at ``s_proj_tready``, and all six streams). The
workload takes 19,243 cycles in the bench and in sign-off's goal, which is now
an exact count.

The testbench was mended for any clock ratio in commit 8ce9f98, which changed
only ``tb/bp_slice_tb.sv`` and its README::

    tb/README.rst     |  45 +++++++++++++----------
    tb/bp_slice_tb.sv | 107 ++++++++++++++++++++++++++++++++++++++++++++----------
    2 files changed, 114 insertions(+), 38 deletions(-)

The race of the ``saturated`` run straddles the clear at both periods: at
1.0 ns it prints ``race 0: SATURATED stays set from offset 4 of 12 on`` and
``race 1: SATURATED stays set from offset 5 of 12 on``, and at 832 ps the two
halves change places (offsets 5 and 4). The ``ahb`` run's check that ``irq``
stays high where a set meets its clear runs at 832 ps and prints ``clear
against set: flag stays set from offset 11 on, irq stayed high there``.

Clock tree
----------

The tree misses the plan's 350 ps of insertion delay at the latest register:
``check-clock`` reads 341.5 ps mean and 357.0 ps latest at SS, with 34.0 ps
of skew (the skew target of 40 ps is met). Release 1.3 read 332 and 348 ps.
Sign-off's clocks check passes, and sign-off measures the mean arrival at
332.8 ps with 30.7 ps of skew; the 350 ps target is the plan's and only the
project's check holds it.

The structure is release 1.3's: the longest branches have eight cells, the
root, three or four trunk and regional buffers, a leaf buffer, the group's
clock gate and two cells below it, at 38 to 55 ps a cell at SS. The grade's
layout has 9,374 clock sinks against 9,227, and 65,080 cells against 56,279,
and each cell on the branch comes out a little slower. Eleven variants of the
tree were laid out from the same source, each read by the same check:

===============================================  ==============  ===========  ============
Tree builder setting                             Latest (ps)     Skew (ps)    Setup (flow)
===============================================  ==============  ===========  ============
as released: 30 sinks a leaf within 60 um        357.0           34.0         +5.0
20 sinks a leaf                                  361.6           38.5         +10.1
30 sinks within 40 um                            361.2           49.2         +1.7
non-default rule on every level but the leaves   356.3           34.1         +5.8
the same, with the slew aim scaled to 0.45       357.0           37.8         -4.7
clock routing on M6 and M7 only (placed again)   360.5           34.4         +10.0
clock gates copied by the tree builder (483)     355.9           39.0         -3.9
leaf buffers of the strongest size (BUFx16f)     346.8           42.4         +2.1
the same, skew limit 34 ps                       374.6           40.8         -2.0
the same, skew limit 38 ps                       355.0           32.4         -7.5
BUFx16f leaves and the non-default rule          345.3           41.2         -0.0
the same, skew limit 38 or 36 ps                 353.4           34.6         -7.3
===============================================  ==============  ===========  ============

None met both 350 ps and 40 ps. The strongest leaf buffers bring the latest
register under 350 ps, but the skew then rises over 40 ps, and a tighter skew
limit for the tree builder makes the tree slower again and costs setup. The
release keeps the tree as built, and the miss is open. The chip balances its clock against the block's own figures, which the
Liberty views carry (integration notes).

Carried from release 1.3
------------------------

The abstract
    Every pin and obstruction now lies inside the outline. The writer's
    obstructions took the block's bounding box, which the VSS rails on the
    south and north die edges, with the via stacks and M5 strap ends on them,
    push 0.023 um past the die; they are clipped to it. The M9 straps and
    supply pins, which ran 0.009 um past the same edges, are cut back to the
    die in the floorplan. ``check-abstract`` fails on any pin or obstruction
    past the outline, and ``test-check-abstract`` shows it on an obstruction
    0.023 um past the south edge and on a supply pin 0.009 um past both
    edges. The layout's M1 and M2 rails and the via stacks on them still
    reach up to 0.023 um past the two edges, which the integration notes state.
    No via layer needs an obstruction (integration notes).

The mutant proofs
    ``make check-accum-phase`` proves on ``bp_accum`` alone, by one-step
    induction from any pair of states whose registers and latches are equal,
    that ``tag_phase`` while ``tag_valid`` is 0 changes no output and no
    register but ``input_phase``, and that only while ``input_valid`` is 0; the
    registers compared are listed from the elaborated RTL on every run. It
    fails with a trace on an input stage that loads on the free clock.
Sign-off's mutant group leaves one more survivor on the grade's RTL,
    mutant 23: the phase 1 comparison of the accumulator's new phase decode
    forced to 1 (``rtl/bp_accum.sv`` line 85), so the phase 1 rank, the
    gathered column and its last flag also load on phase 0 beats.
    ``make check-mutant23-equiv`` proves it leaves the accumulator's function
    as it is (PDR, from power-up with every register at 0 and every input
    free): every output equal in every cycle, and the banks' write address and
    data equal in every cycle that writes a bank. Reset and scan shift load the
    sum rank whatever its valid, so those two differ only while no bank is
    written. The proof takes about 4 minutes and fails with a trace on the same
    comparison stuck at 0 (``make test-mutant23-equiv``). The design's own
    assertion ``input_phase_decoded`` also fails on the mutant in four-state
    simulation, which the mutant group, simulating a netlist without
    assertions, does not see. This proof was added after run 14 (ed869c4) and
    runs in CI.

The recovery stage and XOR2 arcs at FF
    Every stage that reads SS first, the recovery included, times FF without
    one group of the kit's RVT FF library: an unconditional arc from A and
    from B to Y of XOR2 and XNOR2 (and to SN of HAxp5), which the SS and TT
    views lack (STA-1122). On release 1.3 the recovery swapped 5,925 cells to
    RVT (4,126 from LVT, 1,799 from SLVT), 40 of them XOR2 and XNOR2 cells,
    which hold the only timed instances of those arcs (80). OpenSTA at FF
    alone, on sign-off's extraction and the release's constraints, reads the
    worst hold at +8.975 ps in both modes, as sign-off does, and +24.5 ps at
    the least through those arcs (``gen_lane[0].u_lane._05985_``, A to Y).
    216 recovered cells lie in their fan-in or fan-out, and none reads less
    than that through a skipped arc. With the arcs disabled, as the stage saw
    them, the same paths read up to 5.3 ps more (0.8 ps on the worst), which
    is close to the stage's 5 ps hold margin, so a swap could pass the stage
    and miss sign-off's hold. Sign-off's hold at FF stays the judge. The shift
    mode was read with the scan enable of every scan flip-flop held in place
    of the port, and its setup figures were not used.

What failed or was not checked
------------------------------

- ``check-clock`` fails: the clock tree's latest register at SS is at
  357.0 ps against the plan's 350 ps (above).
- ``test-check-views`` fails on two of its seven bad inputs, which rest on the
  layout. The flow's own SPEF no longer reads setup 1 ps or more away from
  sign-off's (+3.1 against +3.5 ps, hold +29.6 against +29.0 ps), and the
  shift constraints whose budgets were measured with the scan enable held at
  the port read the same as sign-off (+511.1 and +29.0 ps), where they moved
  hold by 2.1 and 3.4 ps on releases 1.1 and 1.2. In run 14 the first of them
  stopped the target before the later cases. After the run both were moved to
  the end of the target and made to run together; on the release the five
  other bad inputs then fail as expected and these two do not. They stay in
  as misses.
- The release's setup margin is +3.5 ps at SS on sign-off's extraction, on the
  stream's data into the loader. The flow read +5.0 ps on the same layout.
- DRC runs on the sign-off command's draw of 79 of the 391 windows only.
- Sign-off's rtl check is not a full proof: 1,401 of 29,201 compare points
  rest on 20,000 random cycles.
- Power, drop and the paths through the SRAMs rest on their typical-only
  views and on the locked per-macro power, and are estimates. The walk energy
  of layouts a1 to a5 was not measured.
- The accumulator takes its banks' address from the drain flag, which is right
  because the walk of a tile waits for the previous drain; the assertion
  ``drain_alone`` checks that in the bench's four-state runs, and no proof
  covers it.
- The two mutant proofs and the accumulator's phase proof cover four lanes
  only, and their sed scripts follow the text of the lines that they change.
- The ``ahb`` run's check of ``irq`` where a set meets its clear has little
  power at any period: a copy of the RTL in which the clear wins for
  PACKET_ERROR passes it at 1.0 ns, 0.9 ns and 832 ps (seen while the bench
  was mended). The bench stays as it is.
- The lockstep check compares the two designs up to the first difference only,
  since the drivers follow the new design's handshakes after it; its
  generated streams use the ``conflict`` case's geometry alone, and only one
  seed resets the compute side.
- The layout's M1 and M2 rails and the via stacks on them reach up to
  0.023 um past the south and north die edges; the abstract does not show them
  (integration notes).
- The recovery stage's hold margin (5 ps) is close to the 5.3 ps that the
  skipped XOR2 arcs hide at FF (above).
- The count of 76 stall-fed enables in the specification was not counted again
  on the grade's RTL.
