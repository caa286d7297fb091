Rimbey-BP slice ECO procedure
=============================

A metal-only ECO changes the connections of ``bp_slice`` and nothing else. The
signed-off layout carries clusters of spare cells (Rimbey-BP slice
specification, section Spare cells), and a fix is made by wiring spares into
the logic and taking loads off their old nets. Cells, fill, taps and the power
grid stay where they are, so the base layers of the release are reused.

The release itself is never edited. Its RTL and scripts stay as they are, so
that make still rebuilds its database, and the fix is kept as a patch file in
``eco/``. The stage ``flow/eco_metal.tcl`` applies the patch to a copy of the
release's final database and writes the result into a variant folder,
``build/bp_slice_eco``. The variant has its own sign-off configuration,
``signoff/bp_slice-eco.toml``, with the release's limits and a ``[frozen]``
table that compares it with the release.

Spare cells
-----------

Every spare is named ``spare_c<cluster>_<kind>_<index>``
(``spare_c17_inv_3``), and the tie cells of a cluster drive the nets
``spare_c<cluster>_tiehi_<index>_net`` and
``spare_c<cluster>_tielo_<index>_net``. The stage takes a spare as free in
these states, and only then:

==============  ========================================================
Kind            Free when
==============  ========================================================
logic gate      every input is on a tie net of its own cluster, and the
                output has no net or a net with no other pin
flip-flop       ``D`` is on a tie net of its own cluster
==============  ========================================================

Tie cells are never taken. A gate input that must be held at a constant is
moved onto a tie net with ``move`` instead. Spare gates, tie cells and tie nets
are ``dont_touch`` in the database. The stage lifts that flag for the edit
alone and sets it again, so that a used spare stays out of reach of later
repair.

Picking spares
--------------

Pick the kind first: a buffer for a buffer, two inverters for an inverter pair,
and so on. Then take the free spare of that kind that lies nearest the net, by
the Manhattan distance from the centre of the net's pins to the spare's
placement. The names give the kind, and the placements are in the release's
DEF::

    grep -E '^ +- spare_c[0-9]+_buf_[0-9]+ ' build/bp_slice/6_final.def

A spare flip-flop is clocked from the tree of its cluster's domain. The two
clusters nearest the ``hclk`` flip-flops take ``hclk`` and the others ``clk``,
so take a flip-flop from a cluster of the domain that the new state bit
belongs to.

A net with little slack can lose it to the detour through a spare. Read the
slack at the net's driver in the release's timing first, and leave nets on
near-critical paths to another fix. The stage reports the slack at the driver
of every touched net before and after the change.

Patch file
----------

A patch is a text file with one command a line. Words are separated by blanks,
and ``#`` starts a comment that runs to the end of the line. Pins are written
``INSTANCE/PIN`` and every name is written as the DEF writes it, with the
backslashes before brackets (``gen_lane\[3\].u_lane._06755_/B``). The
comments of a patch say why each net and each spare was chosen.

=====================  ======================================================
Command                Effect
=====================  ======================================================
``net NAME``           creates a new net
``connect PIN NET``    puts a pin of a free spare onto ``NET``: an input
                       leaves its tie net, an output its empty net
``move PIN NET``       moves an input of a cell that is not a spare from its
                       net onto ``NET``
``disconnect PIN``     takes an output off its net, for a driver that a spare
                       replaces
=====================  ======================================================

Commands apply in the order of the file, so a net is created before it is
named. A buffer in series on ``u_bridge._099_``, whose only load is
``u_bridge._198_/C``, reads::

    net rehearsal_hclk_buffered
    connect spare_c04_buf_2/A u_bridge._099_
    connect spare_c04_buf_2/Y rehearsal_hclk_buffered
    move u_bridge._198_/C rehearsal_hclk_buffered

The whole patch is checked before anything is routed or written. A patch with
any of these faults is refused, with each fault and its line in the log, and
the stage exits with status 1 and writes no database:

- an unknown command, or the wrong number of words
- an instance, pin or net that does not exist, a supply pin or a supply net
- a ``connect`` on a cell that is not a spare (a load joins a spare's output
  only through ``move``), on a tie cell, or on a spare that is already in use
- a spare whose cell is not the master of its kind
- a ``connect`` on a flip-flop pin other than ``D``, since the others are on
  the clock tree, the scan-enable tree and the scan chain
- a ``move`` of an output or of a spare's pin, or a ``disconnect`` of an
  input, which would leave it open
- a new net that the patch leaves without pins
- once all commands are applied, a touched net with more than one driver, or
  with loads and no driver
- a patch with no change

``tests/cases/eco_refused/`` holds one patch for several of these faults, each with the
reason it must give on its ``expect:`` line.

Running the stage
-----------------

The ECO targets live in ``flow/eco.mk``, which is included after
``flow/flow.mk``:

==========================  ==================================================
Command                     Result
==========================  ==================================================
``make eco-metal``          the variant's database and GDS
``make eco-views``          the variant's hand-off views in
                            ``build/bp_slice_eco/views``
``make test-eco-refusals``  every patch in ``tests/cases/eco_refused``, run on
                            the variant, each of which must be refused with
                            its reason
==========================  ==================================================

``ECO_PATCH`` names the patch (``eco/rehearsal.eco`` by default),
``ECO_RELEASE`` the folder of the signed-off database (``build/bp_slice``) and
``ECO_BUILD`` the variant folder (``build/bp_slice_eco``). ``THREADS`` and
``CPU_SET`` apply as in the rest of the flow.

The targets only read the release folder. The variant is rebuilt when the hash
of one of its inputs changes (the release's ``6_final.odb`` and
``6_final.spef``, the patch, the stage and the flow's settings and
constraints), and make never runs a stage of the release on its behalf. The
views are written by the release's own scripts, from the variant's DEF. The
Vt and leakage view compares the release's database before Vt recovery
(``5_1_eco.def``) with the variant.

The stage reads the release's ``6_final.odb`` and the parasitics beside it,
records the timing and every cell's master and place, and applies the patch.
The wires of every net whose pins changed are removed, tie nets included, and
those nets alone are routed again, first by an incremental global route and
then by the detailed router. Nets that the patch left with no pin are removed.
No cell is placed, moved, resized or removed, and no fill is taken out. The
stage compares every cell with the record and fails if one differs. It then
writes the variant and extracts its parasitics.

=========================  ===================================================
File in the variant        Content
=========================  ===================================================
``6_final.odb``, ``.def``  patched and routed layout
``6_final.v``              netlist without fill and taps
``6_final.spef``           extracted parasitics
``6_final.gds``            layout with the cells' own layouts merged
``6_eco.rpt``              every change, the nets routed anew, the cell
                           comparison, the router's violations, and the
                           timing before and after, for the whole block and
                           at the driver of each touched net
``6_eco.log``              the stage's log, with the refusals of a refused
                           patch
=========================  ===================================================

Sign-off
--------

``signoff/bp_slice-eco.toml`` is named ``bp_slice-eco``. It includes the
locked limits of ``bp_slice`` and carries the same modes, macros, scan entry,
exclusions, allowances and crossings as ``signoff/bp_slice.toml``, so a change
there must be made here as well. Its ``[files]`` name the variant's DEF and GDS
and the release's synthesized netlist. Two entries of ``[vars]`` hold the
folders, ``release`` (``build/bp_slice``) and ``variant``
(``build/bp_slice_eco``), and ``-D`` changes them for a run.

The ``[frozen]`` table starts from the release's ``6_final.def`` and keeps:

===============  =============================================================
Entry            Holds
===============  =============================================================
``base_layers``  the same cells in the same places, fill and taps included
``outline``      die and core
``pins``         the shapes of the block's pins
``pin_order``    the edge and order of the pins
``layers``       the wires and vias of M6, V6, M7, V7, M8, V8 and M9
===============  =============================================================

The frozen check reports the cells added, removed, resized and moved and the
nets rerouted. A metal-only ECO must give zero for every cell figure. The
``layers`` entry shows that the router kept to M1 to M5 and their vias, where
the nets of a local fix are routed, and that the power mesh is untouched. A
fix whose nets must climb to M6 or M7 fails it, and the entry is then narrowed
with a written reason.

``equiv`` proves the variant's netlist equal to the release's synthesized
netlist, which holds for a change that keeps the function (buffers, inverter
pairs, a gate replaced by an equal one). A change of function also needs the
RTL change as a patch in ``eco/``, applied to a copy of the RTL and
synthesized again, and ``files.synth`` then names that netlist. ``flow/eco.mk``
does not do that step. ``routing`` judges the rerouted layout as a whole.

The quick checks of a patch are::

    signoff run signoff/bp_slice-eco.toml --only lock,frozen,equiv,routing --out build/signoff/bp_slice-eco

and the variant is signed off, like the release, by the whole run
``signoff run signoff/bp_slice-eco.toml``, which also times it, checks its
crossings, structure, DRC and LVS, and runs the testbench on its netlist.

Rehearsal
---------

``eco/rehearsal.eco`` changes no function. It puts a spare buffer in series on
one net of each clock domain, at opposite corners of the die, and a spare
inverter pair on a third net between them. Its comments give each net's slack
and distance to its spares. It was run on the first layout of the flow with
spares, followed by ``make eco-views`` and the quick checks above, which all
passed (lock, equiv, frozen with its eleven items, routing).

============================  ==========================================
Figure                        Result
============================  ==========================================
Spares free at the start      1,026
Cells added and removed       0 and 0
Cells resized and moved       0 and 0
Nets rerouted                 10: the three original nets, four new
                              nets and three tie nets
Router violations             0
Layers of the changed wires   M1 to M5, with M6 to M9 and their vias
                              unchanged
Wire length                   about +6 um on M2, +24 on M3, +24 on M4
                              and +3 on M5, and 31 more vias
Block setup at SS             +10.1 ps before and after
Block hold at FF              +10.3 ps before and after
============================  ==========================================

The cell and net figures are those of the frozen check. The layers come from a
comparison of the wiring of every net in the two DEFs, in which only the ten
rerouted nets differ, and the wire lengths from the router's totals before and
after.

==================================  ======  =============  ==========  =========  ===========  ==========
Net                                 Domain  Change         Setup (ps)  Setup      Hold (ps)    Hold
                                                           before      after      before       after
==================================  ======  =============  ==========  =========  ===========  ==========
``u_bridge._099_``                  hclk    buffer         +1761.8     +1705.0    +57.6        +79.2
``gen_lane\[0\].u_lane._01303_``    clk     buffer         +645.2      +600.8     +103.1       +121.6
``gen_lane\[3\].u_lane._01465_``    clk     inverter pair  +705.3      +662.5     +72.2        +88.4
==================================  ======  =============  ==========  =========  ===========  ==========

The slack is the stage's own, at each original driver, on the release's and the
variant's extracted parasitics.
