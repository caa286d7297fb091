Run 20: release 1.7, the framing kept through a compute reset
==============================================================

Release 1.7 mends the last case of the tile and framing faults found after
release 1.5, a compute reset inside a packet, and lays out and signs off both
outlines of the 1.2 GHz grade again: the full outline as ``bp_slice`` and the
compact outline as ``bp_slice_compact``.

Repair
------

The loader reset its framing position to header beat 0 with ``rst_n``, so the
first beat after every compute reset was taken as a header, with ENABLE's value
when that beat arrived. A compute reset that fell inside a packet therefore
framed the rest of the packet as a packet of its own. Where that rest read as a
well formed packet with FIRST and LAST it was used as a view and drained as a
tile; where it read as FIRST without LAST it opened a tile that the following
views without FIRST joined. Release 1.6 described this and asked the source to
keep a reset slice out of the rest of the packet.

A system reset asserts ``rst_n`` and ``hresetn`` together, and a compute reset
alone asserts only ``rst_n``. A fourth reset synchronizer now brings
``hresetn`` into the ``clk`` domain, and the loader's ``skip_rest`` flag is
set while the compute reset is asserted inside a packet, unless the fabric
reset is asserted at the same edge. While it is set the framing registers and
the packet error hold, and the flag clears at the packet's ``s_proj_tlast``.
The rest of an interrupted packet is skipped without any check, like a packet
whose header beat 0 is taken while ENABLE is clear, and after a system reset
the next beat is still a header. The source's duty of release 1.6 is withdrawn.
The change was reviewed as an architecture change (design review R45 to R47).

A first form of the mend kept the framing position itself through the compute
reset, with its reset value chosen by the fabric reset. On the full outline's
first layout sign-off then read -0.085 ps of setup at SS on
``s_proj_tdata[63]`` to ``u_loader.position[0]``, because the reset value's
multiplexer sat on the stream's path to the position register. The flag form
adds only two terms to the framing registers' enable and none to the data path.

Tests
-----

``reset_in_packet`` now holds three compute resets and a system reset inside
packets, each followed by a checkpoint that compares STATUS exactly. The
sign-off command allows twelve runs, so ``reset_compute`` plays it as its
second case. ``reset_compute``'s own expected files change: malformed packets
2 to 0 and its final STATUS 0x3 to 0x1, because the rests of its two
interrupted packets are now skipped without a check.

=============================================  ===================  =================
RTL                                            ``reset_in_packet``  ``reset_compute``
=============================================  ===================  =================
release 1.6's loader, the case of release 1.6  1,947 errors         pass
release 1.6's loader, the new case             2,573 errors         2,574 errors
a loader that skips the rest after every       5 errors             4 errors
reset, a system reset too
release 1.7                                    pass                 pass
=============================================  ===================  =================

The model's tests hold the model to both resets: a rest that reads as a packet
with FIRST and LAST, one with FIRST alone, a reset between packets and a second
reset while a rest is skipped, and a system reset, after which the next beat is
a header. All twelve bench runs pass.

The lockstep check patches the same change into release 1.3
(``tests/lockstep/reset_repair.patch``) after the tile repairs, and all 36
runs agree. With the tile repairs alone ``reset_compute`` differs at both
periods, and with neither patch 18 of the 36 runs differ.

Clock tree
----------

The new netlist moved placement, and the full outline's tree came out one level
deeper with release 1.6's settings: 599 buffers, nine levels, the latest
register at 368.8 ps and 50.6 ps of skew against the plan's 350 and 40 ps, and
setup at -3.6 ps on the flow's reading, where the stream's input paths lost
the later capture clock that the budgets count on. The compact outline read
344 ps and 32 ps of skew with its release 1.6 settings and is laid out with
them.

The full outline's variants, each laid out to GDS from the same netlist
(``runs/20_variants``), read on the project's clock check and the flow's final
setup at SS:

=================================================================  =======  ======  =========  ========  ========  ==========
Tree                                                               Buffers  Levels  Mean ps    Latest    Skew ps   Setup ps
=================================================================  =======  ======  =========  ========  ========  ==========
35 sinks within 80 um (release 1.6)                                599      9       343.9      368.8     50.6      -3.6
35 within 80, late branches in LVT at 10 ps                        599      9       344.1      360.5     42.0      -11.9
30 within 80                                                       619      9       352.6      367.1     38.2      -9.0
45 within 60, late branches at 10 ps                               553      9       350.3      365.8     34.6      -17.8
40 within 80                                                       575      8       327.4      346.8     44.1      -12.6
40 within 60, late branches at 10 ps                               573      8       339.3      354.9     29.5      +6.0
40 within 60, late branches at 5 ps                                573      8       343.3      359.3     28.2      +2.6
40 within 60, late at 10 ps, routed late cells at 8 ps, ECO stage  573      8       338.3      355.5     30.1      -2.5
40 within 60, late at 10 ps, routed late cells at 5 ps, ECO stage  573      8       337.0      346.4     21.0      +7.6
(taken)
=================================================================  =======  ======  =========  ========  ========  ==========

With 40 sinks within 60 um the tree has eight levels again, and its latest
registers hang on clock gates: TILE_COUNT's gate drives its 16 registers
directly, at 354.9 ps. The tree stage keeps gates in RVT, because the repair
after the tree rebuilt a branch behind an LVT gate for data (run 19). After
routing no repair touches a clock branch, so a new step of the ECO stage gives
the LVT twin to every clock buffer and gate whose registers all arrive more
than ``clock_late_routed_span`` after the mean register, before setup and hold
are repaired. The same swaps made after threshold recovery instead, where
nothing repairs setup, read 349.2 ps at 8 ps and 346.4 ps at 5 ps but left
setup at -1.1 and -6.0 ps, and were dropped. The full outline takes 5 ps: 127
clock cells in LVT. The compact outline keeps the step off.

Flow fixes found on the way
---------------------------

Two faults of the flow came out on the first record of the full outline:

- The flow read only the RVT sequential library, so an LVT clock gate had no
  timing there, and the registers behind the gates that the ECO stage had
  swapped had no clock in the flow's timing. The flow read +7.6 ps of setup at
  SS, sign-off read -187 ps on the lanes' row registers, whose logic threshold
  recovery had taken to RVT. The flow now reads every flavour's sequential
  library, and ``bar_cells`` keeps repair to RVT flops and gates. The same
  missing library explains why the tree stage's repair rebuilt a branch behind
  an LVT gate in run 19.
- Threshold recovery kept only the worst slack, +2.5 ps on the flow's
  reading, and took the stall's path from ``u_loader.bank_priority[4]`` to a
  column geometry gate's enable down to it with RVT cells; sign-off read
  -0.3 ps there. On the full outline a swap is now given back where it leaves a
  path through the cell under 6 ps (``recovery_path_margin``). Sign-off's slack
  group then read +2.4 ps.

The equivalence check of the metal ECO rehearsal read the RVT sequential
library alone as well, and stopped on the LVT gates of the full layout
(``ICGx3_ASAP7_75t_L is defined nowhere``). It now reads every flavour's and
gives EQUIVALENT on the same layout. CI's test of the GDS outline check held
the overhang of release 1.4's layout (0.063 um north), and the new layout reads
0.040 um; the test now requires shapes past both edges, whatever the overhang.

Release runs
------------

Clean checkouts with ``build/`` empty, 7 threads each. ``make signoff
OUTLINE=compact SIGNOFF_ARGS=--record`` at f8b4217 and ``make signoff
SIGNOFF_ARGS=--record`` at 14f8858 took about 45 minutes each and gave::

    SIGNOFF PASS bp_slice-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 23 passed, 0 failed
    SIGNOFF PASS bp_slice-1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 17 passed, 2 failed

The commits between f8b4217 and 14f8858 change only the full outline's
recovery setting, and ``make OUTLINE=compact`` at 14f8858 gives the same
compact DEF (SHA-256 7d88412390e03944...). The full outline's two failed own
checks were ``equiv-eco``, which the tools fix above mends (EQUIVALENT on the
record's layout, at ca32385), and the walk's energy goal::

    fail cell_energy_per_update_pj: 6.1981 (at most 6.15)

which stands in ``signoff/pending``. Over the walk the full outline's standard
cells draw 27.59 mW against release 1.6's 27.09 mW: hold buffers 0.70 against
0.53 mW (5,122 against 4,366 cells), other logic 10.89 against 10.71 mW,
flip-flops 9.99 against 9.86 mW and the clock tree 6.01 against 5.99 mW, read
from sign-off's instance power of both walks, grouped by instance and cell name. No change for it was laid out.

The figures of both runs were committed as 0b9ba42, where ``signoff run
signoff/bp_slice-1g2.toml --release`` in the full outline's checkout and
``signoff run signoff/bp_slice-compact.toml --release`` in the compact one
gave::

    SIGNOFF PASS bp_slice-1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bp_slice-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

each in its own output folder, in 41 and 39 minutes on five cores each, with the
record of both runs' figures passed (17 of 17 items). The final DEFs have
SHA-256 5f448f8c9b39941d... (full) and 7d88412390e03944... (compact), the
same as the development builds at 7 and 1 threads.

Lines of the own checks::

    clock tree: PASS, clk 334/345 ps mean/max, skew 35 ps; hclk 113/119 ps mean/max, skew 12 ps (full)
    clock tree: PASS, clk 332/347 ps mean/max, skew 34 ps; hclk 113/118 ps mean/max, skew 13 ps (compact)
    Vt mix: PASS, SLVT 9.4% (at most 35%), RVT 31.0% (at least 30%) (66104 cells of 6_final.def)
    Vt mix: PASS, SLVT 9.1% (at most 35%), RVT 31.0% (at least 30%) (64739 cells of 6_final.def)
    dense drop: PASS, VDD 1.51% (at most 1.87%), VSS 1.25% (at most 1.58%) (compact)
    power split: PASS, ...: standard cells 27.315 mW, 6.137 pJ per update over the walk of workload (compact)
    views: PASS, func at ss, setup +2.4 ps, hold +21.6 ps (sign-off +2.4 and +21.6 ps) (full)
    views: PASS, func at ss, setup +1.5 ps, hold +27.3 ps (sign-off +1.5 and +27.3 ps) (compact)

=================================  ======================  ======================  ======================  ======================
Figure                             Release 1.6 (full)      Release 1.7 (full)      Release 1.6 (compact)   Release 1.7 (compact)
=================================  ======================  ======================  ======================  ======================
setup at SS, sign-off              +2.3 ps                 +2.4 ps                 +4.5 ps                 +1.5 ps
hold at FF, sign-off               +8.2 ps                 +8.5 ps                 +8.9 ps                 +8.8 ps
cells synthesized, placed          56,391, 64,722          56,726, 66,104          56,391, 64,157          56,726, 64,739
clock latest, mean, skew           337.5, 321.7, 31.9 ps   345.1, 333.7, 34.6 ps   348.6, 335.3, 26.9 ps   347.5, 331.6, 34.2 ps
power at the workload              80.04 mW                80.42 mW                79.93 mW                80.16 mW
walk energy per update             6.087 pJ                6.198 pJ                6.079 pJ                6.137 pJ
leakage at TT after recovery       86.2 uW                 98.1 uW                 83.9 uW                 90.2 uW
SLVT, RVT                          8.2%, 31.0%             9.4%, 31.0%             7.7%, 31.0%             9.1%, 31.0%
drop VDD, VSS at the workload      1.83%, 1.54%            1.83%, 1.55%            1.48%, 1.15%            1.48%, 1.16%
=================================  ======================  ======================  ======================  ======================

Not checked or left open
------------------------

- The full outline's walk energy is 0.8% over its goal (above), and its
  ``twotiles`` walk was not measured.
- Margins are thin: setup +1.5 ps on the compact outline, its walk 0.013 pJ
  under the goal, and the full outline's dense VDD drop 1.875% against release
  1.4's 1.87%.
- Each tree variant was laid out once, and only the taken one was signed off.
- A compute reset within two ``clk`` cycles of the release of a fabric reset
  alone counts as part of a system reset; no bench run places the two so close.
- The lockstep check has the reset repair patched into release 1.3, so the
  repaired lines are not compared with an independent design there.

CI
--

``.ci/run`` on a clean clone of 0b9ba42 with an empty HOME passed all 51
steps (``ci: 51 passed, 0 failed``) in 36 minutes, pinned to five cores while
both release runs used ten others. The first CI run, on 14f8858, failed
``equiv-eco`` and ``test-check-gds-outline`` (the flow fixes above). The
commits after 0b9ba42 change only documents and pictures.
