# Rimbey-BP slice

`bp_slice` is one slice of a helical cone-beam CT backprojector. It holds a
tile of 512 voxel columns by eight z-slices in two accumulator SRAMs, and for
every view of a shared, filtered projection stream it adds the weighted,
bilinearly interpolated detector sample to each voxel inside the Pi-window.
Finished tiles leave on a voxel stream, and configuration sits behind AHB-Lite.
The block is one flat ASAP7 macro of 54,261 standard cells, 1,240 of them spare
cells for metal-only changes, and ten SRAM macros, signed off at 1.0 GHz at the
SS corner. Release 1.2 adds a sticky saturation flag to STATUS, made in metal
on the release 1.1 layout with 50 of the spare cells.

![bp_slice floorplan: eight row banks, two accumulator banks, the keep-out at the north-east corner and the 40 spare-cell clusters in yellow](doc/layout.png)

The figures are those of the delivered layout, release 1.2, in run 11.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Compute clock, setup at SS, mode func | 1.0 GHz, slack >= 0 | +7.0 ps (release 1.1: +15.2) | sign-off, run 11 |
| Hold at FF, modes func and shift | slack >= 0 | +10.0 ps | sign-off, run 11 |
| Fabric clock and port budgets | 500 MHz; 500, 400 and 900 ps | met (slack, clocks and sdc pass) | sign-off, run 11 |
| Scan shift, setup at SS | 100 MHz | +789.4 ps | sign-off, run 11 |
| Metal-only change | no cell added, removed, resized or moved; base layers, outline, pins, pin order and the supply-only layers V7 to M9 unchanged | 0, 0, 0, 0; frozen check passes, 110 nets rerouted | sign-off goals and frozen check, run 11 |
| Outline | 1.4:1, 52% of the core less the keep-out, at most 36,970 um2 | 227.448 x 162.540 um, 36,969 um2 | sign-off goal, run 11 |
| Keep-out, north-east | 25 x 25 um, no cells, no M1 to M7 | empty | floorplan check in CI; spare check, run 11 |
| Layers | signals M1 to M7, supply M8 and M9 | signals on M2 to M7 | sign-off routing, run 11 |
| Static IR drop, each rail | at most 3% | VDD 1.53%, VSS 1.29%, estimate | sign-off, run 11 |
| Vt mix | SLVT at most 35%, RVT at least 30% | 6.1% and 31.0% | `scripts/vt_mix.tcl`, run 11 |
| Sustained throughput | at least 0.7 updates per lane per cycle | 0.8514 | sign-off goal (bench `workload`), run 11 |
| Cells | at most 100,000 | 47,478 synthesized (patched copy), 54,261 placed | sign-off, run 11 |
| Standard-cell leakage at TT, workload activity | reported before and after Vt recovery | 81.6 uW (setup +43.4, hold +9.0 ps) before, 59.0 uW (+7.0, +10.0 ps) after, the release 1.1 database before recovery against the release 1.2 layout | Vt and leakage report, run 11 |
| Clock insertion delay (plan) | 350 ps at the latest register at SS | 349 ps (333 ps mean) | `scripts/clock_tree.tcl`, run 11 |
| Clock skew (plan) | 40 ps at SS | 34 ps | `scripts/clock_tree.tcl`, run 11 |
| Hold margin for the top (plan) | at least 5 ps at FF | +10.0 ps | sign-off, run 11 |
| Spare cells (plan) | about 2% of the cells, every cell within 25 um of a cluster | 1,240 cells (2.3%) in 40 clusters, 50 in use and 1,190 free, farthest cell 22.3 um | `scripts/check_spares.tcl`, run 11 |
| Coverage, lines and branches | at least 90% | 100% and 100% | sign-off, run 11 |
| Mutants, all and control | 85% and 70% | 30 of 30, 20 of 20 | sign-off, run 11 |
| DRC and LVS | no error beyond a stock block's | pass (DRC on the draw of 79 of the 391 windows) | sign-off, run 11 |

Power at the workload is 71.1 mW at TT (run 11). Figures that rest on the
SRAMs' typical-only timing and power views are estimates: power, IR drop,
leakage of the SRAMs and the paths through them.

## Releases

| Release | Commit | Sign-off run | Change |
|---|---|---|---|
| 1.0 | 954d5c7 | run 7 | first release: timing, Vt mix, IR drop and throughput closed, hand-off views |
| 1.1 | 74a149e | run 9 | 40 clusters of spare cells, a rehearsed metal-only ECO stage, a bench run that catches every mutant, the leakage report read as sign-off reads a layout |
| 1.2 | 12ae5d3 | run 11 | STATUS.SATURATED and its enable, made in metal on the release 1.1 layout with 50 spare cells; hand-off views from sign-off's extraction that read sign-off's slack; leakage at the workload's activity |

Release 1.0 stays buildable from its commit. Release 1.1 is built and signed
off beside release 1.2 by every `make signoff`.

## Release 1.2

Release 1.2 is the layout of `build/bp_slice_saturation/` at commit 12ae5d3,
judged by run 11 in [runs/](runs/README.rst): the release 1.1 layout with the
saturation flag wired from its spare cells. From a clean checkout with
`build/` empty, `make signoff SIGNOFF_ARGS=--record` gave **SIGNOFF PASS** for
release 1.1 (`bp_slice`) and for release 1.2 (`bp_slice-saturation`), and all
21 of the project's own checks passed. `signoff run
signoff/bp_slice-saturation.toml --release` then gave **SIGNOFF PASS** on 30
checks, the record of the first run's figures included.
[signoff/pending](signoff/pending) is empty. Run 11 repeats run 10, whose
layouts it rebuilt the same, after the views' read-back was mended (below).

The change is a patch of the source (`eco/saturation/function.patch`), which
make applies to a copy and synthesizes with the release's script, and its
gates (`eco/saturation/gates.txt`), which make maps onto the nearest free spares
and wires into the release's database. Sign-off proves the layout equal to the
resynthesized patched RTL. [doc/eco.rst](doc/eco.rst) gives the procedure, the
mapping and why the release 1.1 rehearsal was retired.

Closed: everything of release 1.1, and for the flag: the function against the
patched bench (12 runs, lines and branches fully covered, every drawn mutant
caught), equivalence with the patched RTL, crossings, timing at SS and FF in
both modes, the frozen base layers and supply-only layers, and the used
spares keeping their scan places. The hand-off views read sign-off's own
extraction, and read back the same worst setup and hold as sign-off, to
0.1 ps, in both modes at SS and FF on both releases, against a tolerance of
1.0 ps.

Open: nothing is on the pending list and no own check fails. In run 10 the
read-back of release 1.2's views had failed: hold at SS 1.9 ps from sign-off in
mode func and 3.3 ps in mode shift, on the input port `s_proj_tdata[56]`. Two
causes were found and mended. The view SDC counted the port budgets of all
three corners from one register, where sign-off takes the register nearest the
mean arrival at each corner (0f42085: one SDC for each mode and corner). And the
shift view measured its budgets before it moved the scan enable case from the
port to the flip-flops' pins, so that the gated registers were left out of the
mean (12ae5d3). The known limits below stay with the release.

### What changed for the top-level team since 1.1

| View | Change |
|---|---|
| Register map | STATUS bit 2 SATURATED (W1C) and IRQ_ENABLE bit 2 (RW), from release 1.2; `irq` includes the flag by the existing rule ([doc/interface.rst](doc/interface.rst)) |
| Pins and outline | none |
| LEF | none: the abstract is byte for byte that of release 1.1 (and 1.0) |
| GDS | the base layers are those of release 1.1; the 110 rerouted nets gained about 1.4 mm of wire on M2 to M5 and lost 146 um on M6 and 50 um on M7, where the release had routed tapped nets |
| Liberty | the same 1,132 arcs; the median moves by 0.04 ps at SS and 0.03 ps at FF, and the largest is the setup of `rst_n` at SS, from 394.1 to 404.9 ps, because the flag's logic taps the compute reset's buffer nets |
| Netlist | 50 spare cells connected (13 flip-flops, 37 gates), two register inputs moved; no cell added or removed |
| SPEF | new, and now sign-off's own extraction, which holds about 9% less net capacitance than the layout flow's that 1.1 handed over |
| SDC | the same constraints, now one file for each mode and corner; their port budgets read sign-off's extraction and count from the register that sign-off takes at that corner |

### What the top-level team receives

`make signoff` writes the views of release 1.2 into
`build/bp_slice_saturation/views/`, and those of release 1.1 into
`build/bp_slice/views/`, each after its layout's sign-off run, whose extraction
and workload activity they read:

| View | File |
|---|---|
| GDS, cells as instances, SRAMs as the kit's empty cells | `bp_slice.gds` |
| LEF abstract with pins, obstructions and the keep-out | `bp_slice.lef` |
| Liberty at SS, TT and FF, each written with its corner alone | `bp_slice_ss.lib`, `bp_slice_tt.lib`, `bp_slice_ff.lib` |
| Routed netlist without fill and taps | `bp_slice.v` |
| Parasitics, sign-off's extraction | `bp_slice.spef` |
| Self-contained constraints of modes func and shift, one file a corner | `bp_slice_func_ss.sdc` to `bp_slice_shift_ff.sdc` |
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
  at a clock gate whose test enable is held at 1. The case is set before the
  port budgets are measured, so they count from the register that sign-off
  takes.
- The views are written only after the layout's full sign-off run, whose
  extraction and workload activity they read, so plain `make` stops at the
  GDS and `make signoff` writes them.
- Release 1.2 has 7.0 ps of setup slack at SS, against 15.2 ps in release 1.1.
  The worst path is a new one, from the select of accumulator word 5 through
  its overflow gate to its capture, because that word's selects have no
  inverter leaf and its nearest cluster lies 17 um away.
- The ECO's tapped nets that release 1.1 routed partly on M6 and M7 were routed
  again on M2 to M5, so the M6, V6 and M7 masks change by those removed wires
  and one via. Only V7 to M9 are frozen.
- The set of STATUS.SATURATED in the cycle of a clearing write, and the count
  parity that keeps a waiting sum from counting twice, are judged by the
  design's assertions (`saturated_set_wins`, `saturated_written`), because the
  ports cannot show them. The patched bench holds twelve runs, the sign-off
  command's limit, so `gaps` with seed 2 left it.
- The abstract obstructs M1 to M7 over the keep-out too, so a top that places
  the process and thermal monitor there must let it overlap the block.
- No top level was timed with the block's views. The hold margin left for the
  top rests on the sign-off command's note on ASAP7 blocks.
- The clock insertion delay is 349 ps against the plan's 350 ps at the latest
  register, 1 ps inside it.
- The gate-level form of a change (`eco/saturation/gates.txt`) is written by
  hand from the patched netlist's cones, in the polarities that the release's
  netlist offers; sign-off's equivalence with the resynthesized patched RTL
  proves it.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the test command of CI (`.ci/run`): model tests, case check, four-state reset simulation, the design's assertions in four states and on their bad inputs, the crossbar unit bench, sign-off's lock, design, bench, coverage and mutant groups, the release 1.2 patch applied to a copy of the source with its bench run through sign-off and its four-state reset check, the flow through placement with its floorplan, placed-design and spare-cell checks, scan shift of the placed netlist, equivalence of that netlist with the RTL, and sign-off's early checks |
| `make` | the layout to GDS in `build/bp_slice/` (stages are redone when the content of their inputs changes) |
| `make signoff` | the layout of release 1.1 and its saturation ECO (release 1.2), the whole sign-off of release 1.1 and then of release 1.2 with the installed `signoff` command, the second beside the first's views and checks, the hand-off views of both from sign-off's extraction, and the project's own checks, ending with the verdicts; `SIGNOFF_ARGS=--record` or `--release` go to the command |
| `make eco-source eco-synth eco-cells eco-metal` | release 1.2: the patched copy of the source in `patched/saturation/`, its synthesis and cell count against 1.1, and the metal-only ECO variant in `build/bp_slice_saturation/` |
| `make eco-function eco-check-xprop test-eco-check-xprop` | the patched RTL through sign-off's design and bench checks, and its four-state reset check, also on the bad input where it must fail |
| `make eco-views eco-check-views eco-lef eco-taps test-eco-refusals` | after the variant's sign-off: its views, their read-back, the abstract against 1.1's, the tap timing table, and the patches that the ECO stage must refuse |
| `make views check-views test-check-views` | after the release's sign-off: the hand-off views, read back in a fresh timer session for each mode at SS and FF and held to sign-off's figures, and the read-back on five bad inputs, where it must fail |
| `make -f scripts/checks.mk check-scan check-xprop check-vt check-clock report-leakage test-checks` | the project's own checks of what `signoff` does not measure, and each of them on its bad input |
| `make check-assertions test-assertions` | the bench in four states with the design's assertions, and the bad RTL of each assertion, where it must fail |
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
