Run 2: first clock tree, route and partial sign-off
===================================================

RTL of 013081f, flow as in c951408 before its floorplan fix, 8 threads.

Detailed routing stopped with DRT-0073: none of the 556 pins of the four north
row banks had an access point. The floorplan had snapped their y to the row
height (120.690 um), 18 nm off the M4 track pitch. Snapping to the M4 pitch
(120.768 um, now 120.528 at the frozen outline) routed cleanly.

The first clock tree run added 8,649 hold buffers. The port delays of the first
reading of the constraints stayed beside the re-read ones on ports set with
``-add_delay``, so ``scan_en`` and ``test_mode`` were timed from 0 ps. The tree
stage now unsets them before it reads the constraints again, and 1,906 hold
buffers remained.

=========================  ==================  ===========
Stage                      Setup at SS (ps)    Hold at FF
=========================  ==================  ===========
placement, ideal clocks    +36.1               +9.2
tree, before repair        -50.9               -35.9
tree, after repair         +9.8                +6.5
global route, repaired     +21.8               +2.6
routed, extracted          +28.7               +1.5
after Vt recovery          +10.0               +1.5
=========================  ==================  ===========

Global routing had 916 overflowing tracks after its first pass and none at the
end. The router left 0 violations. Vt recovery moved 2,919 SLVT and 3,573 LVT
cells to RVT, and TT leakage of the standard cells fell from 78.2 to 56.1 uW.

Sign-off's slack, electrical and clocks groups then failed three items, all
``output_setup/shift``: -1.30 ns from ``rst_n`` to ``m_vox_tvalid``. With
``test_mode`` the reset synchronizers are bypassed, so the reset pin reaches
the stream outputs in one gate, and the 1 ns bound on the reset left nothing
for the 2 ns output budget of mode ``shift``. The tester holds both resets
released while it shifts, so the shift constraints now hold them at 1 by case
analysis, and the reset bounds apply in ``func`` only.

The routed database came from RTL older than c686d82 (the register file's
request synchronizer), which the equivalence check showed (NOT-EQUIVALENT at
``s_ahb_hresp``). It was rebuilt for run 3.
