Run 8: first layout with spare cells
====================================

Commit 4f4ddb0, the flow to GDS on 4 threads, then the sign-off groups
``logic``, ``timing``, ``layout`` and ``decks`` on that build (28 minutes).
The bench groups were left out because the bench was being changed at the
time. The run placed 38 clusters of spare cells, 1,178 cells, after the first
global placement.

The flow closed as before, and every sign-off check that ran passed:

======================  ===========  ==========
Figure                  Run 7 (1.0)  Run 8
======================  ===========  ==========
Standard cells          52,836       54,381
Cell area (um2)         8,251        8,455
Setup at SS, sign-off   +16.1 ps     +7.0 ps
Hold at FF, sign-off    +10.5 ps     +9.4 ps
Clock insertion, max    339 ps       341 ps
Power (estimate)        70.5 mW      71.3 mW
IR drop, VDD            1.53%        1.53%
======================  ===========  ==========

The worst setup path at SS now runs from the port ``s_proj_tvalid`` into the
enable of the loader's column clock gate (``u_loader.u_column_gate``), within
the port budget of 500 ps. Sign-off proved the routed netlist equal to the
synthesized one and to the RTL with the spare flip-flops on the chains and the
spare gates unconnected, and its structure check lists no spare.

The spare check failed on the final layout::

    spares: FAIL, distance: 2 cells farther than 25.0 um from every cluster centre
        sram_clock_pin_53141 at (86.9, 162.4) is 29.7 um from c12
        sram_clock_pin_43139 at (76.7, 162.4) is 28.1 um from c12

Both cells are the buffers that the clock stage puts beside the clock pins of
row banks 2 and 3, at the north end of their channel. They do not exist when
the clusters are placed, and the logic nearest that end lay 21 um from a
cluster. The placed layout had passed the same check at 23.5 um.

The fix covers a point outside each macro's halo at its clock pin as well as
the logic cells (commit 8e77ff6). That adds two clusters at the north ends of
the channels of row banks 0 and 1 and of row banks 2 and 3, 40 in all, and the
final layout of that commit passes the check at 22.3 um. The same layout gives
setup +10.2 ps at SS and hold +10.4 ps at FF in the flow's own report, and the
clock tree check passes at 349 ps. Run 9 signs it off.
