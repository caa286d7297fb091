Run 6: closure of the frozen outline
====================================

Commit 36c38a4, from a clean checkout with ``build/`` empty, 8 threads:
``make signoff SIGNOFF_ARGS=--record`` took 59 minutes (layout to GDS 5, the
views 15, the sign-off command 22, the project's own checks 17). The command
gave SIGNOFF PASS on the outline of the locked limits, and five of the six own
checks passed. The sixth, the new read-back of the hand-off views, failed in
mode ``shift`` and was mended at f4bb9d6 (below). Run 7 repeats the whole run
on the mended commit.

::

    PASS  slack        39 of 39 items passed, 475 s
    PASS  clocks       16 of 16 items passed, 1190 s
    PASS  ir           2 of 2 items passed, 1280 s
    PASS  drc          3 of 3 items passed, 1299 s
            note: the deck ran on 79 of the die's 391 windows; --seed draws others
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS bp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    clock tree: PASS, clk 324/339 ps mean/max, skew 28 ps; hclk 114/117 ps mean/max, skew 7 ps (targets 350 and 40 ps at SS, SPEF 6_final.spef, 6_final.def)
    leakage: PASS, 53.051 uW standard-cell leakage at TT, setup +10.4 ps at SS, hold +10.4 ps at FF (propagated clocks, SPEF 6_final.spef, 6_final.def)
    views: FAIL, shift at ss, setup +785.8 ps, hold +35.6 ps, nets without parasitics 0, unconstrained endpoints 16257

Changes since run 4
-------------------

* The locked limits gained a goal on ``die_area_um2`` (at most 36,970 um2).
  The outline gives 36,969 um2 and the goal passes.
* The plan's clock insertion target is 350 ps at the latest register, because
  the RVT tree has seven cells on every branch (run 5). The clock tree check
  passes at 339 ps and ``signoff/pending`` is empty. With 100 and 5 ps as its
  targets the check still fails on this layout, as ``test-checks`` requires.
* The ECO stage pads hold at FF to 6 ps. Below 6 ps it found 21 endpoints, and
  repair added 1,517 hold buffers and resized 245 cells, so the layout has 52,836
  cells in place of 51,319. The router rewired 3,458 nets with no violation,
  and setup at SS read 28.4 ps in the stage against 28.5 ps before.
* The hand-off views now hold one self-contained SDC for each mode and the Vt
  mix and leakage report, and ``check-views`` reads the views alone in a fresh
  timer session.
* A crossbar unit bench produces the exact sequence of review case S2 and runs
  in CI. The two surviving ``bp_lane`` mutants are written down in the
  testbench notes as unobservable at the ports in every run, with the reason.
* The README picture shows the floorplan, and ``layout_routed.png`` here keeps
  the routed view.

============================================  ===============  ===============
Figure                                        Run 4            Run 6
============================================  ===============  ===============
Setup at SS, ``func``, sign-off               +14.2 ps         +16.1 ps
Hold at FF, ``func`` and ``shift``, sign-off  +3.1 ps          +10.5 ps
Setup at SS, ``shift``, sign-off              +772.8 ps        +786.7 ps
Cells placed                                  51,319           52,836
Standard-cell area                            8,133.7 um2      8,251.5 um2
SLVT and RVT shares                           9.2% and 31.0%   6.3% and 31.0%
Standard-cell leakage at TT, after recovery   66.1 uW          53.1 uW
Clock insertion, latest register at SS        337.8 ps (fail)  339 ps (pass)
Power at the workload, estimate               70.4 mW          70.5 mW
IR drop, VDD and VSS, estimate                1.53% and 1.29%  1.53% and 1.29%
============================================  ===============  ===============

Recovery moved 2,641 SLVT and 3,951 LVT cells to RVT, against 1,233 and 4,888 in
run 4. The hold buffers left more setup slack on the short paths, so more SLVT
cells could go.

Worst paths at sign-off
-----------------------

Setup at SS in ``func``, +16.1 ps, group ``clk``::

    Startpoint: u_colgeom.s14_vz[0]$_DFF_P_ (clocked by clk)
    Endpoint: u_colgeom.out_v0[1]$_DFF_P_ (clocked by clk)
      0.3498 ^ u_colgeom.s14_vz[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.4561 v u_colgeom.s14_vz[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      0.5272 ^ u_colgeom._11125_/CON (FAx1_ASAP7_75t_L)
      ...      26 more cells, full adders, AOI21, AO21 and MAJ
      1.2455 ^ u_colgeom.out_v0[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
      1.2616   data required time
      0.0161   slack (MET)

Both registers belong to the column geometry unit, which the placer put west of
the middle just below the north row banks: the start at (35.5, 95.0) um and the
end at (69.8, 91.3) um. The path is the carry of the row-coordinate sum, about
0.9 ns of logic through full adders and an AND-OR carry chain, with short wires.
Of its 27 cells 16 are SLVT, 4 LVT and 7 RVT, and the RVT cells come from
recovery, which left the path at its 10 ps margin. If it
failed, the first step would be to return those cells to LVT, since RVT stands
at 31.0% and can give up a few cells. The next would be a carry-lookahead form
of this one sum. The worst path of group ``path delay`` at SS is the
reset-to-output path from ``hresetn`` through one NAND to
``s_ahb_hreadyout`` at the south edge, at +19.4 ps of its 100 ps (the 1 ns
crossing bound less the 900 ps output budget).

Hold at FF in ``func``, +10.5 ps, group ``clk``::

    Startpoint: u_accum.upper_last$_SDFFE_PP0P_ (clocked by clk)
    Endpoint: u_accum.m_vox_tlast$_SDFF_PP0_ (clocked by clk)
      0.1567 ^ u_accum.upper_last$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
      0.1920 v u_accum.upper_last$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
      0.1921 v u_accum.m_vox_tlast$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)
      0.1880 ^ u_accum.m_vox_tlast$_SDFF_PP0_/CLK, behind u_accum.u_output_gate
      0.1816   data required time
      0.0105   slack (MET)

This is a scan hop between two neighbouring flip-flops of the drain, at
(189.5, 79.7) and (190.5, 80.5) um below accumulator bank 1 and the voxel pins.
The scan output drives the next scan input with no cell between, and the
capture register's clock passes the output stage's clock gate, 31 ps after the
launch. The 50 endpoints under 12 ps are all register inputs, 41 of them scan
inputs. The worst SRAM input is a write-data pin of row bank 0 at +14.7 ps,
whose hold rests on the typical-only view, so the SRAMs do not set the margin.
If it
failed, a delay cell on the ``SI`` pin would mend it, which the ECO stage's hold
repair does by itself once its target is raised.

Setup at SS in ``shift``, +786.7 ps, group ``path delay``::

    Startpoint: u_regs.acknowledge$_SDFFE_PP0P_ (clocked by clk)
    Endpoint: u_bridge.u_acknowledge_sync.first_stage$_SDFF_PP0_ (clocked by hclk)
      0.0947 v u_regs.acknowledge$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
      0.1774 ^ u_bridge.u_acknowledge_sync.first_stage$_SDFF_PP0_/D
      1.0000   max_delay
      0.7867   slack (MET)

The acknowledge of the configuration bridge crosses from ``clk`` to ``hclk``.
In shift mode every clock runs at 10 ns, so the 1 ns bound on the crossing is
the tightest check. Both registers sit at the south edge between row bank 7 and
accumulator bank 0, at (25.7, 39.2) and (28.2, 7.0) um. If it failed, the first
step would be to place the synchronizer next to the register file. The worst
register path of ``shift`` has 7,431 ps of slack.

Hand-off views read back
------------------------

``check-views`` reads ``bp_slice.v``, ``bp_slice.spef``, the mode's SDC and the
kit's Liberty of one corner in a fresh OpenSTA session. Beside sign-off's
figures:

======  ======  ================  ================  ===============  ===============
Mode    Corner  Setup, views      Setup, sign-off   Hold, views      Hold, sign-off
======  ======  ================  ================  ===============  ===============
func    SS      +10.4 ps          +16.1 ps          +31.3 ps         +30.1 ps
func    FF      +60.6 ps          +60.7 ps          +10.4 ps         +10.5 ps
======  ======  ================  ================  ===============  ===============

The views read the flow's own extraction, and sign-off extracts the layout
itself, which explains the 5.7 ps of setup at SS. In ``shift`` the session
found 16,257 endpoints without a constraint. The shift SDC holds ``scan_en`` at
1 by case analysis, and OpenSTA passes no clock edge through a clock gate whose
test enable is held at 1, so every gated register lost its clock. Sign-off
times those registers. Two changes to the view did not serve:

==========  ===========================================  ==========================================
Commit      Shift view                                   Read back at SS
==========  ===========================================  ==========================================
0ece800     ``scan_en`` free                             setup -1,745 ps, from ``scan_en`` launched
                                                         on ``hclk`` to a ``clk`` register's ``SE``,
                                                         against the 1 ns crossing bound
52b2453     ``scan_en`` free, paths from it false        9,207 scan enable inputs unconstrained
f4bb9d6     case analysis on the ``SE`` pin of each of   no unconstrained endpoint, setup
            the 9,120 scan flip-flops, ``scan_en``'s     +785.8 ps, hold +31.3 ps
            crossings false
==========  ===========================================  ==========================================

The last form matches the mode: every flip-flop takes its scan input, the clock
gates pass the clock, and the port stays high for the whole shift, so it has no
crossing. Its head says why. Run 7 reads it.

Not checked
-----------

DRC ran on 79 of the 391 windows of 10 um. The SRAMs have no layout, so they
are black boxes to DRC and LVS, and their timing and power views are typical
only: the power, the IR drop and the paths through them are estimates.
