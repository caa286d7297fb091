Run 4: sign-off PASS on the frozen outline
==========================================

RTL of c686d82 (frozen), flow of c1f3cb4, 8 threads. Layout to GDS in about
8 minutes, the whole sign-off with ``--record`` in 22 minutes. The M7 straps
between M6 and M8 removed the M7.W.2 markers of run 3, and the listed
crossings and the allowed ``s_ahb_htrans[0]`` cleared the other two failures::

    PASS  crossings    8 of 8 items passed, 360 s
    PASS  slack        39 of 39 items passed, 408 s
    PASS  lvs          7 of 7 items passed, 625 s
    PASS  drc          3 of 3 items passed, 1252 s
            note: the deck ran on 79 of the die's 391 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1324 s
    SIGNOFF PASS bp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The tree stage added 1,469 hold buffers (setup -84.9 ps and hold -31.7 ps
before its repair). Global routing had no overflow and the router left no
violation.

Worst slack of each mode from sign-off, with extracted parasitics and 5%
derates (10% on the SRAMs, whose views are typical only, so the paths through
them are estimates):

======  ===========  ==========  ==========
Mode    Corner       Setup (ps)  Hold (ps)
======  ===========  ==========  ==========
func    SS           +14.2       +11.3
func    TT           +46.4       +5.2
func    FF           +60.8       +3.1
shift   SS           +772.8      +11.3
shift   FF           +891.4      +3.1
======  ===========  ==========  ==========

Vt recovery, from the flow's report (standard-cell leakage at TT, worst slack
in ``func``)::

    before: setup at ss 28.5 ps, hold at ff 2.7 ps, leakage at tt 0.0730 mW, cells 51319: RVT 9788 (19.1%), LVT 35555 (69.3%), SLVT 5976 (11.6%)
    SLVT to RVT: 1233 cells
    LVT to RVT: 4888 cells
    after: setup at ss 10.2 ps, hold at ff 2.7 ps, leakage at tt 0.0625 mW, cells 51319: RVT 15909 (31.0%), LVT 30667 (59.8%), SLVT 4743 (9.2%)

The project's leakage script reads the routed database before recovery and the
final one after it, each corner in its own session, with the extracted
parasitics. It counts somewhat more leakage than the flow's estimate::

    leakage: PASS, 76.628 uW standard-cell leakage at TT, setup +39.2 ps at SS, hold +2.9 ps at FF (propagated clocks, SPEF 5_route.spef, 5_route.def)
    leakage: PASS, 66.098 uW standard-cell leakage at TT, setup +10.3 ps at SS, hold +2.9 ps at FF (propagated clocks, SPEF 6_final.spef, 6_final.def)

The SRAMs' leakage at TT (1,289 uW in their Liberty) is left out of both.

The project's own checks on ``6_final.def``::

    Vt mix: PASS, SLVT 9.2% (at most 35%), RVT 31.0% (at least 30%) (51319 cells of 6_final.def)
    scan shift: PASS, 9 chains (1 x 104, 8 x 1127 flops) shifted 1227 bits unchanged, netlist of build/bp_slice/6_final.def
    clock tree: FAIL, clk insertion 337.8 ps over 300 (targets 300 and 40 ps at SS, SPEF 6_final.spef, 6_final.def)

The tree meets its skew target (27.6 ps) but not the plan's 300 ps of
insertion delay (322.9 ps mean, 337.8 ps max), which stays open in
``signoff/pending``. The SRAM clock pins arrive 38 to 85 ps ahead of the
registers at SS. Sign-off's DRC reads 79 of the 391 windows of 10 um of the
die. Two more draws of 79 windows (``--only drc --seed 2`` and ``--seed 3``)
passed too, so up to 237 windows were checked, and at least 154 were not.

``make signoff`` at commit bf50a5a, on the same layout (nothing was rebuilt),
ran the command with the recorded figures and then the project's own checks in
32 minutes, and ends as it must while the clock target is open::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 4 passed, 1 failed
