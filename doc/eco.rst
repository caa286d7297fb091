Rimbey-BP slice ECO procedure
=============================

A metal-only ECO changes the connections of ``bp_slice`` and nothing else. The
signed-off layout carries clusters of spare cells (Rimbey-BP slice
specification, section Spare cells), and a fix is made by wiring spares into
the logic and taking loads off their old nets. Cells, fill, taps and the power
grid stay where they are, so the base layers of the release are reused.

The release itself is never edited. Its RTL, testbench and scripts stay as
they are, so that make still rebuilds its database, and the change is kept in
``eco/<name>/``. A change of function has two parts there: ``function.patch``,
a patch of the RTL, testbench, model and cases that make applies to a copy of
the source, and ``gates.txt``, the same change as gates in the polarities that
the release's netlist offers. Make maps the gates onto the nearest free
spares and writes the connection patch, and the stage ``flow/eco_metal.tcl``
applies it to a copy of the release's final database in a variant folder of
its own. The variant has its own sign-off configuration with the release's
limits and a ``[frozen]`` table that compares it with the release.

A change that keeps the function needs ``gates.txt`` alone. Such a variant is
proved equal to the RTL by the equivalence checker and needs no sign-off run of
its own.

Release 1.2, the saturation flag, was the first change of function made so, on
the layout of release 1.1. Release 1.3 carries the flag in its RTL, so the
flag's patch, gates and configuration are no longer on the main line. They
stand at commit 12ae5d3, from which release 1.2 is rebuilt (see the README).
What stays is the stage and what a next change needs: the mapping script, the
ECO stage, the make rules in ``flow/eco.mk``, the refused patches and a
rehearsal, ``eco/rehearsal/``, which changes no function and is run on every
release so that the stage is ready for the next metal change.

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

Gates and spares
----------------

``gates.txt`` lists the change as gates of the spare kinds, one a line::

    nand2 sat_overflow_0 A=u_accum._2377_ B=u_accum._2222_
    dff u_accum.overflow_capture[0] D=sat_overflow_0

A gate line gives the kind, the name of its output net and a source for every
input. ``@pin:INSTANCE/PIN`` is the net on that pin of the release's layout,
which names a net by a register whose name stays from one synthesis to the
next. A ``dff`` line names the register of the patched RTL that the spare
flip-flop takes, and its output is written ``@q:REGISTER`` (the flip-flop's
``QN`` net, which keeps its scan hop). ``@hi`` and ``@lo`` are the tie nets of
the spare's own cluster. Any other source is a net of the release's layout or
an output defined in the file. ``near=INSTANCE`` places a gate at a cell of
the layout, and ``toward=F`` a fraction F of the way from its first source
to that cell, for a repeater on a long net. A ``move`` line takes an input of
the release onto a new net, as in the patch file.

``scripts/eco_map.py`` reads the kinds and masters from the spare mix of the
flow settings, takes the gates in the order given, and gives each the free
spare of its kind nearest the centre of its sources by Manhattan distance. A
flip-flop is taken only from a ``clk`` cluster: the two ``hclk`` clusters by
the bridge serve gates only. It writes ``build/bp_slice_<name>/<name>.eco``
and a table of the mapping.

The nets to tap are chosen before the spares. Each candidate is timed on the
release's sign-off parasitics at SS with its pin and its route to the spare
added as load (``make eco-taps`` gives the table for a patch). The release's
netlist is read to see which net of a cone carries the function and which of
its copies (a root gate or an inverter leaf) has slack, and nets on the write
strobes and other paths with little slack are left alone.

Patch file
----------

A patch is a text file with one command a line. Words are separated by blanks,
and ``#`` starts a comment that runs to the end of the line. Pins are written
``INSTANCE/PIN`` and every name is written as the DEF writes it, with the
backslashes before brackets (``u_regs.center_row\[3\]$_DFF_P_/D``). The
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
named. The rehearsal's inverter pair reads::

    net rehearsal_pair_inverted
    net rehearsal_pair_restored
    connect spare_c07_inv_4/A net2888
    connect spare_c07_inv_4/Y rehearsal_pair_inverted
    connect spare_c07_inv_3/A rehearsal_pair_inverted
    connect spare_c07_inv_3/Y rehearsal_pair_restored
    move u_regs.center_row\[3\]$_DFF_P_/D rehearsal_pair_restored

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

``tests/cases/eco_refused/`` holds one patch for several of these faults, each
with the reason it must give on its ``expect:`` line. They run on the
rehearsal's variant, and ``@spare:NET`` in a case stands for the spare that the
mapping gave to ``NET``.

Running the change
------------------

The targets live in ``flow/eco.mk``, which is included after
``flow/flow.mk``:

===========================  ==================================================
Command                      Result
===========================  ==================================================
``make eco-source``          the patched copy of the source in
                             ``patched/NAME`` (the source itself when the
                             change has no ``function.patch``)
``make eco-synth``           the copy synthesized with the release's script
                             and settings, the reference for equivalence
``make eco-cells``           its cells and registers against the release's
``make eco-map``             the connection patch and the mapping table
``make eco-metal``           the variant's database and GDS
``make eco-views``           the variant's hand-off views, after its sign-off
``make eco-taps``            each tapped net's slack before and after
``make eco-check-xprop``     the four-state reset check on the patched RTL
``make eco-function``        the patched RTL and testbench through sign-off's
                             design and bench checks, with the configuration
                             ``signoff/bp_slice-NAME.toml``
``make equiv-eco``           the variant's netlist proved equal to the RTL, for
                             a change that keeps the function
``make test-eco-refusals``   every patch in ``tests/cases/eco_refused``, run on
                             the variant, each of which must be refused with
                             its reason
===========================  ==================================================

``ECO_NAME`` names the change (``rehearsal`` unless given), and the variant
folder is ``build/bp_slice_NAME``.

The patched copy lies in ``patched/``, outside ``build/``: the sign-off
command leaves the SRAM models out of a design whose RTL it reaches through a
link, and ``build/`` is one on the development machines.
``scripts/patched_design.py`` points the copy's ``design.json`` at its own
RTL, bench, cases and model.

The targets only read the release folder. The variant is rebuilt when the hash
of one of its inputs changes (the release's ``6_final.odb``, ``.def`` and
``.spef``, the connection patch, the stage and the flow's settings and
constraints), and make never runs a stage of the release on its behalf.

The stage reads the release's ``6_final.odb`` and the parasitics beside it,
records the timing and every cell's master and place, and applies the patch.
The wires of every net whose pins changed are removed, tie nets included, and
those nets alone are routed again on M2 to M5 (``eco_signal_layers``), first
by an incremental global route and then by the detailed router. A tapped net
that the release routed on M6 or M7 therefore loses those wires. Limiting the
detailed router itself to M5 made it route again the 3,271 nets with wire
above M5, so only the global route is limited, and the detailed router still
takes a via to M6 where it must. Nets that the patch left with no pin are
removed. No cell is placed, moved, resized or removed, and no fill is taken
out. The stage compares every cell with the record and fails if one differs.
It then writes the variant and extracts its parasitics.

=========================  ===================================================
File in the variant        Content
=========================  ===================================================
``6_final.odb``, ``.def``  patched and routed layout
``6_final.v``              netlist without fill and taps
``6_final.spef``           the flow's extraction
``6_final.gds``            layout with the cells' own layouts merged
``6_eco.rpt``              every change, the nets routed anew, the cell
                           comparison, the router's violations, and the
                           timing before and after, for the whole block and
                           at the driver of each touched net
``NAME.eco``               the connection patch, written by the mapping
``mapping.rst``            the mapping of each gate and register to its spare
``synth/``                 the patched copy's synthesis
=========================  ===================================================

The spare check judges the variant with ``SPARES_USED`` naming the connection
patch. The spares that it connects are in use: they keep every check of place,
clock, scan enable and scan chain, a flip-flop in use must still feed the next
scan input, and their inputs and outputs may leave the tie nets. Every other
spare must still be free, and the free kinds are listed by cluster.

Sign-off
--------

A change of function is signed off as a variant of its own, as release 1.2
was. Its configuration, ``signoff/bp_slice-NAME.toml``, includes the locked
limits of ``bp_slice`` and carries the same modes, macros, scan entry,
exclusions, allowances and crossings as ``signoff/bp_slice.toml``. Its design
is the patched copy's ``design.json``, and its ``[files]`` name the variant's
DEF and GDS and the copy's synthesized netlist, so that ``equiv`` proves the
layout equal to the resynthesized patched RTL and ``rtl`` compares it with the
patched RTL. Sign-off matches the spare flip-flops with the registers of the
patched RTL that they hold. The configuration of release 1.2 at commit 12ae5d3
is the model to copy.

Its ``[frozen]`` table starts from the release's ``6_final.def`` and keeps:

===============  =============================================================
Entry            Holds
===============  =============================================================
``base_layers``  the same cells in the same places, fill and taps included
``outline``      die and core
``pins``         the shapes of the block's pins
``pin_order``    the edge and order of the pins
``layers``       the wires and vias of V7, M8, V8 and M9, which carry only
                 the supply mesh
===============  =============================================================

The frozen check reports the cells added, removed, resized and moved and the
nets rerouted, and a metal-only ECO must give zero for every cell figure. New
routes are kept to M5 and below by the global route, so a tapped net that the
release routed on M6 or M7 loses those wires, and those layers then differ by
the removed wires. The supply straps on M6 and M7 are special nets, which the
stage never touches, and ``grid`` and ``ir`` judge the mesh again.

The rehearsal
-------------

``eco/rehearsal/gates.txt`` puts a spare buffer in series on the input of one
register of each clock domain and a pair of spare inverters on a third. The
registers are the bridge's answer flag (``hclk``) and two geometry registers
of the register block, which load only when a configuration write completes,
so their inputs have more than 100 ps of setup slack. The sources are
given by pin, so the file holds from one synthesis to the next. ``make
signoff`` and CI run it on the release: the stage itself, the spare check with
the used spares named, the equivalence of the variant with the RTL, and the
refused patches. The table gives the stage's report on release 1.3
(``build/bp_slice_rehearsal/6_eco.rpt``, run 13). At the stage's own reading,
with the router's timer and extraction, the block's worst setup at SS goes from
+10.0 to +9.0 ps and its worst hold at FF stays +9.6 ps; no cell is placed,
moved, resized or removed, and ten nets are routed anew.

===========================  ====================  ===================
Net                          Setup at SS before    Setup at SS after
===========================  ====================  ===================
bridge answer flag input     +813.7 ps             +750.2 ps
geometry register input      +146.8 ps             +143.2 ps
inverter pair input          +150.0 ps             +102.3 ps
===========================  ====================  ===================

A rehearsal variant is not signed off by the sign-off command, because it
changes no function and a second run would add about 15 minutes to every
release run. The equivalence proof and the stage's own cell comparison stand
in for the ``equiv`` and ``frozen`` checks.
