Integration notes
=================

``bp_slice`` is delivered as a hard macro. The processor places sixteen
copies. This page lists what the top level must provide and what it can rely
on. ``make views`` writes the hand-off views of the final layout into
``build/bp_slice/views/``:

====================  ========================================================
File                  Content
====================  ========================================================
``bp_slice.gds``      layout, with the ASAP7 cells as instances and the SRAMs
                      as empty cells of the kit's abstract
``bp_slice.lef``      abstract with pins and obstructions
``bp_slice_ss.lib``   timing view at SS, 0.63 V, 100 C
``bp_slice_tt.lib``   timing view at TT
``bp_slice_ff.lib``   timing view at FF
``bp_slice.v``        routed netlist, without fill and taps
``bp_slice.spef``     extracted parasitics
``bp_slice.sdc``      the constraints of mode ``func``
====================  ========================================================

Each timing view is written in a session with its corner alone, from
constraints without the block's drivers, loads and derates, because the top
applies its own. The SRAMs have typical timing views only, so paths through them
are estimates at every corner.

Clocks and resets
-----------------

``clk`` (1.000 ns) and ``hclk`` (2.000 ns) enter at the south edge and are
asynchronous to each other. The block's own tree starts at each clock pin, so
the top must balance to the clock latencies given in the block's Liberty views.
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
The budgets (500 ps in and out, counted from the mean clock arrival at the
block's registers) leave no time for a sixteen-way AND between a ready and a
valid in one cycle.

After a system reset the source sends a header first. A slice that is reset
alone finds the packet boundary again at the next ``s_proj_tlast``, and starts
work at the next packet with FIRST set once software has enabled it. The
source does not need to know about it.

Every packet must satisfy WINDOW_COLUMN + 65 <= C for all sixteen slices, or the
slices whose window ends beyond C discard it and flag a packet error.

Voxel stream and configuration
------------------------------

The voxel stream is an ordinary AXI4-Stream manager, with 400 ps budgets. The
AHB-Lite port is a subordinate with 900 ps budgets on ``hclk``, and ``irq`` is a
level output in the ``hclk`` domain.

Floorplan and power
-------------------

The block reserves a 25 by 25 um square at its north-east corner for the chip's
process and thermal monitor. It holds no cell and no shape on M1 to M7, and only
the M8 and M9 supply mesh crosses it. Signal pins are on M4 to M7, on the edges
given in the interface specification. Supply pins ``VDD`` and ``VSS`` are on M9.
The top must connect its M9 or upper mesh to them over the whole block.

The static drop inside the block stays within 3% of the supply on each rail at
the workload's power with 1.5 mW for each row bank and 4 mW for each
accumulator bank. The top's own drop adds to it, so the chip's budget must
allow for both.

Test
----

Nine scan chains: chains 0 to 7 in the ``clk`` domain and chain 8 in the
``hclk`` domain, shifted at 100 MHz with ``scan_en`` and ``test_mode`` high.
In ``test_mode`` the reset synchronizers are bypassed, so the resets are
controlled directly from their pins.
