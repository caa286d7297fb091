Runs
====

Each row is a run of the layout that decided something. Setup is the worst
slack at SS in mode ``func``, hold the worst at FF, both from the flow's final
report unless the row names sign-off. Area is the standard-cell area without
fill and taps. Each run has a record beside this table.

===  =======  =============  ==========  ========  ==========  ========  ===  ========  ====================================
Run  Commit   Stage reached  Setup (ps)  TNS (ps)  Hold (ps)   Overflow  DRC  Area um2  Record
===  =======  =============  ==========  ========  ==========  ========  ===  ========  ====================================
1    9e1f108  placement      +35.5       0         +9.4 ideal  n/a       n/a  7,956     ``01_first_placement.rst``
2    c951408  GDS            +10.0       0         +1.5        0         0    8,280     ``02_first_route.rst``
3    975f1f3  sign-off       +12.5 s/o   0         +9.1 s/o    0         15   8,219     ``03_first_signoff.rst``
4    c1f3cb4  sign-off PASS  +14.2 s/o   0         +3.1 s/o    0         0    8,134     ``04_signoff_pass.rst``
5    db49394  clock tree     +15.6       0         +6.1        n/a       n/a  n/a       ``05_clock_insertion.rst``
6    36c38a4  sign-off PASS  +16.1 s/o   0         +10.5 s/o   0         0    8,251     ``06_closure.rst``
7    954d5c7  release        +16.1 s/o   0         +10.5 s/o   0         0    8,251     ``07_release.rst``
8    4f4ddb0  sign-off part  +7.0 s/o    0         +9.4 s/o    0         0    8,455     ``08_spares.rst``
9    74a149e  release        +15.2 s/o   0         +10.5 s/o   0         0    8,441     ``09_release_1_1.rst``
10   d870450  release        +7.0 s/o    0         +10.0 s/o   0         0    8,441     ``10_release_1_2.rst``
11   12ae5d3  release        +7.0 s/o    0         +10.0 s/o   0         0    8,441     ``11_release_1_2_views.rst``
12   50dcbfe  sign-off PASS  +8.1 s/o    0         +8.8 s/o    0         0    8,464     ``12_folded_base.rst``
13   446e89c  release        +13.6 s/o   0         +9.0 s/o    0         0    8,613     ``13_release_1_3.rst``
14   ae99ab6  release        +3.5 s/o    0         +8.9 s/o    0         0    9,514     ``14_release_1_4.rst``
15   5ca65bc  release        +2.9 s/o    0         +9.4 s/o    0         0    9,532     ``15_release_1_4.rst``
16   012b2a5  reading        +2.9 s/o    0         +9.4 s/o    n/a       n/a  9,532     ``16_measure_first.rst``
17   12accd5  sign-off part  +9.1 s/o    0         +8.8 s/o    0         n/a  9,599     ``17_compact_floorplan.rst``
18   d810c6d  release        +4.0 s/o    0         +9.0 s/o    0         0    9,561     ``18_release_1_5.rst``
19   0fce810  release        +2.3 s/o    0         +8.2 s/o    0         0    9,528     ``19_release_1_6.rst``
20   14f8858  release        +2.4 s/o    0         +8.5 s/o    0         0    9,684     ``20_release_1_7.rst``
21   365cb69  release        +2.1 s/o    0         +9.4 s/o    0         0    9,548     ``21_release_1_8.rst``
===  =======  =============  ==========  ========  ==========  ========  ===  ========  ====================================

"s/o" marks the sign-off command's figure. The DRC column counts markers in
rules that stock blocks do not break. From run 14 the setup figures are at
832 ps, the 1.2 GHz grade's clock, and before it at 1.0 ns. ``signoff.csv``
held the main figures of run 15, release 1.4 (``bp_slice-1g2``), written by
``signoff run --record``; run 14's stand in its record and in the history at
5ca65bc; the main line no longer signs off the 1.0 GHz
configurations, so the figures of runs 10 to 13 (``bp_slice`` and
``bp_slice-saturation``) stand in their records and in the history at
9d4ab42, and those of the folded base (run 12) at 636d02d. Run 6 passed
sign-off but one own check, and run 7 repeated it whole. Run 8 ran the logic,
timing, layout and decks groups only. Run 10 is release 1.2, whose layout is
release 1.1's with 50 spare cells wired, and its row gives release 1.2. Run 11
repeats it whole with the views' read-back mended, and rebuilt the same
layouts. Run 15 repeats release 1.4 on a new clock tree and views check, after
run 14 had passed sign-off with two own checks failing.
Run 16 read release 1.4's final layout only, and changed no stage. Runs 17
and 18 are of the compact outline (``bp_slice-compact``); run 17's row gives
the layout it took, whose sign-off ran the timing groups and the power and
drop groups. ``signoff.csv`` then also held the main figures of run 18,
release 1.5. Run 19 is release 1.6, both outlines; its row gives the full outline, and the
compact one read +4.5 and +8.9 ps with 9,471 um2. ``signoff.csv`` now holds the
main figures of run 19 for both configurations, and those of runs 15 and 18
stand in the history at 9463c14. Run 20 is release 1.7, both outlines; its row
gives the full outline, and the compact one (at f8b4217) read +1.5 and +8.8 ps
with 9,518 um2. ``signoff.csv`` now holds the main figures of run 20 for both
configurations, and those of run 19 stand in the history at 70c681b. Run 21
is release 1.8, both outlines; its row gives the full outline, and the compact
one read +4.5 and +8.9 ps with 9,448 um2. ``signoff.csv`` now holds the main
figures of run 21 for both configurations, and those of run 20 stand in the
history at 0b9ba42.
``layout_compact_routed.png`` and ``layout_routed.png`` are the routed views
of run 21's layouts.
``layout_saturation.png`` is the routed view of release 1.2 with the ECO's new
nets highlighted.
