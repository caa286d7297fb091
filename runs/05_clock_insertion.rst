Run 5: clock insertion delay trials
===================================

Tree stage only, from the placed database of run 4, 6 threads. Nothing was
routed and no file of the flow changed.

Run 4 met the plan's 40 ps of skew but not its 300 ps of insertion delay:
322.9 ps mean and 337.8 ps max at SS on the final database. At the tree stage
the worst register was 344.5 ps behind the ``clk`` pin without derates. Every
register sits seven cells behind the pin: the root buffer at the south pin, a
99 um trunk to a buffer at the middle of the die, one regional buffer, the
clock gate, and two or three levels below the gate. RVT cells at SS cost 30 to
46 ps each, so the cells alone give 293 ps, the pin's BUFx2 driver 21.6 ps and
the wires about 30 ps. 8,704 of the 9,018 registers are behind one of 84 clock
gates. The eight widest gates (the loader's column and lower gates, three
groups of the column unit, two lane gates and the walk gate) spread their
registers over up to 147 by 155 um, so each needs three levels below it, and
the tree builder pads every other branch to match them. The wires are not the
cause: the upper clock nets already run mostly on M6 and M7, and the trunk
costs about 10 ps.

==================================================  ================  ======================
Trial                                               Max latency (ps)  Note
==================================================  ================  ======================
run 4's settings                                    344.5             mean 337.0, depth 7-8
clock wires on M6 and M7 (M5 to M7)                 339.0 (339.5)     best, mean 326.0
buffer lists (BUFx12f, BUFx10, BUFx24, inverters)   348 to 448        worse
leaf slew aim 20, 25, 45 ps                         404.6, 366.2,     worse
                                                    356.2
the tree builder's own gate cloning                 355.9             271 copies
widest gates split by hand                          372.3             37 copies
gates moved to the median of their registers        374.1
BUFx24 root                                         354.4
skew bound 60 ps, wire rules, buffer distance       344.5 to 345.2    no change
untimed tree                                        390.5
LVT clock buffers, for diagnosis only               279.3 to 294.7    against the plan
==================================================  ================  ======================

No change that keeps the clock tree in RVT, as the plan asks, reached 300 ps,
and the best one was 40 ps short, so none was routed. The miss stays in
``signoff/pending`` with its figure and cause. LVT clock buffers would meet the
target, but they are a change of the plan, and they would take about 555 cells
out of the RVT share, which Vt recovery leaves only one point above its 30%.
