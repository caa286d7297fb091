Run 16: the flow's setup against sign-off's on release 1.4
==========================================================

Release 1.4's final layout (commit 5ca65bc, ``6_final.def`` with SHA-256
b3f3541f9e6e11b1...) reads +10.0 ps of setup at SS in the flow's final report
and +2.9 ps in sign-off's. This run takes the 7.1 ps apart on that layout as a
reading. No stage was run and no flow file changed.

What was read
-------------

Sign-off was run on the release checkout with ``signoff run
signoff/bp_slice-1g2.toml --only corners,parasitics,slack,clocks,sdc``
(SIGNOFF PARTIAL, 5 checks passed). Its figures in mode ``func`` are
``setup_slack_func_SS_ns`` = 0.002855 and ``hold_slack_func_FF_ns`` =
0.009419. Its run folder holds the scripts of each tool, and these were read
to learn how it times the layout:

- one openroad session for each mode and corner, with that corner's Liberty
  alone, on a database that it writes from the DEF;
- the Liberty of all three Vt groups, with its own copies of the SEQ views, in
  which the ``when`` condition of the clock gates' ``CLK`` to ``GCLK`` arcs is
  removed;
- its own extraction (``rcx_patterns.rules``, with the cut resistances set on
  the technology), read before the constraints and again after them;
- ``constraints/func.sdc``, with all clocks propagated, on-chip variation, and
  recovery, removal and gated clock checks switched on.

The flow's final session (``flow/finish.tcl`` with ``flow/corners.tcl``, in
the router) loads the SS and FF Liberty of the RVT flip-flops and the
combinational groups, reads ``constraints/flow.sdc`` right after the
database and before any wires, then sets the layer RC, propagates the clocks
and reads its own extraction, ``6_final.spef``, at both corners.

The constraints as the timer holds them (``write_sdc``) were compared between
the two ends of the ladder below. They agree line for line except in two
places. The first is ``flow.sdc``'s false path from ``test_mode`` against
``func.sdc``'s case analysis on ``scan_en`` and ``test_mode``. The second is
the reference pins of the port budgets. Derates, uncertainties, driving
cells, loads, clock propagation and latency are identical. Clock
reconvergence pessimism removal is on (``same_pin``) in every rung, and
neither the flow's script nor sign-off's changes it.

Method
------

``make flow-signoff-gap`` (``scripts/gap.mk``, ``scripts/flow_signoff_gap.tcl``)
times ``6_final.def`` in openroad, one session for each rung. Four sessions
run at a time with one thread each, pinned to cores 8 to 14. Each rung
switches one more term to sign-off's side, and the table step fails unless
the first rung reads the flow's report and the last sign-off's, both within
0.2 ps. For this run it was called from the development checkout with the
release's layout and the sign-off run above::

    make OUTLINE=full flow-signoff-gap GAP_DESIGN=<release checkout>/build/bp_slice \
        GAP_SIGNOFF=<release checkout>/build/signoff/r14_timing

It ran 21 sessions in 14 minutes and ended with::

    flow-signoff gap: PASS, every ladder starts at the flow's +10.0 and +9.6 ps and ends at sign-off's +2.9 and +9.4 ps (setup at SS, hold at FF) within 0.2 ps

A flow report edited to read +12.0 ps made the table step fail, as did an
unknown term and a missing SPEF for a session::

    flow-signoff gap: FAIL, setup flow rung reads +10.01 ps, flow reads +12.00 ps; ...
    flow-signoff gap: FAIL, no term 'derates'
    flow-signoff gap: FAIL, no file .../missing.spef

The constraints pick their reference registers with the procedures of
sign-off's ``/opt/signoff/sdc.tcl``. That file has one branch for OpenSTA, which the
ladder runs, and another for the router. The flow's reading was therefore
also repeated in the router on its own ``6_final.odb``, with
``flow/corners.tcl`` of the release. These router sessions were scratch
scripts and are not committed.

The ladder
----------

Worst setup at SS in mode ``func``, in ps. The last column gives the register
that the ``clk`` port budgets count from, with its late clock arrival at SS.

====  ==============================================  ======  ======  ==============================  ====================================
Rung  Change                                          Setup   Step    Worst endpoint                  Port budgets' register (arrival)
====  ==============================================  ======  ======  ==============================  ====================================
0     the flow's final timing                         +10.01          ``u_colgeom.s11_mv[18]/D``      ``gen_lane[1].u_lane.local_column[0]``
                                                                                                      (338.5)
1     ``func.sdc`` in place of ``flow.sdc``           +10.01  +0.00   same                            same
2     sign-off's Liberty list and SEQ copies          +10.01  +0.00   same                            same
3     on-chip variation, recovery, removal and        +10.01  +0.00   same                            same
      gating checks set
4     no layer RC or routing layers                   +10.01  +0.00   same                            same
5     constraints read on the wires                   +1.00   -9.01   ``u_loader.previous[149]/D``    ``gen_lane[1].u_lane.across_a[9]``
                                                                      from ``s_proj_tvalid``          (347.6)
6     the SS corner alone                             +2.12   +1.12   same                            ``gen_lane[3].u_lane.word_weight[4]``
                                                                                                      (346.5)
7     sign-off's extraction                           +2.85   +0.73   ``u_loader.window[0]/D``        ``u_accum.overflow_capture[6]``
                                                                      from ``s_proj_tdata[112]``      (345.6)
8     wires read again after the constraints          +2.85   +0.00   same                            same
====  ==============================================  ======  ======  ==============================  ====================================

The worst paths from input ports and from registers, apart:

=====================  ======  ======  ======  ======  ======  ======
Rung                   0 to 4  5       6       7, 8    E       E, W
=====================  ======  ======  ======  ======  ======  ======
from input ports       +10.14  +1.00   +2.12   +2.85   +8.04   -2.27
from registers         +10.01  +10.01  +10.01  +14.50  +14.50  +14.50
=====================  ======  ======  ======  ======  ======  ======

Many endpoints sit at the ECO's 10 ps target on rungs 0 to 4, so the worst
endpoint there is a tie. The flow's own report names ``s_proj_tvalid`` into
``u_loader.previous[149]`` at +10.00 ps, and the router reads the input paths
at +10.00 ps and the register paths at +10.09 ps.

Column E is rung 4 with sign-off's extraction, and column E, W is the same with
the constraints read on the wires, at SS and FF.

The order changes the split, because each of the last three terms moves the
pick of the register. The other two orders give:

==================================  ======  ======  =================================  ======  ======
Corner first                        Setup   Step    Extraction first                   Setup   Step
==================================  ======  ======  =================================  ======  ======
rungs 0 to 4                        +10.01          rungs 0 to 4                       +10.01
the SS corner alone                 +0.53   -9.48   sign-off's extraction              +8.04   -1.97
constraints read on the wires       +2.12   +1.59   constraints read on the wires      -2.27   -10.31
sign-off's extraction               +2.85   +0.73   the SS corner alone                +2.85   +5.12
==================================  ======  ======  =================================  ======  ======

With the corner first, the pick is ``spare_c48_dff_0`` (348.1 ps). With the
extraction first, it stays ``local_column[0]`` (340.4 ps on sign-off's
wires) and then becomes ``u_colgeom.u_reciprocal.gen_stage[1].gen_register.quotient_q[15]``
(350.7 ps).

Hold at FF was read with the same ladder, and only the extraction moves it:
+9.57 ps (rungs 0 to 6) and +9.42 ps (rungs 7 and 8, step -0.15 ps), with the
worst endpoint between registers in both (``u_colgeom.gen_slot[1].sin_q[15]``,
then ``u_accum.overflow_capture[7]``). Hold on the port paths reads
+10.9 to +12.1 ps on every rung. The flow's hold reading lies 0.15 ps above
sign-off's.

Cause
-----

The whole gap lies on the stream inputs, and it comes from the register that
their budgets count from. ``at_mean_arrival`` picks, at the moment the
constraints are read, the register whose clock arrival (midway between early
and late) lies nearest the mean at every loaded corner. The input then
arrives at that register's late clock arrival plus the budget. The flow reads
``flow.sdc`` before its session holds any wires, with SS and FF loaded, and
picks ``local_column[0]``, which on the wires arrives at 338.5 ps. Sign-off
reads its wires first, at SS alone, and picks ``overflow_capture[6]`` at
345.6 ps. The stream inputs therefore launch 7.1 ps later in sign-off, and
the loader's registers lose that much.

The pick is fragile even on wires. On sign-off's extraction at SS, the 40
registers whose midway arrival lies within 0.05 ps of the mean have late
arrivals from 345.6 to 351.0 ps, because their spread between early and late
ranges from 49 to 60 ps. The pick is made on the midway arrival and setup is
timed on the late one, so a difference small enough to reorder these
registers moves the stream inputs' setup by up to 5.4 ps. Sign-off's pick has
the earliest late arrival of the 40, which is the best case for setup.

The router reads the same. In the router, the flow's state reads +10.00 ps.
With the wires read before the constraints it reads +0.97 ps (SS and FF, and
also with TT added as recovery loads it). At SS alone it reads +1.56 ps, and
on sign-off's wires at SS alone +0.50 ps. The router's branch of ``sdc.tcl``
counts the ten SRAM clock pins among the registers (9,384 against 9,374),
which moves the mean 0.15 ps earlier. On sign-off's wires it then picks
``u_colgeom.s12_zm[21]`` (347.9 ps) where sign-off picks
``overflow_capture[6]``.

The extraction is the second term. With the pick held (column E), the
register paths read 4.5 ps better on sign-off's wires (+10.01 to +14.50 ps).
The input paths read 2.1 ps worse, of which 1.9 ps is the picked register's
own later arrival and 0.2 ps is the data path. The flow's
extraction is pessimistic between registers and nearly exact on the port
paths. ``func.sdc``'s case analysis, sign-off's Liberty list, its timer
settings and the layer RC move nothing, since every net carries extracted
wires and the worst paths use no scan or test path.

What it means for the compact outline
-------------------------------------

The compact keeps release 1.4's constraints and ports, and its loader sits on
the west edge with its inputs at +2.9 ps (R31). Its ECO and recovery stages
read the constraints before their wires just as the final stage does. Their
setup figure is then counted from a register picked without wires, and on
release 1.4 that error was 7.1 ps, optimistic. An SS-only reading without
wires (rung 5 of the corner-first order) picks ``spare_c48_dff_0`` instead and
lands 2.3 ps below sign-off, so without wires the pick can fall anywhere on
the tree. The 10 ps of the
ECO target and of the recovery margin covered this by 2.9 ps, and that is
what release 1.4 signed off with. The compact's tree and pick will differ, so
its error has no bound from this layout while the constraints are read
without wires.

Recommendation
--------------

The flow can adopt one term fully: reading the stage's wires before the
constraints in every stage after routing. That is the ECO, the metal ECO,
recovery and the final timing. As a per-outline setting:

``flow/outline_full.tcl`` (release 1.4 as released)::

    # the stages after routing read the constraints before their wires
    set constraints_on_wires 0

``flow/outline_compact.tcl``::

    # the stages after routing read their wires before the constraints, so that
    # the port budgets count from a register picked on wires, as in sign-off
    set constraints_on_wires 1

``flow/corners.tcl``::

    # The port budgets count from the register nearest the mean clock arrival,
    # which the constraints pick as they are read. With constraints_on_wires the
    # stage's wires are read first, as sign-off reads them.
    proc read_constraints {spef} {
        global constraints_on_wires timing_corners
        if {$constraints_on_wires} {
            foreach corner $timing_corners { read_spef -corner $corner $spef }
        }
        set ::clock_tree_built 1
        uplevel #0 [list read_sdc $::env(FLOW_SDC)]
    }

In ``flow/eco.tcl``, ``flow/vt_recovery.tcl`` and ``flow/finish.tcl`` the two
lines ``set ::clock_tree_built 1`` and ``read_sdc $::env(FLOW_SDC)`` become
``read_constraints $build/5_route.spef`` in the ECO stage and
``read_constraints $build/5_1_eco.spef`` in recovery and the final timing.
Recovery swaps cells in place, so the ECO's extraction still holds there.
``flow/eco_metal.tcl`` takes the SPEF of the layout that it starts from.

These exact lines were run in the router as the final stage would run them,
on release 1.4's ``6_final.odb``. With the switch off they read +10.00 ps
setup and +9.59 ps hold, as released. With the switch on they read +0.97 ps
setup, with ``5_1_eco.spef`` or ``6_final.spef`` and with SS and FF or SS, FF
and TT loaded, and hold stays +9.59 ps. No stage was rebuilt with them.

The flow's final setup then reads 1.9 ps below sign-off's, which is
pessimistic, against 7.1 ps above before. It cannot be brought within 1 ps
by settings on this layout:

- The SS corner alone takes the router's reading to +1.56 ps (1.3 ps below).
  The ECO and recovery stages time setup at SS and hold at FF in one session,
  so they cannot adopt it as they stand.
- The extraction is the router's own.
- With sign-off's wires at SS alone, the router still picks another register
  than sign-off does (+0.50 ps).

The term that remains is the pick among the registers nearest the mean. Its
size is the spread of their late arrivals, 5.4 ps on release 1.4, and it can
fall on either side of sign-off. The port paths' extraction adds 0.2 ps.
With the constraints read on wires, the compact's ECO setup target and
recovery setup margin follow as 5.4 + 0.2 ps, rounded up to 6 ps. Sign-off
then keeps setup at SS at or above 0 ps when the flow's pick is the most
optimistic of the candidates. Without the switch, 10 ps is no bound.

Hold needs no change. The flow reads hold at FF 0.15 ps above sign-off on
release 1.4, and port hold paths read +10.9 ps or more whichever register is
picked. The ECO's hold target of 6 ps therefore keeps the required 5 ps at
every endpoint at FF with 0.85 ps to spare.

What was not checked
--------------------

- The 5.4 ps spread was measured once, on release 1.4's tree with sign-off's
  extraction at SS. It was read with ``sdc.tcl``'s own ``measure`` in a scratch
  session, and ``flow-signoff-gap`` does not print it. The compact's tree
  needs its own figure, from its first sign-off run and ``make
  flow-signoff-gap OUTLINE=compact``, before the 6 ps margins are taken.
- The router's branch of ``sdc.tcl`` was read only in scratch sessions in the
  router. The committed ladder runs the OpenSTA branch, whose picks differ
  from the router's on wires.
- The proposed lines were timed in the router on the final database only.
  The ECO and recovery stages were not rebuilt with them, so their effect on
  repair, recovered cells and energy is not known.
- Mode ``shift`` and the TT corner were not read.
