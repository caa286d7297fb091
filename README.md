# Rimbey-BP slice

`bp_slice` is one slice of a helical cone-beam CT backprojector. It holds a
tile of 512 voxel columns by eight z-slices in two accumulator SRAMs, and for
every view of a shared, filtered projection stream it adds the weighted,
bilinearly interpolated detector sample to each voxel inside the Pi-window.
Finished tiles leave on a voxel stream, and configuration sits behind AHB-Lite.
The block is one flat ASAP7 macro of 54,261 standard cells, 1,240 of them spare
cells for metal-only fixes, and ten SRAM macros, signed off at 1.0 GHz at the
SS corner.

![bp_slice floorplan: eight row banks, two accumulator banks, the keep-out at the north-east corner and the 40 spare-cell clusters in yellow](doc/layout.png)

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Compute clock, setup at SS, mode func | 1.0 GHz, slack >= 0 | +15.2 ps | sign-off, run 9 |
| Hold at FF, modes func and shift | slack >= 0 | +10.5 ps | sign-off, run 9 |
| Fabric clock and port budgets | 500 MHz; 500, 400 and 900 ps | met (slack, clocks and sdc pass) | sign-off, run 9 |
| Scan shift, setup at SS | 100 MHz | +789.4 ps | sign-off, run 9 |
| Outline | 1.4:1, 52% of the core less the keep-out, at most 36,970 um2 | 227.448 x 162.540 um, 36,969 um2 | sign-off goal, run 9 |
| Keep-out, north-east | 25 x 25 um, no cells, no M1 to M7 | empty | floorplan check, CI at a2dd296 (same placement); spare check, run 9 |
| Layers | signals M1 to M7, supply M8 and M9 | signals on M2 to M7 | sign-off routing, run 9 |
| Static IR drop, each rail | at most 3% | VDD 1.53%, VSS 1.29%, estimate | sign-off, run 9 |
| Vt mix | SLVT at most 35%, RVT at least 30% | 6.1% and 31.0% | `scripts/vt_mix.tcl`, run 9 |
| Sustained throughput | at least 0.7 updates per lane per cycle | 0.8514 | sign-off goal (bench `workload`), run 9 |
| Cells | at most 100,000 | 47,457 synthesized, 54,261 placed | sign-off, run 9 |
| Standard-cell leakage at TT, with worst slack | reported before and after Vt recovery | 73.9 uW (setup +43.4, hold +9.0 ps) before, 54.2 uW (+15.2, +10.5 ps) after | Vt and leakage report, run 9 |
| Clock insertion delay (plan) | 350 ps at the latest register at SS | 349 ps (333 ps mean) | `scripts/clock_tree.tcl`, run 9 |
| Clock skew (plan) | 40 ps at SS | 34 ps | `scripts/clock_tree.tcl`, run 9 |
| Hold margin for the top (plan) | at least 5 ps at FF | +10.5 ps | sign-off, run 9 |
| Spare cells (plan) | about 2% of the cells, every cell within 25 um of a cluster | 1,240 cells (2.3%) in 40 clusters, farthest cell 22.3 um | `scripts/check_spares.tcl`, run 9 |
| Coverage, lines and branches | at least 90% | 100% and 100% | sign-off, run 9 |
| Mutants, all and control | 85% and 70% | 30 of 30, 20 of 20 | sign-off, run 9 |
| DRC and LVS | no error beyond a stock block's | pass (DRC on three draws of 79 of the 391 windows) | sign-off, run 9 |

Power at the workload is 71.1 mW at TT (run 9). Figures that rest on the
SRAMs' typical-only timing and power views are estimates: power, IR drop,
leakage of the SRAMs and the paths through them.

## Releases

| Release | Commit | Sign-off run | Change |
|---|---|---|---|
| 1.0 | 954d5c7 | run 7 | first release: timing, Vt mix, IR drop and throughput closed, hand-off views |
| 1.1 | 74a149e | run 9 | 40 clusters of spare cells, a rehearsed metal-only ECO stage, a bench run that catches every mutant, the leakage report read as sign-off reads a layout |

Release 1.0 stays buildable from its commit.

## Release 1.1

Release 1.1 is the layout of commit 74a149e, judged by run 9 in
[runs/](runs/README.rst). From a clean checkout with `build/` empty,
`make signoff SIGNOFF_ARGS=--record` gave **SIGNOFF PASS** for the release
with every own check passing, and **SIGNOFF PASS** for the metal-only ECO
rehearsal beside it. `signoff run signoff/bp_slice.toml --release` then gave
**SIGNOFF PASS** on 29 checks, the record of the first run's figures included.
[signoff/pending](signoff/pending) is empty.

Closed: timing at SS and FF in both modes, the port budgets, the outline and
keep-out, the Vt mix with setup and hold met, IR drop, the sustained
throughput, the clock tree against the plan's targets, the spare cells against
the plan, the metal-only ECO stage on a patch that keeps the function, and the
hand-off views, which `make check-views` reads back in a fresh timer session.

Open: nothing is on the pending list. The known limits below stay with the
release.

### What changed for the top-level team since 1.0

| View | Change |
|---|---|
| Pins and outline | none: the LEF abstract is byte for byte that of release 1.0 |
| LEF | none, as above |
| GDS | new: 1,240 spare cells in 40 clusters, and the placement and routing that follow from them |
| Liberty | the same pins and arcs with new values: the median arc moves by 12 ps at SS and 7 ps at FF, the largest is the setup time of `s_proj_tdata[80]` at SS (from -74 to +68 ps, within the 500 ps budget), and the latest `clk` insertion at SS is 313 ps (304 ps in 1.0) |
| Netlist, SPEF, SDC | new with the layout; the scan chains are longer (8 of 1,146 and 1 of 112 flip-flops, against 1,127 and 104) |
| Vt and leakage report | read in mode `func` with parasitics extracted from each database, as sign-off reads a layout |

A metal-only fix to release 1.1 keeps this abstract: the ECO configuration
freezes the base layers, outline, pins, pin order and the wires of M6 to M9,
and the variant's abstract from the rehearsal equals the release's. The
procedure is in [doc/eco.rst](doc/eco.rst).

### What the top-level team receives

`make views` (also part of `make` and `make signoff`) writes into
`build/bp_slice/views/`:

| View | File |
|---|---|
| GDS, cells as instances, SRAMs as the kit's empty cells | `bp_slice.gds` |
| LEF abstract with pins, obstructions and the keep-out | `bp_slice.lef` |
| Liberty at SS, TT and FF, each written with its corner alone | `bp_slice_ss.lib`, `bp_slice_tt.lib`, `bp_slice_ff.lib` |
| Routed netlist without fill and taps | `bp_slice.v` |
| Extracted parasitics | `bp_slice.spef` |
| Self-contained constraints of modes func and shift | `bp_slice_func.sdc`, `bp_slice_shift.sdc` |
| Vt-mix and leakage report | `bp_slice_vt_leakage.rst` |

None of them is committed. [doc/integration.rst](doc/integration.rst) gives
the outline, pins, keep-out, supply mesh, clock insertion, port budgets, power,
scan, spare cells and the rules for the top.

### Known limits

- The SRAMs have typical timing and power views only, so power, IR drop and
  the paths through them are estimates, and the GDS holds them as empty cells.
- DRC runs on the sign-off command's draw of 79 of the die's 391 windows of
  10 um, not on the whole die.
- The hand-off shift constraints hold the scan enable pin of every scan
  flip-flop at 1 in place of the `scan_en` port, because OpenSTA stops the clock
  at a clock gate whose test enable is held at 1.
- The hand-off SPEF is the layout flow's extraction, which holds about 9% more
  net capacitance than sign-off's, so the views read back setup +10.9 ps at SS
  where sign-off reads +15.2 ps.
- The abstract obstructs M1 to M7 over the keep-out too, so a top that places
  the process and thermal monitor there must let it overlap the block.
- No top level was timed with the block's views. The hold margin left for the
  top rests on the sign-off command's note on ASAP7 blocks.
- The clock insertion delay is 349 ps against the plan's 350 ps at the latest
  register, 1 ps inside it.
- The ECO stage rewires spare cells and reroutes; a change of function also
  needs its RTL patch synthesized again, a step that the flow does not script.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the test command of CI (`.ci/run`): model tests, case check, four-state reset simulation, the crossbar unit bench, sign-off's lock, design, bench, coverage and mutant groups, the release 1.2 patch applied to a copy of the source with its bench run through sign-off and its four-state reset check, the flow through placement with its floorplan, placed-design and spare-cell checks, scan shift of the placed netlist, equivalence of that netlist with the RTL, and sign-off's early checks |
| `make` | the layout to GDS in `build/bp_slice/` (stages are redone when the content of their inputs changes) |
| `make signoff` | the layout of release 1.1 and its saturation ECO (release 1.2), the whole sign-off of both side by side with the installed `signoff` command, the hand-off views of both from sign-off's extraction, and the project's own checks, ending with the verdicts; `SIGNOFF_ARGS=--record` or `--release` go to the command |
| `make eco-source eco-synth eco-cells eco-metal` | release 1.2: the patched copy of the source in `patched/saturation/`, its synthesis and cell count against 1.1, and the metal-only ECO variant in `build/bp_slice_saturation/` |
| `make eco-function eco-check-xprop test-eco-check-xprop` | the patched RTL through sign-off's design and bench checks, and its four-state reset check, also on the bad input where it must fail |
| `make eco-views eco-check-views eco-lef eco-taps test-eco-refusals` | after the variant's sign-off: its views, their read-back, the abstract against 1.1's, the tap timing table, and the patches that the ECO stage must refuse |
| `make views check-views test-check-views` | after the release's sign-off: the hand-off views, read back in a fresh timer session for each mode at SS and FF and held to sign-off's figures, and the read-back on four bad inputs, where it must fail |
| `make -f scripts/checks.mk check-scan check-xprop check-vt check-clock report-leakage test-checks` | the project's own checks of what `signoff` does not measure, and each of them on its bad input |
| `make check-spares test-check-spares` | the spare cells of the final layout (`CHECK_DESIGN=` another, `SPARES_USED=` the ECO patch of a variant), and the check on bad layouts, where it must fail |
| `python3 tests/cases/gen_cases.py` | regenerates the bench's case files from the reference model |

The sign-off command `signoff` (configuration `signoff/bp_slice.toml`, with the
locked limits in `signoff/bp_slice.limits.toml`) must be installed. Only its
SIGNOFF PASS signs the block off. The synthesis, layout, simulation and
equivalence tools, their versions and which step each runs, are in
[tools/README.rst](tools/README.rst). The flow also needs OpenROAD, OpenSTA,
KLayout, Verilator, ImageMagick for the picture, and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`).

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface specification, the review table, integration notes, the ECO procedure |
| `rtl/` | the RTL, one module per file |
| `model/` | the bit-exact reference model and the cycle model |
| `tb/` | the testbench, the crossbar unit bench, the scan shift and four-state benches, the SRAM models |
| `tests/` | the model's tests and the cases of the bench and of every check, with their generator |
| `constraints/` | the constraints of modes `func` and `shift` and of the flow |
| `flow/` | the layout stages, settings by stage, the hand-off views, make rules |
| `scripts/` | the project's checks, reports, pictures and CI steps |
| `signoff/` | sign-off configurations of release 1.1 and of its saturation ECO (release 1.2), locked limits, open items |
| `eco/` | metal-only ECOs: for the saturation flag, the function patch of the source and its gates |
| `patched/` | not committed: the patched copy of the source that make writes for an ECO |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools |
