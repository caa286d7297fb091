Run 3: first whole sign-off
===========================

RTL of c686d82, flow of 975f1f3 with the shift constraints fixed, 8 threads.
Layout to GDS in about 8 minutes; the whole sign-off in 21 minutes.

The flow's own reports::

    setup at ss: worst 10.1 ps, total 0.0 ps
    hold at ff: worst 9.7 ps, total 0.0 ps
    standard cells: 52793, 8219.0 um2, macros 11203.9 um2, taps 133.1 um2
    cells 52793: RVT 16366 (31.0%), LVT 33722 (63.9%), SLVT 2705 (5.1%)

Vt recovery moved 1,498 SLVT and 5,080 LVT cells to RVT. Setup at SS went from
+26.4 to +10.1 ps and TT leakage from 59.9 to 46.8 uW.

The sign-off command passed 25 checks, among them bench, coverage, mutants,
gatesim, equiv, rtl, slack (39 of 39), clocks, electrical, sdc, constrained,
exceptions, placement, grid, routing, power and ir, and failed four::

    FAIL  structure    fail unread_input: s_ahb_htrans[0]
    FAIL  crossings    fail unlisted/func: 1784 crossings with no [[crossing]] entry
    FAIL  drc          fail rule/M7.W.2: 15 of 'Max. horizontal width of M7 : 640nm'
    ERROR record       runs/signoff.csv has no row for bp_slice

``s_ahb_htrans[0]`` only tells SEQ from NONSEQ and BUSY from IDLE, which a
subordinate of single-word registers answers alike, and is now listed with
that reason. The crossings were listed: the request, acknowledge and interrupt
synchronizers, the reset synchronizers and the catcher, the held request fields
and the held answer as qualified by those synchronizers, and the asynchronous
assertion of the compute reset into the synchronous resets and clock-gate
enables, which the check cannot verify and prints as such.

The M7 markers lay along whole M6 straps (0.02 to 227.43 um in x, 0.27 um
high). The M6 and M8 straps both run east to west, and pdngen joined them with
a via stack along their whole overlap, whose M7 pad is far wider than 640 nm.
The grid now joins them through 0.544 um M7 straps that cross both, every
21.6 um. The deck ran on 79 of 391 windows of 10 um, so the fix is judged by
the next whole run.

Figures of this run: setup +12.5 ps (func, SS), hold +9.1 ps (func, FF),
clock latency 318 ps and skew 20.7 ps at SS, power 70.4 mW (48.9 mW of it the
macros' estimate), static drop 1.54% (10.8 mV).
