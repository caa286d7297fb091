Run 1: first synthesis and placement
====================================

Commit 9e1f108 (RTL of 013081f), full size, LANES = 4, 1.0 ns, SS.

The first synthesis of the whole slice gave 48,370 cells and 9,126 registers,
which settled LANES at 4: the four lanes take 21,390 cells, so two lanes would
leave about 38,000 and miss the 50,000 of the plan by further, and LANES = 8
misses the rate of 0.7 in the cycle model. Cells by unit (``scripts/unit_cells.py``
on ``1_synth_cells.txt``):

==============  ======  ======
Unit            Copies  Cells
==============  ======  ======
bp_lane         4       21,390
bp_colgeom      1       15,105
bp_accum        1       2,963
bp_regs         1       2,335
bp_loader       1       1,421
bp_row_bank     8       788
bp_xbar         1       555
bp_seq          1       513
bp_ahb_bridge   1       223
bp_acc_bank     2       25
top level       1       3,046
total                   48,370
==============  ======  ======

The synthesis estimate missed the clock by 89 ps on the lane multipliers and
on the reset path into the clock-gate enables, but after placement, with scan
flops, clock gates, 5% derates and 30 ps of uncertainty, the flow's timing at
SS showed the block met::

    utilization 52.5% of the core less the keep-out (cells 7956.4 um2, macros 11203.9 um2)
    worst setup slack 35.5 ps, total 0.0 ps
    worst hold slack 9.4 ps

The die came out 227.9 by 162.8 um. The floorplan check passed 6 of 6 items
at the floorplan and 7 of 7 after placement. Clocks were ideal, so hold is not
meaningful yet.
