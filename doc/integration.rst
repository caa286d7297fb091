Integration notes
=================

``bp_slice`` is delivered as a hard macro, and the processor places sixteen
copies. This page gives what the top level must provide and what it can rely
on, for the layout of release 1.1 (commit 74a149e, run 9 in the run
records). Every figure below comes from that run unless another source is
named.

Hand-off views
--------------

``make views`` writes the views of the final layout into
``build/bp_slice/views/``. None of them is committed.

===========================  ==================================================
File                         Content
===========================  ==================================================
``bp_slice.gds``             layout, with the ASAP7 cells as instances and the
                             SRAMs as the kit's empty cells
``bp_slice.lef``             abstract with pins, obstructions and the keep-out
``bp_slice_ss.lib``          timing view at SS (0.63 V, 100 C)
``bp_slice_tt.lib``          timing view at TT
``bp_slice_ff.lib``          timing view at FF
``bp_slice.v``               routed netlist, without fill and taps
``bp_slice.spef``            extracted parasitics of the routed layout
``bp_slice_func.sdc``        constraints of mode ``func``, self-contained
``bp_slice_shift.sdc``       constraints of mode ``shift``, self-contained
``bp_slice_vt_leakage.rst``  Vt mix and standard-cell leakage before and after
                             Vt recovery, with the worst slack at each point
===========================  ==================================================

Each timing view is written in a session with its corner alone, so that no view
takes another corner's delays. Its constraints leave out the block's drivers,
loads and derates, because the top applies its own, and in particular no
driving cell is counted into the clock arcs. The two SDC files name no other
file and no helper. Their port delays are numbers counted from a register clock
pin given with ``-reference_pin``, and their head lists the reasons of every
exception. ``make check-views`` reads the netlist, the SPEF, each SDC and the
kit's Liberty in a fresh timer session for each mode at SS and FF.

Outline and pins
----------------

The outline is 227.448 by 162.540 um (36,969 um2), with core and die equal and
the origin at the lower-left corner. Signal pins lie on M4 to M7:

=======================  =====  =========  =====  ======  =============
Pins                     Edge   Direction  Count  Layers  Position (um)
=======================  =====  =========  =====  ======  =============
``s_proj_tdata[127:0]``  west   input      128    M4, M6  45.8 to 118.5
``s_proj_tready``        west   output     1      M4      79.5
``s_proj_tvalid``        west   input      1      M4      80.5
``s_proj_tlast``         west   input      1      M4      82.0
``m_vox_tdata[127:0]``   east   output     128    M4, M6  86.1 to 95.0
``m_vox_tlast``          east   output     1      M6      95.1
``m_vox_tready``         east   input      1      M4      95.1
``m_vox_tvalid``         east   output     1      M6      95.2
``s_ahb_htrans[1:0]``    south  input      2      M7      16.7 to 26.6
``scan_in[8:0]``         south  input      9      M5, M7  16.8 to 194.1
``s_ahb_hrdata[31:0]``   south  output     32     M5, M7  21.6 to 30.0
``s_ahb_hwdata[31:0]``   south  input      32     M5, M7  23.6 to 27.0
``s_ahb_haddr[11:0]``    south  input      12     M5, M7  23.6 to 27.1
``s_ahb_hwrite``         south  input      1      M7      25.9
``s_ahb_hsel``           south  input      1      M5      26.7
``s_ahb_hready``         south  input      1      M7      26.7
``s_ahb_hsize[2:0]``     south  input      3      M7      26.8 to 27.3
``hclk``                 south  input      1      M5      26.8
``hresetn``              south  input      1      M5      27.9
``s_ahb_hresp``          south  output     1      M7      28.1
``s_ahb_hreadyout``      south  output     1      M5      28.3
``rst_n``                south  input      1      M5      28.7
``irq``                  south  output     1      M7      29.4
``test_mode``            south  input      1      M5      29.4
``clk``                  south  input      1      M7      56.0
``scan_out[8:0]``        south  output     9      M5, M7  82.3 to 83.3
``scan_en``              south  input      1      M5      89.3
=======================  =====  =========  =====  ======  =============

Positions are y on the west and east edges and x on the south edge. No pin is
on the north edge.

The 25 by 25 um square at the north-east corner (x from 202.448 to 227.448 um,
y from 137.540 to 162.540 um) is kept for the chip's process and thermal
monitor. It holds no cell, no row and no shape on M1 to M7, supply included, as
the floorplan check in CI confirms on every placement. The abstract obstructs
M1 to M7 over the whole outline, and writes the square's own M1 to M7
obstructions out as well, so a top that places the monitor in the square must
let it overlap the block there, for example by cutting the square out of the
obstructions in its copy of the abstract.

Supply
------

``VDD`` and ``VSS`` are pins on M9: upright straps 1.6 um wide over the whole
height, ``VSS`` at x = 4.2 + 21.6 k um (eleven straps) and ``VDD`` at
x = 15.0 + 21.6 k um (ten straps), so the two rails alternate every 10.8 um.
Below them the block's M8 straps, also 1.6 um wide, run east to west at
y = 5.113 + 10.8 k um and alternate between the rails. The M8 and M9 mesh is the
only metal that crosses the keep-out. The top must land its supply on every M9
pin over its length. The abstract obstructs M8 only along the block's straps,
and M9 only by its pins.

Clocks
------

``clk`` (1.000 ns) and ``hclk`` (2.000 ns) enter at the south edge and are
asynchronous to each other. Each has its own tree of RVT buffers inside the
block. The insertion delay from the clock pin to the registers, read from the
Liberty views, is:

========  ======  =============  ===========
Clock     Corner  Earliest (ps)  Latest (ps)
========  ======  =============  ===========
``clk``   SS      208.8          313.2
``clk``   TT      151.0          224.5
``clk``   FF      117.9          177.0
``hclk``  SS      86.0           97.6
``hclk``  TT      60.8           68.7
``hclk``  FF      46.6           52.7
========  ======  =============  ===========

These views are written without derates. Sign-off, with 5% derates, measures
the mean arrival at the registers, from which the port budgets count, at
321.7 ps (SS), 229.7 ps (TT) and 177.9 ps (FF) for ``clk``, and at 109.9, 76.8
and 58.2 ps for ``hclk``. The top balances its own tree to the block's clock
pins so that the arrival at the block's registers (the arrival at its pin plus
the figures above) matches the arrival at the top registers that talk to the
block.

Port budgets
------------

Each budget is the part of the clock period that the block's own logic may use
at a port, counted from the clock arrival at the block's registers. The
constraints take that arrival at the register whose latency lies nearest the
mean of its clock's registers (``-reference_pin`` in the SDC), so a budget moves
with the block's tree and not with its clock pin.

=========================  =============  =========  ==========  ===========
Ports                      Clock          Mode       Input (ps)  Output (ps)
=========================  =============  =========  ==========  ===========
``s_proj_*``               ``clk``        ``func``   500         500
``m_vox_*``                ``clk``        ``func``   400         400
``s_ahb_*``, ``irq``       ``hclk``       ``func``   900         900
``scan_in``, ``scan_out``  chain's clock  ``func``   200         200
every port                 both           ``shift``  2,000       2,000
=========================  =============  =========  ==========  ===========

Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs carry 5 fF in the
block's own sign-off. The minimum delay at every port is 0 ps, so the block
meets hold with a top register clocked at the same arrival as its own.

Inside the block hold at FF has 10.5 ps of slack at sign-off. Flat timing
at the top reads hold inside an ASAP7 block 4 to 6 ps worse than the block
alone (the sign-off command's closing notes, ASAP7 blocks at size), and the
block keeps at least 5 ps for that.

Resets
------

Both resets are asserted asynchronously and released inside the block by its
reset synchronizers, so they need no timing at the top beyond a maximum delay
of 1.0 ns. ``rst_n`` and ``hresetn`` can be asserted independently, with the
outcomes given in the interface specification.

Projection stream
-----------------

All sixteen slices receive the same packets, but each has its own handshake.
The processor must drive each slice's ``s_proj_tvalid`` from a broadcaster that
keeps one taken flag per slice: a slice's valid falls once that slice has taken
the current beat, and the source moves to the next beat when every slice has
taken it. The sixteen ``s_proj_tready`` outputs must not be joined into one
ready, because a slice that was ready would then take a repeated beat twice.
The 500 ps budgets leave no time for a sixteen-way AND between a ready and a
valid in one cycle.

After a system reset the source sends a header first. A slice that is reset
alone finds the packet boundary again at the next ``s_proj_tlast``, and starts
work at the next packet with FIRST set once software has enabled it. The
source does not need to know about it.

Every packet must satisfy WINDOW_COLUMN + 65 <= C for all sixteen slices, or the
slices whose window ends beyond C discard it and flag a packet error.

Voxel stream and configuration
------------------------------

The voxel stream is an ordinary AXI4-Stream manager. The AHB-Lite port is a
subordinate on ``hclk``, and ``irq`` is a level output in the ``hclk`` domain.

Power and IR drop
-----------------

At the workload run (``workload`` of the testbench, 1.0 GHz, TT) the block
draws 71.1 mW, of which 48.9 mW is the SRAMs' (their Liberty figures plus the
specification's 1.5 mW for each row bank and 4 mW for each accumulator bank)
and 1.35 mW is leakage, nearly all of it the SRAMs'. These figures are
estimates, because the SRAMs' views are typical only.

The Vt and leakage report reads the standard cells as sign-off reads a layout,
in mode ``func`` with each corner in a session of its own and parasitics
extracted from each database. It gives 73.9 uW at TT before Vt recovery, with
setup +43.4 ps at SS and hold +9.0 ps at FF, and 54.2 uW after it, with
+15.2 ps and +10.5 ps. Its leakage weights each cell's states by the timer's
default activity, where sign-off's power figure above uses the workload.

With the supply ideal at every M9 pin, the static drop inside the block at that
power is:

====  ==========  ======  ============================  ==============================
Rail  Drop        Share   Worst place                   Left to the top of the 3%
====  ==========  ======  ============================  ==============================
VDD   10.7 mV     1.53%   row bank 4, (8.4, 21.2) um    1.47% (10.3 mV)
VSS   9.05 mV     1.29%   row bank 1, (40.1, 141.3) um  1.71% (11.9 mV)
====  ==========  ======  ============================  ==============================

The drops add, so the chip's grid from its bumps down to these pins must stay
within the share left to the top on each rail.

Scan
----

Every flip-flop but the six of the three reset synchronizers is on one of
nine scan chains, stitched by placement:

======  ========  ==========  ================================  ==================================
Chains  Clock     Flip-flops  Scan inputs                       Scan outputs
======  ========  ==========  ================================  ==================================
0 to 7  ``clk``   1,146 each  ``scan_in[0]`` to ``scan_in[7]``  ``scan_out[0]`` to ``scan_out[7]``
8       ``hclk``  112         ``scan_in[8]``                    ``scan_out[8]``
======  ========  ==========  ================================  ==================================

To shift, the tester holds ``test_mode`` high, which bypasses the reset
synchronizers, keeps ``rst_n`` and ``hresetn`` high, raises ``scan_en``, and
clocks ``clk`` and ``hclk`` at up to 100 MHz. The scan flip-flops give their
state inverted on QN, so the flip-flops along a chain hold the shifted bit and
its complement in turn. Each chain of odd length ends in an inverter, so after
as many shifts as it has flip-flops a chain gives back at its output exactly
the bits that entered it. ``scan_en`` low returns every flip-flop to its
functional input for the capture cycle. The project's scan shift check
simulates this on the routed netlist (run 9). The chains include the 160 spare
flip-flops.

Spare cells and metal-only ECOs
-------------------------------

From release 1.1 the layout carries 40 clusters of spare cells, 1,240 cells in
all, spread so that every standard cell lies within 25 um of a cluster. Each
cluster holds RVT inverters, buffers, NAND2, NOR2, AO22, OA22, XOR2 and XNOR2
gates with inputs tied and outputs open, four scan flip-flops and its own tie
cells. The flip-flops of the two clusters nearest the ``hclk`` flip-flops are
clocked by ``hclk``, and all others by ``clk``. They are on the scan chains, so
the chains are longer than in release 1.0. The specification gives the mix and
its reasons, in section Spare cells.

A logic fix after the base layers are fixed is made in metal alone, by the
procedure of the Rimbey-BP slice ECO procedure. The patched layout is a
variant of the release with its own sign-off, in which the base layers, the
outline, the pins and their order, and the wires of M6 to M9 must be those of
the release. A top that already holds the release's abstract keeps it after
such an ECO, and takes the variant's GDS, netlist, parasitics and timing views.

Estimates and what was not checked
----------------------------------

* The SRAMs have typical timing and power views only. Paths through them are
  timed at every corner from the typical view with a 10% derate, and their power
  and leakage come from that view, so these figures are estimates.
* The kit holds no layout of the SRAMs. They are empty cells in the GDS, black
  boxes to DRC and LVS, and only their place, pins and supply connections are
  checked.
* DRC runs the flow's deck on the sign-off command's draw of 10 um windows
  (three draws of 79 of the die's 391 windows), not on the whole die.
* Power is that of the workload run at TT, with activity from a simulation
  without cell delays, so glitch power is left out.
* The static IR drop is computed with the supply ideal at every M9 pin.
* The hand-off shift constraints hold the scan enable pin of every scan
  flip-flop at 1, in place of the ``scan_en`` port that sign-off's shift mode
  holds, because OpenSTA passes no clock edge through a clock gate whose test
  enable is held at 1.
* ``bp_slice.spef`` is the layout flow's extraction. On the database before Vt
  recovery it holds about 9% more net capacitance than the extraction that
  sign-off and the Vt and leakage report make, so the views read back setup
  +10.9 ps at SS where sign-off reads +15.2 ps. The difference is on the safe
  side and was not traced further.
* The hold margin left for the top rests on the sign-off command's note that
  flat timing reads hold inside an ASAP7 block 4 to 6 ps worse than the block
  alone. No top level was timed with this block.
