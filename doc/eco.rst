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

Release 1.2, the saturation flag (``eco/saturation/``), is the first change
made so. Its variant folder is ``build/bp_slice_saturation`` and its
configuration ``signoff/bp_slice-saturation.toml``.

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
input. A ``dff`` line names the register of the patched RTL that the spare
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
named. The new next state of ``interrupt_request`` reads::

    net sat_irq_next
    connect spare_c04_ao22_2/A1 sat_irq_term
    connect spare_c04_ao22_2/A2 net2307
    connect spare_c04_ao22_2/B1 u_regs._0450_
    connect spare_c04_ao22_2/Y sat_irq_next
    move u_regs.interrupt_request$_SDFF_PP0_/D sat_irq_next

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

Running the change
------------------

The targets live in ``flow/eco.mk``, which is included after
``flow/flow.mk``:

===========================  ==================================================
Command                      Result
===========================  ==================================================
``make eco-source``          the patched copy of the source in
                             ``patched/saturation``
``make eco-synth``           the copy synthesized with the release's script
                             and settings, the reference for equivalence
``make eco-cells``           its cells and registers against the release's
``make eco-map``             the connection patch and the mapping table
``make eco-metal``           the variant's database and GDS
``make eco-views``           the variant's hand-off views, after its sign-off
``make eco-taps``            each tapped net's slack before and after
``make eco-check-xprop``     the four-state reset check on the patched RTL
``make eco-function``        the patched RTL and testbench through sign-off's
                             design and bench checks
``make test-eco-refusals``   every patch in ``tests/cases/eco_refused``, run on
                             the variant, each of which must be refused with
                             its reason
===========================  ==================================================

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
``saturation.eco``         the connection patch, written by the mapping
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

``signoff/bp_slice-saturation.toml`` is named ``bp_slice-saturation``. It
includes the locked limits of ``bp_slice`` and carries the same modes, macros,
scan entry, exclusions, allowances and crossings as ``signoff/bp_slice.toml``,
so a change there must be made here as well. Its design is the patched copy's
``design.json``, with the patched RTL and testbench, and its ``[files]`` name
the variant's DEF and GDS and the copy's synthesized netlist, so that ``equiv``
proves the layout equal to the resynthesized patched RTL and ``rtl`` compares
it with the patched RTL. Sign-off matches the spare flip-flops with the
registers of the patched RTL that they hold.

The ``[frozen]`` table starts from the release's ``6_final.def`` and keeps:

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
nets rerouted, and a metal-only ECO must give zero for every cell figure. The
rehearsal of release 1.1 also kept M6, V6 and M7, because its nets were short.
The saturation flag taps reset and decode nets that the release routed partly
on M6 and M7, and their new routes leave those wires out, so those layers
differ by the removed wires and by one via. The supply straps on M6 and M7 are
special nets, which the stage never touches, and ``grid`` and ``ir`` judge the
mesh again.

The release and the variant are signed off side by side by ``make signoff``.
Besides the whole sign-off, the variant passes the project's own checks: scan
shift through every chain, the four-state reset check on the patched RTL and
its failure without the flag's reset, the Vt mix, the clock tree, the spares
with the used ones named, the views read back against sign-off, the abstract
compared byte for byte with the release's, the tap table and the refused
patches.

The saturation flag
-------------------

The function is given in the Rimbey-BP slice interface specification
(Registers) and the accumulator section of the Rimbey-BP slice specification.
In the gates, the overflow of each accumulator word is taken at the selects of
its saturation muxes. Synthesis made two selects a word, one that forces the
sum to the top of the range and one that forces it to the bottom, each with an
inverted copy, so no single net carries both directions. Each word therefore
takes one two-input spare gate on two of its four select nets (a NAND2 of the
two complements, or an XNOR2 of one select and the other's complement), placed
on a leaf where one has slack. Word 5 has roots only.

The captures sit in the four ``clk`` clusters beside the adders (c32, c34,
c37, c38), and the rest of the set logic with them. The count parity and the
sum's valid come from the complement outputs of their registers through a
spare inverter each, so the stall enable gains no load. The set travels about
140 um west through two inverters (c19, c07) to the register block, where the
flag, the enable bit, the interrupt term and the read data of bit 2 take
spares of c00, c07 and c04. The read data decodes the index from nets of the
read multiplexer (``u_regs._0178_`` and ``u_regs._0175_``), because the
address register's own outputs lie on the write strobes, whose slack a first
layout with taps there lost (-60 ps at SS).

The table is the mapping of the final run (``build/bp_slice_saturation/mapping.rst``,
written by ``scripts/eco_map.py``). The distance is from the centre of each
gate's sources, or from its ``near`` cell.

===========================  =====  =================  =======  =============
Register or net              Kind   Spare              Cluster  Distance (um)
===========================  =====  =================  =======  =============
sat_overflow_0               nand2  spare_c38_nand2_2  c38      3.5
sat_overflow_1               nand2  spare_c38_nand2_3  c38      13.6
sat_overflow_2               nand2  spare_c38_nand2_1  c38      15.8
sat_overflow_3               xnor2  spare_c37_xnor2_0  c37      26.7
sat_overflow_4               xnor2  spare_c38_xnor2_0  c38      20.9
sat_overflow_5               xnor2  spare_c34_xnor2_0  c34      17.2
sat_overflow_6               nand2  spare_c37_nand2_2  c37      13.1
sat_overflow_7               xnor2  spare_c32_xnor2_0  c32      16.7
u_accum.overflow_capture[0]  dff    spare_c38_dff_1    c38      1.5
u_accum.overflow_capture[1]  dff    spare_c38_dff_3    c38      2.4
u_accum.overflow_capture[2]  dff    spare_c38_dff_0    c38      3.2
u_accum.overflow_capture[3]  dff    spare_c37_dff_2    c37      0.3
u_accum.overflow_capture[4]  dff    spare_c38_dff_2    c38      1.7
u_accum.overflow_capture[5]  dff    spare_c34_dff_0    c34      0.6
u_accum.overflow_capture[6]  dff    spare_c37_dff_0    c37      0.4
u_accum.overflow_capture[7]  dff    spare_c32_dff_2    c32      0.5
sat_addend_valid             inv    spare_c37_inv_0    c37      13.3
sat_count_odd                inv    spare_c37_inv_4    c37      9.9
u_accum.valid_capture        dff    spare_c37_dff_1    c37      2.1
u_accum.count_capture        dff    spare_c37_dff_3    c37      1.1
sat_any_02                   nand2  spare_c38_nand2_0  c38      3.1
sat_any_15                   nand2  spare_c34_nand2_3  c34      12.2
sat_any_36                   nand2  spare_c37_nand2_3  c37      1.5
sat_any_47                   nand2  spare_c32_nand2_3  c32      25.6
sat_none_0125                nor2   spare_c38_nor2_2   c38      11.6
sat_none_3467                nor2   spare_c37_nor2_1   c37      10.9
sat_any                      nand2  spare_c37_nand2_0  c37      17.3
sat_advanced                 xor2   spare_c37_xor2_0   c37      4.9
sat_hit_n                    nand2  spare_c37_nand2_1  c37      1.4
sat_hit                      nor2   spare_c37_nor2_0   c37      1.1
sat_set                      ao22   spare_c32_ao22_2   c32      8.6
u_accum.saturated            dff    spare_c32_dff_0    c32      0.8
sat_relay_1                  inv    spare_c19_inv_0    c19      9.4
sat_relay_2                  inv    spare_c07_inv_0    c07      2.2
sat_reset                    inv    spare_c00_inv_4    c00      16.7
sat_set_kept                 nor2   spare_c00_nor2_0   c00      14.4
sat_flag_kept                nor2   spare_c00_nor2_3   c00      16.6
sat_enable_kept              nor2   spare_c07_nor2_1   c07      16.4
sat_data_kept                nor2   spare_c07_nor2_2   c07      16.7
sat_flag_or_set              ao22   spare_c00_ao22_2   c00      15.3
sat_flag_next                ao22   spare_c00_ao22_1   c00      15.8
u_regs.saturated_flag        dff    spare_c00_dff_1    c00      14.4
sat_enable_next              ao22   spare_c07_ao22_0   c07      17.4
u_regs.irq_enable[2]         dff    spare_c07_dff_2    c07      15.7
sat_irq_term                 nor2   spare_c07_nor2_3   c07      14.9
sat_irq_next                 ao22   spare_c04_ao22_2   c04      20.2
sat_read_status              nor2   spare_c00_nor2_2   c00      9.3
sat_read_enable              nor2   spare_c07_nor2_0   c07      10.6
sat_read_low                 oa22   spare_c00_oa22_1   c00      22.8
sat_read_next                ao22   spare_c00_ao22_0   c00      27.6
===========================  =====  =================  =======  =============

Of the 1,240 spares, 50 are in use and 1,190 free. The spare check lists the
free kinds of every cluster. c37 and c38 have given all their flip-flops,
NAND2 and XNOR2 gates, so a further change beside the adders takes spares of
c32, c34 or c36.

The rehearsal
-------------

Release 1.1 rehearsed the stage with ``eco/rehearsal.eco``, which changed no
function (two buffers and an inverter pair on three nets with hundreds of
picoseconds of slack). It has been retired from ``make signoff``. The
saturation flag exercises every part of the stage that the rehearsal did, and
more: new nets, spare gates and flip-flops, moved inputs of the release's
registers, and tie nets. A second variant would add about 25 minutes of
sign-off to every release run for nothing that the first does not show. The
refused patches now run on the saturation variant, and the rehearsal's files
remain in the history of release 1.1.
