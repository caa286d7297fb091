Power at the workload
=====================

The slice's power is measured by sign-off's power check, which runs a testbench
run on the final netlist without cell delays, takes the activity of every pin
and reads it against the extracted layout at the typical corner. The check of
the full configuration covers the whole ``workload`` run, with its configuration
writes, the first load and the drain. The standard cells' power is also measured
over the walk alone, because that is where gating acts, and so is the second
run, ``twotiles``, which loads a tile while the previous one drains.

Walk windows
------------

The walk of a run starts at the first ``clk`` edge that registers a walked
column (``walk_valid`` with ``advance`` in the sequencer) and ends at the last
edge that writes an accumulator bank, which writes column 511 of the last view.
The window opens three quarters of a period before the first of these edges
and closes a quarter period after the last, so it spans whole cycles, and neither end falls on a clock edge
or on a change of a testbench input.

The edges come from the register-level timing of ``model/cycles.py``, counted
from the first projection beat taken. That beat's time depends only on the
testbench's configuration writes, so it is read from an RTL run of the
testbench at the design's own clock period, which the same run measures and
the windows take. ``scripts/walk_windows.py`` writes ``signoff/walk_windows.tsv`` and
the configurations ``signoff/bp_slice-walk.toml`` and
``signoff/bp_slice-twotiles.toml`` from them. It refuses to write them unless
the RTL run, watched by ``tb/walk_probe.sv``, shows the same first and last
edge, cycle count, walked columns and stalled edges as the model.

At 832 ps, the clock of the 1.2 GHz grade:

=========  ===========  ===========  =======  =======
Run        From (ns)    To (ns)      Cycles   Updates
=========  ===========  ===========  =======  =======
workload   2100.592     16824.496    17,697   65,536
twotiles   1887.600     11145.264    11,127   32,768
=========  ===========  ===========  =======  =======

At 1.0 ns (release 1.3) the windows were 2185.75 to 19882.75 ns and 1929.75
to 13056.75 ns, of the same cycles. The walk configuration also holds the
grade's energy goal: the standard cells' energy per update over the workload's
walk, the check's power less the macros' times the window's length over its
65,536 updates, at most 6.15 pJ, which is 10% above release 1.3's 5.592 pJ.

An update is one voxel visited for one view, dropped or added, as in the
throughput figure. Every walked column visits its eight z-slices, so the
updates of a window are eight times the columns walked in it.

Sign-off's power window
-----------------------

The ``[power]`` table names the testbench run with ``workload`` (a run's name,
its plusargs or both) and the window with ``from_ns`` and ``to_ns`` (times, or
the name of a ``FIGURE`` that the run prints). The check runs the named run on
the netlist with the window and notes, for the workload's walk, "activity is
counted from 2185.75 to 19882.8 ns of the run's 23143.4". Its activity file
then gives ``clk`` 2e9 transitions per second at a duty of 0.5, so rates are
taken over the window alone. ``workload_ns`` is the window's length, and
``workload_energy_nj`` the power times that length. ``signoff validate`` checks
only the keys' types: a run that does not exist and a window with ``from_ns``
after ``to_ns`` are accepted there. A window that starts after the run ends
fails the power check only after the activity run, with "power.from_ns must
be a time within the run's 16317 ns, or the name of a FIGURE that the run
prints" for ``twotiles`` from 20000 to 30000 ns, and a reversed window fails
there too, with "the workload's window, 9000 to 6000 ns, holds no whole cycle".

Tables
------

Each table is made with one call, from the layout in ``build/bp_slice``:

===========================================  =====================================================
Command                                      Output in ``build/power``
===========================================  =====================================================
``make power-walk``                          ``walk_split.rst``, ``walk_ranks.rst``
``make power-twotiles``                      ``twotiles_split.rst``, ``twotiles_ranks.rst``
``make power-whole POWER_WHOLE_RUN=FOLDER``  ``NAME_whole_split.rst``, ``NAME_whole_ranks.rst``, from
                                             the folder of a full sign-off run
``make sram-selects``                        ``sram_selects.rst``
``make test-power``                          the four scripts on their bad inputs in
                                             ``tests/cases/power_bad``
===========================================  =====================================================

The split table (``scripts/power_split.py``) gives the check's power by group
and by kind, the standard cells' power and energy per update, each unit's share
of ``power/instances.tsv``, the clock tree above and below its gates as traced
in the netlist from the clock ports, and the hold buffers, which the hold repair
names ``hold<N>``. The rank table (``scripts/register_ranks.py``) gives, for
each register, the share of cycles in which its flip-flops are clocked and the
share in which their outputs change, from the check's activity file. The select
table (``scripts/sram_selects.py``) counts each bank kind's selects in the RTL
runs, and compares them with the netlist's activity where the walk's power runs
exist.

The macro power rests on the typical-only SRAM views and on the fixed power
that the limits add to each macro, so it is an estimate. The target is set on
the standard cells' energy per update over the walk, which leaves it out.

Release 1.3
-----------

The registers of release 1.3 load only when their data is new, each rank on a
gate of its own (see the specification, Pipeline clock gates), and the
accumulator banks are selected only for a walk read in an advancing cycle and
for one write of each sum. The folded base, the first layout of the same
function before any power change (run 12), is the reference. Figures are
sign-off's power check at TT over the walk windows above, on the layout of
run 13. The macro power rests on the typical-only SRAM views and is an
estimate, and it is left out of the target.

========================================  ===========  ===========  ======
Figure, workload walk                     Folded base  Release 1.3  Change
========================================  ===========  ===========  ======
clock (mW)                                4.873        4.384        -10.0%
sequential (mW)                           10.136       8.009        -21.0%
combinational (mW)                        9.714        8.315        -14.4%
standard cells (mW)                       24.723       20.708       -16.2%
standard-cell energy per update (pJ)      6.676        5.592        -16.2%
macro, estimate (mW)                      49.106       49.112       0.0%
total (mW)                                73.829       69.820       -5.4%
========================================  ===========  ===========  ======

The target, at least 15% below the folded base (at most 5.675 pJ per update),
is met with 1.2 points to spare. The second run, ``twotiles``, named before the
first change, falls from 7.725 to 5.707 pJ per update (-26.1%), because its
walk stalls less and its drain overlaps the next load, when most ranks hold
no new data.

The lanes fall from 11.99 to 9.22 mW and the column geometry from 2.89 to
2.22 mW over the walk. The clock tree falls by 0.49 mW, although it has 59
more gates on ``clk`` (143 against 84), because the buffers below the gates switch only when a rank
takes new data. The hold buffers rise from 3,285 to 4,552 and from 0.30 to
0.45 mW, with the clustered tree of release 1.3, whose skew at SS is 39 ps
against the folded base's 32 ps. Hold repair itself is unchanged and no saving is claimed
from it.

Release 1.2 had no figure over the walks. Measured with the same check and
windows on a rebuild of its layout from commit 12ae5d3 (run 13), it draws
24.643 mW in its standard cells over the workload's walk (6.654 pJ per update)
and 7.696 pJ per update over the ``twotiles`` walk, within 0.4% of the folded
base, so release 1.3 is 16.0% and 25.8% below release 1.2.

Release 1.4
-----------

The 1.2 GHz grade runs the same function in the same cycles at 832 ps, so the
walk takes 14,723.9 ns in place of 17,697 ns, and the standard cells do the
same work in less time. Over the workload's walk (run 15, sign-off's power
check, TT):

=========================================  ===========  ===========  =======
Figure                                     Release 1.3  Release 1.4  Change
=========================================  ===========  ===========  =======
workload walk, standard cells (mW)         20.708       27.272       +31.7%
workload walk, energy per update (pJ)      5.592        6.127        +9.6%
``twotiles`` walk, standard cells (mW)     16.807       22.289       +32.6%
``twotiles`` walk, energy per update (pJ)  5.707        6.297        +10.3%
whole run, all (mW)                        65.548       80.167       +22.3%
whole run, macros (mW, estimate)           48.899       58.454       +19.5%
whole run, standard cells (mW)             16.649       21.712       +30.4%
=========================================  ===========  ===========  =======

The energy per update stays within the grade's 6.15 pJ, by 0.023 pJ. Over the
workload's walk the lanes take 11.729 mW (9.219 mW in release 1.3), the clock
tree 6.475 mW (4.384), the column geometry 2.932 mW (2.216), the accumulator
1.798 mW (1.385) and the hold buffers 0.554 mW (0.453). The flip-flops are
clocked in 46.0% of the walk's flip-flop cycles and carry a new value in 12.4%
(46.4% and 12.6% in release 1.3). The macros' figures use the grade's 1.8 and
4.8 mW a macro and the typical-only SRAM views, and are estimates.

Run 14, the first layout of the grade, drew 26.467 mW in its standard cells
over the workload's walk (5.946 pJ per update) and 6.107 pJ per update over
the ``twotiles`` walk. Its clock tree took 5.623 mW; the tree of run 15, with
the strongest buffer at every leaf and 20 delay buffers ahead of its early
leaves, takes 0.85 mW more, and brought the latest register from 357.0 to
346.8 ps at SS, within the plan's 350 ps.


Release 1.8
-----------

Releases 1.5 to 1.7 were measured with the same check and windows; their
figures stand in the run records. Over the workload's walk release 1.7's full
outline drew 6.198 pJ per update, 0.8% over the grade's 6.15 pJ, and its hold
buffers had grown to 5,122 ``BUFx2`` and ``BUFx4`` cells. Release 1.8 lets hold
repair add the kit's RVT delay cells, which give a like delay for less than
half the internal energy of a ``BUFx2`` (run 21). Over the workload's walk,
from ``make power-walk`` on releases 1.6 and 1.7 rebuilt from their commits and
from the same check on release 1.8's layout, at TT:

=======================================  ===========  ===========  ===========
Full outline                             Release 1.6  Release 1.7  Release 1.8
=======================================  ===========  ===========  ===========
standard cells (mW)                      27.094       27.588       27.083
energy per update (pJ)                   6.087        6.198        6.085
lanes (mW)                               11.750       11.982       11.878
column geometry (mW)                     2.935        3.058        3.020
clock tree (mW)                          6.303        6.313        6.305
hold cells                               4,366        5,122        4,811
hold cells (mW)                          0.532        0.696        0.340
=======================================  ===========  ===========  ===========

The compact outline's walk falls from 6.137 to 6.079 pJ per update, with its
hold cells at 0.259 mW, and its ``twotiles`` walk from 6.300 to 6.250 pJ. The
full outline's ``twotiles`` walk reads 6.262 pJ. The macros' figures
are estimates, as above.
