Run 21: release 1.8, hold repair with the kit's delay cells
============================================================

Release 1.7's full outline drew 6.198 pJ per voxel update in its standard
cells over the workload's walk, 0.8% over the grade's 6.15 pJ goal, and the
compact outline kept 0.013 pJ under it. Release 1.8 lays out release 1.7's RTL
again on both outlines, with hold repair allowed the kit's delay cells.

Measure first
-------------

Release 1.6 (70c681b) and release 1.7 (0b9ba42) were rebuilt on one machine
at seven threads, with the same final DEFs as their records (full outline,
SHA-256 a580692d643ed575... and 5f448f8c9b39941d...), and ``make power-walk`` ran sign-off's power
check over the same walk on each. Standard-cell power over the walk, in mW,
from ``scripts/power_split.py``:

=================  ===========  ===========  ======
Group              Release 1.6  Release 1.7  Change
=================  ===========  ===========  ======
lanes              11.750       11.982       +0.232
column geometry    2.935        3.058        +0.123
accumulator        1.789        1.823        +0.034
clock tree         6.303        6.313        +0.010
hold buffers       0.532        0.696        +0.164
other              2.222        2.154        -0.068
standard cells     27.094       27.588       +0.494
energy per update  6.087 pJ     6.198 pJ     +0.111
=================  ===========  ===========  ======

The hold buffers grew most for their size: 5,122 cells against 4,366. By stage,
release 1.6 added 2,067 after the tree, 634 at global route and 1,576 in the
ECO stage, which pads hold at FF to 6 ps; release 1.7 added 3,282, none and
1,719, because its new tree left 963 endpoints under the margin after the tree
against 744. All of them were buffers: in release 1.7, 2,042 ``BUFx2`` LVT,
1,843 ``BUFx2`` RVT, 778 ``BUFx4`` LVT, 435 ``BUFx4`` RVT, and 24 ``BUFx2``,
``BUFx3`` and ``BUFx6f`` in SLVT or RVT. The flow bars the platform's weakest drives
(``*xp*``) from every repair, and the kit's delay cells, ``HB1xp67`` to
``HB4xp67``, fall under that pattern.

The kit's Liberty at TT, for an input slew and a load of the tables' second
index, gives these delays and internal energies for a rising output:

==================  =========  ==================  =================
Cell (RVT)          Delay ps   Internal energy fJ  Input capacitance
==================  =========  ==================  =================
``BUFx2``           22.2       0.178               0.53 fF
``BUFx4``           29.4       0.360               0.54 fF
``HB1xp67``         19.9       0.079               0.32 fF
``HB2xp67``         29.3       0.070               0.48 fF
``HB3xp67``         39.7       0.064               0.60 fF
``HB4xp67``         51.1       0.058               0.72 fF
==================  =========  ==================  =================

A delay cell gives a like delay for less than half the internal energy of a
``BUFx2`` and a quarter of a ``BUFx4``'s, and loads its driver less. The
lanes' and the column geometry's own power rose as well; its cause was not
taken apart.

Change
------

Every hold repair of the flow (after the tree, at global route and in the ECO
stage) now goes through ``repair_hold`` (``flow/corners.tcl``), which lifts the
bar on the cells of the setting ``hold_cells`` for that repair alone and
restores it after, so no setup repair or recovery adds them. At 52692b3 the
list was empty and the variant ``runs/21_variants/hold_cells_r.tcl`` gave it
the four RVT delay cells; 365cb69 makes them the setting of both outlines.

=====================================  ==================  ==================  ==================  ==================
Figure                                 Full, release 1.7   Full, variant       Compact, release    Compact, variant
                                                                               1.7
=====================================  ==================  ==================  ==================  ==================
hold cells                             5,122               4,811               not counted         4,429
of which delay cells                   0                   4,710               0                   4,351
hold cells' power over the walk        0.696 mW            0.340 mW            not measured        0.259 mW
standard cells over the walk           27.588 mW           27.083 mW           27.315 mW           27.056 mW
energy per update, workload walk       6.198 pJ            6.085 pJ            6.137 pJ            6.079 pJ
setup at SS, sign-off                  +2.4 ps             +2.1 ps             +1.5 ps             +4.5 ps
hold at FF, sign-off                   +8.5 ps             +9.4 ps             +8.8 ps             +8.9 ps
clock latest, mean, skew at SS         345.1, 333.7, 34.6  345.7, 334.6, 34.0  347.5, 331.6, 34.2  344.1, 329.7, 33.2
=====================================  ==================  ==================  ==================  ==================

The variants' sign-off figures come from ``--only slack,electrical,clocks`` runs
(all passed) and their walks from ``--only bench,placement,power,goals`` runs
of the walk configurations on the variants' layouts; the clock figures are the
project's clock check. Release 1.7's compact figures are those of run 20. The
variant layouts' DEFs equal the main line's at 365cb69 (SHA-256
0e1f9571f93d51ec... full, 7f8ff0b99526499c... compact).

Release runs
------------

Clean checkouts of 365cb69 with ``build/`` empty, seven threads each, side by
side: ``make signoff SIGNOFF_ARGS=--record`` and ``make signoff
OUTLINE=compact SIGNOFF_ARGS=--record`` took 54 and 56 minutes with the own checks and gave::

    SIGNOFF PASS bp_slice-1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 18 passed, 1 failed
    SIGNOFF PASS bp_slice-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 23 passed, 0 failed

The full outline's failed own check was the walk's, whose goal passed at
6.0848 pJ while ``signoff/pending`` still listed it::

    fail pending/cell_energy_per_update_pj: nothing fails under the pending row bp_slice-walk:goals:cell_energy_per_update_pj: remove the row

The figures of both runs, and the pending list without that row, were
committed as 19359fb. In fresh clean checkouts of 19359fb, ``make signoff
SIGNOFF_ARGS=--release`` and ``make signoff OUTLINE=compact
SIGNOFF_ARGS=--release``, side by side at seven threads each, took 51 and 49
minutes with the own checks and gave::

    SIGNOFF PASS bp_slice-1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 19 passed, 0 failed
    SIGNOFF PASS bp_slice-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 23 passed, 0 failed

with the record of both runs' figures passed (17 of 17 items each). The full
outline's walk check read::

    power split: PASS, ...: standard cells 27.083 mW, 6.085 pJ per update over the walk of workload
    power split: PASS, ...: standard cells 22.165 mW, 6.262 pJ per update over the walk of twotiles

The final DEFs have SHA-256 0e1f9571f93d51ec... (full) and
7f8ff0b99526499c... (compact) in the record and the release checkouts, the
same as the variants' at 52692b3 and the development builds.

Lines of the own checks of the records::

    clock tree: PASS, clk 335/346 ps mean/max, skew 34 ps; hclk 113/119 ps mean/max, skew 12 ps (full)
    clock tree: PASS, clk 330/344 ps mean/max, skew 33 ps; hclk 113/117 ps mean/max, skew 12 ps (compact)
    Vt mix: PASS, SLVT 9.1% (at most 35%), RVT 31.0% (at least 30%) (65752 cells of 6_final.def)
    Vt mix: PASS, SLVT 9.1% (at most 35%), RVT 31.0% (at least 30%) (64912 cells of 6_final.def)
    scan shift: PASS, 9 chains (1 x 116, 1 x 1170, 7 x 1171 flops) shifted 1271 bits unchanged (full)
    scan shift: PASS, 9 chains (1 x 112, 5 x 1168, 3 x 1169 flops) shifted 1269 bits unchanged (compact)
    dense drop: PASS, VDD 1.51% (at most 1.87%), VSS 1.25% (at most 1.58%) (compact)
    power split: PASS, ...: standard cells 27.056 mW, 6.079 pJ per update over the walk of workload (compact)
    power split: PASS, ...: standard cells 22.124 mW, 6.250 pJ per update over the walk of twotiles (compact)
    views: PASS, func at ss, setup +2.1 ps, hold +17.0 ps (sign-off +2.1 and +17.0 ps) (full)

=================================  ======================  ======================  ======================  ======================
Figure                             Release 1.7 (full)      Release 1.8 (full)      Release 1.7 (compact)   Release 1.8 (compact)
=================================  ======================  ======================  ======================  ======================
setup at SS, sign-off              +2.4 ps                 +2.1 ps                 +1.5 ps                 +4.5 ps
hold at FF, sign-off               +8.5 ps                 +9.4 ps                 +8.8 ps                 +8.9 ps
cells synthesized, placed          56,726, 66,104          56,726, 65,752          56,726, 64,739          56,726, 64,912
cell area                          9,684 um2               9,548 um2               9,518 um2               9,448 um2
clock latest, mean, skew           345.1, 333.7, 34.6 ps   345.7, 334.6, 34.0 ps   347.5, 331.6, 34.2 ps   344.1, 329.7, 33.2 ps
power at the workload              80.42 mW                80.02 mW                80.16 mW                79.96 mW
walk energy per update             6.198 pJ                6.085 pJ                6.137 pJ                6.079 pJ
``twotiles`` energy per update     not measured            6.262 pJ                6.300 pJ                6.250 pJ
leakage at TT before recovery      145.2 uW                129.0 uW                108.2 uW                104.0 uW
leakage at TT after recovery       98.1 uW                 92.3 uW                 90.2 uW                 90.3 uW
SLVT, RVT                          9.4%, 31.0%             9.1%, 31.0%             9.1%, 31.0%             9.1%, 31.0%
drop VDD, VSS at the workload      1.83%, 1.55%            1.83%, 1.54%            1.48%, 1.16%            1.48%, 1.16%
drop VDD, VSS dense                1.875%, 1.58%           1.873%, 1.58%           1.51%, 1.25%            1.51%, 1.25%
=================================  ======================  ======================  ======================  ======================

The full outline's walk energy, 6.085 pJ, is that of the walk run on the
record's layout (``bp_slice-walk``, 6.0848 pJ), the same layout as the
variant's.

CI
--

``.ci/run`` on a clean clone of 29f0008 with an empty HOME passed all 51 steps
(``ci: 51 passed, 0 failed``) in 31 minutes on 14 cores, and again on a clean
clone of 31aa607, after the flow's comments changed, in 33 minutes. At the
commit that changes the flow's comments, ``make`` redid every stage of both
outlines and gave the same final DEFs. The commits after 31aa607 change
documents only.

Not checked or left open
------------------------

- Setup at SS keeps +2.1 ps on the full outline (+2.4 ps in release 1.7) and
  +4.5 ps on the compact one. Hold repair with delay cells was measured on one
  layout of each outline; the cells' slower edges at SS took 0.3 ps of the
  full outline's setup, and no other setting was varied with it.
- The full outline's dense VDD drop is 1.873%, against the 1.87% that release
  1.4 gave the chip; the full outline has no dense-drop limit of its own.
- The ECO stage still adds about 2,200 hold cells to pad hold at FF to 6 ps;
  the margin, which the flat timing of a top needs (specification, Clocks and test), was not
  changed.
- The lanes' and the column geometry's own power over the walk stays above
  release 1.6's (11.88 against 11.75 mW and 3.02 against 2.94 mW on the full
  outline); their cause was not taken apart.
- A compute reset and a fabric reset less than three ``clk`` cycles apart, in
  either order, may be taken as a system reset; no bench run places them so
  close.
