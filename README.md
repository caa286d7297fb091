# Rimbey-BP slice

`bp_slice` is one slice of a helical cone-beam CT backprojector. It holds a
tile of 512 voxel columns by eight z-slices in two accumulator SRAMs, and for
every view of a shared, filtered projection stream it adds the weighted,
bilinearly interpolated detector sample to each voxel inside the Pi-window.
Finished tiles leave on a voxel stream, and configuration sits behind AHB-Lite.
The block is one flat ASAP7 macro of 56,279 standard cells, 1,581 of them spare
cells for metal-only changes, and ten SRAM macros, signed off at 1.0 GHz at the
SS corner. Release 1.3 carries the saturation flag of release 1.2 in its RTL
and gives every pipeline register rank a clock gate of its own, so that
registers load only when their data is new: the standard cells take 16.2% less
energy per update over the workload's walk than the same function before the
change.

![bp_slice floorplan: eight row banks, two accumulator banks, the keep-out at the north-east corner and the 51 spare-cell clusters in yellow](doc/layout.png)

The figures are those of the delivered layout, release 1.3, in run 13.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Compute clock, setup at SS, mode func | 1.0 GHz, slack >= 0 | +13.6 ps | sign-off, run 13 |
| Hold at FF, modes func and shift | slack >= 0, and 5 ps at every endpoint (plan) | +9.0 ps | sign-off, run 13 |
| Fabric clock and port budgets | 500 MHz; 500, 400 and 900 ps | met (slack, clocks and sdc pass) | sign-off, run 13 |
| Scan shift, setup at SS | 100 MHz | +797.8 ps | sign-off, run 13 |
| Outline | 1.4:1, at most 36,970 um2 | 227.448 x 162.540 um, 36,969 um2 | sign-off goal, run 13 |
| Pins and pin order | those of release 1.2 | 373 signal pins equal, in layer, place and size | `check-pins`, run 13 |
| Keep-out, north-east | 25 x 25 um, no cells, no M1 to M7; open in the abstract | empty, and open on M1 to M7 in the LEF | floorplan check in CI; `check-abstract`, run 13 |
| Layers | signals M1 to M7, supply M8 and M9 | signals on M2 to M7 | sign-off routing, run 13 |
| Static IR drop, each rail | at most 3% | VDD 1.53% at the workload, 1.56% at the dense activity, estimates | sign-off, run 13, and its power and IR run of the dense case |
| Vt mix | SLVT at most 35%, RVT at least 30% | 5.5% and 31.0% | `scripts/vt_mix.tcl`, run 13 |
| Sustained throughput | at least 0.7 updates per lane per cycle | 0.8514, 19,243 workload cycles as before | sign-off goal (bench `workload`), run 13 |
| Cells | at most 100,000 | 47,679 synthesized, 56,279 placed | sign-off, run 13 |
| Standard-cell energy per update, workload walk | at least 15% below the folded base (6.676 pJ), so at most 5.675 pJ | 5.592 pJ (-16.2%) | power over the walk, run 13 |
| Second run, `twotiles` walk | a gain, as measured | 5.707 pJ against 7.725 pJ (-26.1%) | power over the walk, run 13 |
| Standard-cell leakage at TT, workload activity | reported before and after Vt recovery | 73.6 uW (setup +42.2, hold +5.9 ps) before, 57.2 uW (+13.6, +9.0 ps) after | Vt and leakage report, run 13 |
| Clock insertion delay (plan) | 350 ps at the latest register at SS | 348 ps (332 ps mean) | `scripts/clock_tree.tcl`, run 13 |
| Clock skew (plan) | 40 ps at SS | 39 ps | `scripts/clock_tree.tcl`, run 13 |
| Spare cells (plan) | about 2% of the cells, every cell within 25 um of a cluster, a `clk` cluster by the register block | 1,581 cells (2.8%) in 51 clusters, farthest cell 23.6 um | `scripts/check_spares.tcl`, run 13 |
| Coverage, lines and branches | at least 90% | 100% and 99.7% | sign-off, run 13 |
| Mutants, all and control | 85% and 70% | 100% and 95% (one equivalent survivor, below) | sign-off, run 13 |
| DRC and LVS | no error beyond a stock block's | pass (DRC on the draw of 79 of the 391 windows) | sign-off, run 13 |

Power of the whole workload run is 65.5 mW at TT, of which 48.9 mW is the
SRAMs' (run 13; 71.1 and 48.9 mW on the folded base, run 12). Figures that
rest on the SRAMs' typical-only timing and power views are estimates: power,
IR drop, leakage of the SRAMs and the paths through them.
[doc/power.rst](doc/power.rst) gives the method and the split.

## Releases

| Release | Commit | Sign-off run | Change |
|---|---|---|---|
| 1.0 | 954d5c7 | run 7 | first release: timing, Vt mix, IR drop and throughput closed, hand-off views |
| 1.1 | 74a149e | run 9 | 40 clusters of spare cells, a rehearsed metal-only ECO stage, a bench run that catches every mutant, the leakage report read as sign-off reads a layout |
| 1.2 | 12ae5d3 | run 11 | STATUS.SATURATED and its enable, made in metal on the release 1.1 layout with 50 spare cells; hand-off views from sign-off's extraction that read sign-off's slack; leakage at the workload's activity |
| 1.3 | 446e89c | run 13 | the saturation flag in the RTL on a new layout; a clock gate for each register rank and SRAM selects for real accesses only, 16.2% less standard-cell energy per update over the walk than the folded base (16.0% less than release 1.2); the keep-out open in the abstract; port arcs of the views held to flat timing |

Each release is rebuilt from its commit. Releases 1.0 to 1.2 are not built by
the main line any more:

    git worktree add ../rimbey-bp-1.2 12ae5d3
    cd ../rimbey-bp-1.2 && make signoff

At 12ae5d3, `make signoff` builds release 1.1 and its saturation ECO, release
1.2, and signs off both. At 74a149e it builds release 1.1, and at 954d5c7
release 1.0. Their
records in [runs/](runs/README.rst) stand as they were written.

## Release 1.3

Release 1.3 is the layout of `build/bp_slice/` at commit 446e89c, judged
by run 13 in [runs/](runs/README.rst). From a clean checkout with `build/`
empty, `make signoff SIGNOFF_ARGS=--record` gave **SIGNOFF PASS** for
`bp_slice`, and all 19 of the project's own checks passed.
`signoff run signoff/bp_slice.toml --release` then gave **SIGNOFF PASS** on
29 checks, the record of the first run's figures included.
[signoff/pending](signoff/pending) is empty.

The change is measured against the folded base (run 12): the same function,
laid out from the same source before any power change, because release 1.2's
database is a metal ECO on another layout. The split of the folded base's
power chose the changes, and one change met the target
([runs/13_release_1_3.rst](runs/13_release_1_3.rst) has the table).

Closed: the function of release 1.2 against the locked testbench (12 runs, bit
for bit on the RTL and the final netlist, the workload's 19,243 cycles), the
design's assertions of the new hand-offs in four states, equivalence, crossings,
timing at SS and FF in both modes with at least 5 ps of hold at every
endpoint, the outline and release 1.2's pins, the Vt mix, the static drop at
the workload and at a dense activity, the clock tree's plan, the spares' plan,
the metal ECO stage rehearsed on the release, and the views read back against
sign-off, slack by slack and port arc by port arc.

Open: nothing is on the pending list and no own check fails. The known limits
below stay with the release.

### What changed for the top-level team since 1.2

| View | Change |
|---|---|
| Register map | none |
| Pins and outline | none: every signal pin is release 1.2's, in layer, place and size (`flow/pins.tsv`) |
| LEF | the obstruction leaves the keep-out open on M1 to M7, so the chip can place and route its monitor there; the two M8 supply straps that cross it stay obstructed ([doc/integration.rst](doc/integration.rst)) |
| GDS | new layout |
| Liberty | new figures on the same arcs; every port arc agrees with flat timing on sign-off's parasitics to 0.5 ps |
| Power and drop | 65.5 mW at the workload (71.1 mW for release 1.2), and the dense activity's power and drop in the integration notes, for the supply grid |
| Netlist | new: 56,279 cells, 146 clock gates |
| SPEF | new, sign-off's extraction |
| SDC | the same constraints, one file for each mode and corner |

### What the top-level team receives

`make signoff` writes the views into `build/bp_slice/views/`, after the
layout's sign-off run, whose extraction and workload activity they read:

| View | File |
|---|---|
| GDS, cells as instances, SRAMs as the kit's empty cells | `bp_slice.gds` |
| LEF abstract with pins and obstructions, the keep-out open on M1 to M7 | `bp_slice.lef` |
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
- The clock tree is 2 ps inside the plan's 350 ps of insertion delay and 1 ps
  inside its 40 ps of skew. The folded base, whose tree had eight cells on its
  branches, read 353 ps; the tree of release 1.3 has seven.
- The hold buffers rose from 3,285 to 4,552 (0.30 to 0.45 mW over the walk)
  with the clustered tree. Hold repair is unchanged.
- The spare cells are 2.8% of the cells, against about 2% in the plan, because
  the way from the chain 8 scan pin at the south-east to the bridge's `hclk`
  flip-flops at the west is covered as well.
- One control mutant survives: `u_seq.gen_stage[1].phase_q[1]` stuck at 0. At
  four lanes the phase of a column counts to 1, and the bit is 1 only in a
  cycle in which the stage holds no valid column, so no run can tell it apart.
  `make check-mutant-equiv` proves it (PDR, from power-up with every register
  at 0): the sequencer's outputs equal the RTL's in every cycle, `tag_phase`
  whenever `tag_valid` is 1. That the accumulator reads `tag_phase` only with
  `tag_valid` is read in the RTL, not proved; a proof over both units did not
  finish in 20 minutes ([tests/cases/mutant_equiv](tests/cases/mutant_equiv/README.rst)).
  The proof was added after run 13 and runs in CI.
- The hand-off shift constraints hold the scan enable pin of every scan
  flip-flop at 1 in place of the `scan_en` port, because OpenSTA stops the clock
  at a clock gate whose test enable is held at 1.
- The views are written only after the layout's full sign-off run, whose
  extraction and workload activity they read, so plain `make` stops at the
  GDS and `make signoff` writes them.
- No top level was timed with the block's views. The hold margin left for the
  top rests on the sign-off command's note on ASAP7 blocks.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the test command of CI (`.ci/run`): model tests, case check, the walk windows against the cycle model and the RTL, the power scripts on their bad inputs, four-state reset simulation, the design's assertions in four states and on their bad inputs, the proof of the surviving mutant and its failure on a bad one, the crossbar unit bench, the dense case through the RTL bench, sign-off's lock, design, bench, coverage and mutant groups, the flow through placement with its floorplan, abstract, placed-design and spare-cell checks, scan shift and equivalence of the placed netlist, sign-off's early checks, then the layout to GDS with its pin and spare checks, and the metal ECO rehearsal with its equivalence and refused patches |
| `make` | the layout to GDS in `build/bp_slice/` (stages are redone when the content of their inputs changes) |
| `make signoff` | the layout, its whole sign-off with the installed `signoff` command, the power checks over the walks and at the dense activity, the hand-off views from sign-off's extraction, the project's own checks and the metal ECO rehearsal, ending with the verdict; `SIGNOFF_ARGS=--record` or `--release` go to the command |
| `make views check-views test-check-views check-abstract` | after the sign-off run: the hand-off views, read back in a fresh timer session for each mode and corner and held to sign-off's slack and, port arc by port arc, to flat timing; the read-back on its bad inputs; the abstract against the layout and the keep-out |
| `make power-walk power-twotiles power-whole sram-selects` | sign-off's power check over the walk of `workload` and of `twotiles`, and the split, rank and select tables ([doc/power.rst](doc/power.rst)) |
| `make report-endpoints` | the worst setup at SS and hold at FF of each class of endpoint in both modes, on sign-off's extraction |
| `make eco-map eco-metal equiv-eco test-eco-refusals` | the metal-only ECO of `eco/$(ECO_NAME)` (the rehearsal unless named) on the release, its equivalence with the RTL, and the patches that the stage must refuse ([doc/eco.rst](doc/eco.rst)) |
| `make -f scripts/checks.mk check-pins check-scan check-xprop check-vt check-clock report-leakage test-checks` | the project's own checks of what `signoff` does not measure, and each of them on its bad input |
| `make check-assertions test-assertions` | the bench in four states with the design's assertions, and the bad RTL of each assertion, where it must fail |
| `make check-mutant-equiv test-mutant-equiv` | the proof that the surviving control mutant of sign-off's mutant group leaves the sequencer's outputs as the RTL gives them, and the proof failing on a mutant that changes them |
| `make check-spares test-check-spares` | the spare cells of the final layout (`CHECK_DESIGN=` another, `SPARES_USED=` the ECO patch of a variant), and the check on bad layouts, where it must fail |
| `python3 tests/cases/gen_cases.py` | regenerates the bench's case files, the dense case included, from the reference model |

The sign-off command `signoff` (configuration `signoff/bp_slice.toml`, with the
locked limits in `signoff/bp_slice.limits.toml`) must be installed. Only its
SIGNOFF PASS signs the block off. The synthesis, layout, simulation and
equivalence tools, their versions and which step each runs, are in
[tools/README.rst](tools/README.rst). The flow also needs OpenROAD, OpenSTA,
KLayout, Verilator, Yosys with SymbiYosys for the mutant proof, ImageMagick for the picture, and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`).

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface specification, the review table, integration notes, the power measurement, the ECO procedure |
| `rtl/` | the RTL, one module per file |
| `model/` | the bit-exact reference model and the cycle model |
| `tb/` | the testbench, the crossbar unit bench, the scan shift, four-state, walk and dense probes, the SRAM models |
| `tests/` | the model's tests and the cases of the bench and of every check, with their generator |
| `constraints/` | the constraints of modes `func` and `shift` and of the flow |
| `flow/` | the layout stages, settings by stage, release 1.2's pin table, the hand-off views, make rules |
| `scripts/` | the project's checks, reports, power tables, pictures and CI steps |
| `signoff/` | the sign-off configuration, the power configurations of the walks and the dense case, the walk windows, locked limits, open items |
| `eco/` | metal-only ECOs: the rehearsal's gates |
| `patched/` | not committed: the patched copy of the source that make writes for an ECO of function |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools |
