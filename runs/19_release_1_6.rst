Run 19: release 1.6, the repaired tile logic in both outlines
=============================================================

Release 1.6 mends two faults of the tile logic that every release since 1.0
carries, and lays out and signs off both outlines of the 1.2 GHz grade again:
the full outline as ``bp_slice`` and the compact outline as
``bp_slice_compact``.

Repairs
-------

STATUS.TILE_OPEN was formed from one bit, set when a view with LAST committed
and cleared by any drain. Up to three closed tiles can wait (one draining and
one in each slot), so the first drain cleared it for all of them: with two
tiles of one view waiting and exactly the first tile's 1,024 beats taken,
STATUS read 0x001 where 0x201 is right. The sequencer now counts the closed
tiles that are not yet drained.

A clear of CTRL.ENABLE abandoned the open tile only while ENABLE was still clear
once no used packet was in progress. A write of 0 and then 1 inside a used
packet, or inside a used packet being discarded as malformed, was forgotten, and
the views that followed joined the old tile and were drained. The loader now
holds the clear until the packet's ``s_proj_tlast``, and the next header finds
the tile abandoned.

A compute reset inside a packet is not mended. The slice takes the beat after
every compute reset as a header, as a system reset needs, and its ports show a
compute reset inside a packet and a system reset alike. State kept across
``rst_n`` to tell them apart would need another reset to clear it at a system
reset, which the block does not have in the compute domain. Where the rest of
the interrupted packet reads as a well formed packet with FIRST, it is used as a
view. The specification states this, and the integration notes give the
source's part: no beat to a reset slice before the first beat of the next
packet.

Tests
-----

Each case has a run of the testbench that fails on the RTL before the repair:

====================  ====================================================  ==========================
Run                   Before the repair                                     After
====================  ====================================================  ==========================
``tile_open_drain``   STATUS 0x00000001 where 0x00000201 is expected, 100     pass
(in ``gaps``)         cycles after the drain of tile A and while tile B
                      waits (2 errors)
``enable_restart``    a voxel beat offered before a checkpoint where no     pass
(in ``malformed``)    tile may have drained, STATUS 0x101 for 0x100, 1,024
                      beats, VIEW_COUNT and TILE_COUNT up (4,113 errors)
``reset_in_packet``   a 1,024-beat drain of the rest of the packet (1,947   fails, a listed miss
                      errors)
====================  ====================================================  ==========================

The sign-off command allows twelve runs, so ``gaps`` and ``malformed`` play the
new cases as a second case after a compute reset. Against the previous
``bp_seq.sv`` and ``bp_loader.sv`` only those two of the twelve runs fail, with
the same mismatches as the runs alone. ``reset_in_packet`` is outside the bench
list and runs with ``make reset-in-packet``, which fails. The model's tests
hold the model to the repairs, and its generator writes the three cases.

The lockstep check now compares against release 1.3 with the same two repairs
(``tests/lockstep/tile_repairs.patch``). Without them the six generated streams
differ at both periods, each first at a STATUS read of 0x201 against 0x001, and
the bench's runs agree. With them all 36 runs pass.

Clock tree
----------

The RTL change moved placement a little, and the tree builder's outcome moved
with it: on the first layouts of the repaired RTL, with the settings of releases
1.4 and 1.5, the project's clock check read::

    clock tree: FAIL, clk insertion 360.6 ps over 350 (full, 30 sinks within 60 um, 628 buffers)
    clock tree: FAIL, clk insertion 359.7 ps over 350 (compact, 35 sinks within 80 um, 610 buffers)

and the full outline's walk read 6.170 pJ per update against the 6.15 pJ goal,
while the compact one read 6.124 pJ. Both layouts passed sign-off. On the
compact layout the latest registers were the loader's ``current`` and
``previous`` behind its column gate, whose 512 registers hang three levels
below the gate, and the gate came 15 ps later than in release 1.5 because the
trunk above it took another shape. On the full layout they were lane 1's
``early_word`` registers, behind a trunk buffer that drove one buffer alone.
The variants, each laid out to GDS from the same netlist (``runs/19_variants``,
``make OUTLINE=... VARIANT=runs/19_variants/NAME.tcl gds check-clock``), read:

=======  ==================================================  =======  ==========  =========
Outline  Tree                                                Buffers  Latest ps   Skew ps
=======  ==================================================  =======  ==========  =========
full     30 sinks within 60 um (release 1.4)                 628      360.6       n/a
full     35 sinks within 80 um (taken)                       583      337.5       31.9
full     skew bound 30 ps                                    628      387.5       40.3
compact  35 sinks within 80 um (release 1.5)                 610      359.7       37.4
compact  30 within 60                                        617      351.4       42.2
compact  30 within 80                                        615      367.4       43.0
compact  30 within 70                                        628      366.8       28.4
compact  30 within 50                                        622      355.2       34.6
compact  25 within 60                                        668      361.3       32.3
compact  35 within 60                                        602      371.2       43.8
compact  35 within 70                                        604      358.7       42.4
compact  40 within 60                                        575      351.4       29.0
compact  skew bound 30 ps                                    625      411.1       34.4
compact  40 within 60, late branches in LVT (taken)          575      348.6       26.9
compact  35 within 80, late branches in LVT at 5 ps          610      349.6       29.9
=======  ==================================================  =======  ==========  =========

Two more ideas were laid out and dropped, from scratch states of the clock tree
stage that are not kept: the tree builder's copies of clock gates (373.4 and
371.3 ps, because the early-leaf buffers then overshot behind the copies) and
moving each late gate one stage up its tree (354.6 ps, with the moved
branches 57 ps early). The compact outline now puts the clock buffers of every
branch whose registers all come more than 10 ps after the mean in LVT at the
tree stage (21 buffers). A first form of that step also swapped clock gates,
and the repair after the tree then took a branch behind an LVT gate for data
and rebuilt it with small buffers and inverters (492.2 ps on the variant with
the 5 ps span), so gates keep their cells. Over the walk the full outline reads 6.087 pJ and the compact
6.079 pJ, so the energy goal is met on both and its pending row is removed.

Release runs
------------

Commit 0fce810, two clean checkouts with ``build/`` empty, 7 threads each, side
by side. ``make signoff SIGNOFF_ARGS=--record`` (full) and ``make signoff
OUTLINE=compact SIGNOFF_ARGS=--record`` each took about 45 minutes and gave::

    SIGNOFF PASS bp_slice-1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 19 passed, 0 failed
    SIGNOFF PASS bp_slice-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 23 passed, 0 failed

The figures of both were committed as 70c681b, where ``signoff run
signoff/bp_slice-1g2.toml --release`` and ``signoff run
signoff/bp_slice-compact.toml --release`` gave::

    SIGNOFF PASS bp_slice-1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bp_slice-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

each in its own output folder, in 33 and 32 minutes on five cores each, with the
record of both runs' figures passed (17 of 17 items).

The final DEFs have SHA-256 a580692d643ed575... (full) and
11d417d20dddc5b0... (compact), the same as the development builds at 5 and 7
threads.

Lines of the own checks::

    clock tree: PASS, clk 322/338 ps mean/max, skew 32 ps; hclk 113/118 ps mean/max, skew 12 ps (full)
    clock tree: PASS, clk 335/349 ps mean/max, skew 27 ps; hclk 114/119 ps mean/max, skew 13 ps (compact)
    Vt mix: PASS, SLVT 8.2% (at most 35%), RVT 31.0% (at least 30%) (64722 cells of 6_final.def)
    Vt mix: PASS, SLVT 7.7% (at most 35%), RVT 31.0% (at least 30%) (64157 cells of 6_final.def)
    dense drop: PASS, VDD 1.51% (at most 1.87%), VSS 1.19% (at most 1.58%) (compact)
    power split: PASS, ...: standard cells 27.094 mW, 6.087 pJ per update over the walk of workload (full)
    power split: PASS, ...: standard cells 27.057 mW, 6.079 pJ per update over the walk of workload (compact)
    views: PASS, func at ss, setup +2.3 ps, hold +33.4 ps (sign-off +2.3 and +33.4 ps) (full)
    views: PASS, func at ss, setup +4.5 ps, hold +26.0 ps (sign-off +4.5 and +26.0 ps) (compact)

=================================  ======================  ======================  ======================  ======================
Figure                             Release 1.4 (full)      Release 1.6 (full)      Release 1.5 (compact)   Release 1.6 (compact)
=================================  ======================  ======================  ======================  ======================
setup at SS, sign-off              +2.9 ps                 +2.3 ps                 +4.0 ps                 +4.5 ps
hold at FF, sign-off               +9.4 ps                 +8.2 ps                 +9.0 ps                 +8.9 ps
cells placed                       64,879                  64,722                  65,122                  64,157
clock latest, mean, skew           346.8, 331.6, 36.9 ps   337.5, 321.7, 31.9 ps   347.7, 330.9, 34.6 ps   348.6, 335.3, 26.9 ps
power at the workload              80.17 mW                80.04 mW                80.36 mW                79.93 mW
walk energy per update             6.127 pJ                6.087 pJ                6.211 pJ                6.079 pJ
leakage at TT after recovery       78.3 uW                 86.2 uW                 81.1 uW                 83.9 uW
SLVT, RVT                          6.9%, 31.0%             8.2%, 31.0%             7.1%, 31.0%             7.7%, 31.0%
drop VDD, VSS at the workload      1.83%, 1.54%            1.83%, 1.54%            1.47%, 1.14%            1.48%, 1.15%
=================================  ======================  ======================  ======================  ======================

Not checked or left open
------------------------

- ``reset_in_packet`` fails, a listed miss (above).
- The compact clock tree keeps 1.4 ps under the plan's 350 ps, and the full
  outline's setup keeps 2.3 ps. Each variant was laid out once.
- The LVT step on late branches is a setting of the compact outline alone. On
  the full outline it is off, and was not laid out.
- Leakage after recovery rose by 7.9 uW (full) and 2.8 uW (compact), with more
  SLVT cells kept for setup.
- The views of release 1.6 were read back against its sign-off by the own
  checks above; the integration notes' timing tables stay those of runs 15 and
  18.

CI
--

``.ci/run`` on a clean clone of ea96c81 with an empty HOME passed all 51
steps (``ci: 51 passed, 0 failed``) in 30 minutes, pinned to five cores while
both release runs used the other ten. The three new steps took 4 s
(``compact:check-scan``), 22 s (``compact:equiv-place``) and 137 s
(``compact:early``). The commits after ea96c81 change only the tools notes and
this record.
