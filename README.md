# Rimbey-BP slice

`bp_slice` is one slice of a helical cone-beam CT backprojector. It holds a
tile of 512 voxel columns by eight z-slices in two accumulator SRAMs, and for
every view of a shared, filtered projection stream it adds the weighted,
bilinearly interpolated detector sample to each voxel inside the Pi-window.
Finished tiles leave on a voxel stream, and configuration sits behind AHB-Lite.
The block is one flat ASAP7 macro of 52,836 standard cells and ten SRAM macros,
signed off at 1.0 GHz at the SS corner.

![bp_slice floorplan: eight row banks, two accumulator banks, the keep-out at the north-east corner](doc/layout.png)

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Compute clock, setup at SS, mode func | 1.0 GHz, slack >= 0 | +16.1 ps | sign-off, run 7 |
| Hold at FF, modes func and shift | slack >= 0 | +10.5 ps | sign-off, run 7 |
| Fabric clock and port budgets | 500 MHz; 500, 400 and 900 ps | met (slack, clocks and sdc pass) | sign-off, run 7 |
| Scan shift, setup at SS | 100 MHz | +786.7 ps | sign-off, run 7 |
| Outline | 1.4:1, 52% of the core less the keep-out, at most 36,970 um2 | 227.448 x 162.540 um, 36,969 um2 | sign-off goal, run 7 |
| Keep-out, north-east | 25 x 25 um, no cells, no M1 to M7 | empty | floorplan check, CI at 36c38a4 (same placement) |
| Layers | signals M1 to M7, supply M8 and M9 | signals on M2 to M7 | sign-off routing, run 7 |
| Static IR drop, each rail | at most 3% | VDD 1.53%, VSS 1.29%, estimate | sign-off, run 7 |
| Vt mix | SLVT at most 35%, RVT at least 30% | 6.3% and 31.0% | `scripts/vt_mix.tcl`, run 7 |
| Sustained throughput | at least 0.7 updates per lane per cycle | 0.8514 | sign-off goal (bench `workload`), run 7 |
| Cells | at most 100,000 | 47,457 synthesized, 52,836 placed | sign-off, run 7 |
| Standard-cell leakage at TT, with worst slack | reported before and after Vt recovery | 77.8 uW (setup +39.2, hold +5.7 ps) before, 53.1 uW (+10.4, +10.4 ps) after | Vt and leakage report, run 7 |
| Clock insertion delay (plan) | 350 ps at the latest register at SS | 339 ps (324 ps mean) | `scripts/clock_tree.tcl`, run 7 |
| Clock skew (plan) | 40 ps at SS | 28 ps | `scripts/clock_tree.tcl`, run 7 |
| Hold margin for the top (plan) | at least 5 ps at FF | +10.5 ps | sign-off, run 7 |
| Coverage, lines and branches | at least 90% | 100% and 100% | sign-off, run 7 |
| Mutants, all and control | 85% and 70% | 28 of 30, 20 of 20 | sign-off, run 7 |
| DRC and LVS | no error beyond a stock block's | pass (DRC on three draws of 79 of the 391 windows) | sign-off, run 7 |

Power at the workload is 70.5 mW at TT (run 7). Figures that rest on the
SRAMs' typical-only timing and power views are estimates: power, IR drop,
leakage of the SRAMs and the paths through them.

## Release 1.0

Release 1.0 is the layout of commit 954d5c7 (RTL frozen at c686d82), judged by
run 7 in [runs/](runs/README.rst): `make signoff` from a clean checkout
gave **SIGNOFF PASS** with every own check passing, and
`signoff run signoff/bp_slice.toml --release` gave **SIGNOFF PASS** on 29
checks, the record of the first run's figures included.
[signoff/pending](signoff/pending) is empty.

Closed: timing at SS and FF in both modes, the port budgets, the outline and
keep-out, the Vt mix with setup and hold met, IR drop, the sustained
throughput, the clock tree against the plan's targets, and the hand-off views,
which `make check-views` reads back in a fresh timer session.

Open: nothing is on the pending list. The known limits below stay with the
release.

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
scan and the rules for the top.

### Known limits

- The SRAMs have typical timing and power views only, so power, IR drop and
  the paths through them are estimates, and the GDS holds them as empty cells.
- DRC runs on the sign-off command's draw of 79 of the die's 391 windows of
  10 um, not on the whole die.
- The hand-off shift constraints hold the scan enable pin of every scan
  flip-flop at 1 in place of the `scan_en` port, because OpenSTA stops the clock
  at a clock gate whose test enable is held at 1.
- The abstract obstructs M1 to M7 over the keep-out too, so a top that places
  the process and thermal monitor there must let it overlap the block.
- No top level was timed with the block's views. The hold margin left for the
  top rests on the sign-off command's note on ASAP7 blocks.
- Two mutants of `bp_lane` survive. They change no port in any bench run, and
  the testbench notes give the stimulus under which they would show.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the test command of CI (`.ci/run`): model tests, case check, four-state reset simulation, the crossbar unit bench, sign-off's lock, design, bench, coverage and mutant groups, the flow through placement with its floorplan and placed-design checks, scan shift of the placed netlist, equivalence of that netlist with the RTL, and sign-off's early checks |
| `make` | the layout to GDS and the hand-off views in `build/bp_slice/` (stages are redone when the content of their inputs changes) |
| `make signoff` | the layout and views, then the whole sign-off with the installed `signoff` command and the project's own checks, ending with the verdict; `SIGNOFF_ARGS=--record` or `--release` go to the command |
| `make check-views test-check-views` | the hand-off views read back in a fresh timer session, each mode at SS and FF, and the read-back on constraints without port budgets, where it must fail |
| `make -f scripts/checks.mk check-scan check-xprop check-vt check-clock report-leakage test-checks` | the project's own checks of what `signoff` does not measure, and each of them on its bad input |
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
| `doc/` | the specification (`plan.rst`), the interface specification, the review table, integration notes |
| `rtl/` | the RTL, one module per file |
| `model/` | the bit-exact reference model and the cycle model |
| `tb/` | the testbench, the crossbar unit bench, the scan shift and four-state benches, the SRAM models |
| `tests/` | the model's tests and the cases of the bench and of every check, with their generator |
| `constraints/` | the constraints of modes `func` and `shift` and of the flow |
| `flow/` | the layout stages, settings by stage, the hand-off views, make rules |
| `scripts/` | the project's checks, reports, pictures and CI steps |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools |
