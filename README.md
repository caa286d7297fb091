# Rimbey-BP slice

`bp_slice` is one slice of a helical cone-beam CT backprojector. It holds a
tile of 512 voxel columns by eight z-slices in two accumulator SRAMs, and for
every view of a shared, filtered projection stream it adds the weighted,
bilinearly interpolated detector sample to each voxel inside the Pi-window.
Finished tiles leave on a voxel stream, and configuration sits behind AHB-Lite.
The block is one flat ASAP7 macro of about 51,000 standard cells and ten SRAM
macros, laid out to GDS at 1.0 GHz at the SS corner.

![bp_slice, routed](doc/layout.png)

## Status

The whole sign-off of the frozen outline gives **SIGNOFF PASS** (run 4 in
[runs/](runs/README.rst): flow of commit c1f3cb4, RTL frozen at c686d82;
`make signoff` repeated it at bf50a5a with the recorded figures). Of
the project's own checks, the scan shift, the four-state reset simulation and
the Vt mix pass. The clock tree meets its skew target but misses the plan's
300 ps of insertion delay (322.9 ps mean, 337.8 ps max at SS), which stays open
in [signoff/pending](signoff/pending), so the block is not yet signed off in
full. This is a one-level design, so there is no flat timing across a
hierarchy to run.

RTL freeze is declared at commit c686d82: the RTL has not changed since, and
any later change needs a reason from a report, a review or a failing test.
At freeze the synthesis gave 47,467 cells (6,822 um2, or 7,683 um2 with every
flip-flop at the area of its scan twin) and 11,204 um2 of macros, which fixed
the die at 227.448 by 162.540 um (36,969 um2).

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Compute clock, setup at SS, mode func | 1.0 GHz, slack >= 0 | +14.2 ps | sign-off, run 4 |
| Hold at FF, modes func and shift | slack >= 0 | +3.1 ps | sign-off, run 4 |
| Fabric clock and port budgets | 500 MHz; 500, 400 and 900 ps | met (slack and sdc pass) | sign-off, run 4 |
| Scan shift, setup at SS | 100 MHz | +772.8 ps | sign-off, run 4 |
| Outline | 1.4:1, 52% of the core less the keep-out | 227.448 x 162.540 um, 52.0% at floorplan | floorplan check, run 4 |
| Keep-out, north-east | 25 x 25 um, no cells, no M1 to M7 | empty | floorplan check, run 4 |
| Layers | signals M1 to M7, supply M8 and M9 | signals on M2 to M7 | sign-off routing, run 4 |
| Static IR drop, each rail | at most 3% | 1.53% (10.7 mV), estimate | sign-off, run 4 |
| Vt mix | SLVT at most 35%, RVT at least 30% | 9.2% and 31.0% | `scripts/vt_mix.tcl`, run 4 |
| Sustained throughput | at least 0.7 updates per lane per cycle | 0.8514 | bench `workload` |
| Cells | at most 100,000 | 47,457 synthesized, 51,319 placed | sign-off, run 4 |
| Standard-cell leakage at TT, with worst setup at SS | reported before and after Vt recovery | 76.6 uW at +39.2 ps before, 66.1 uW at +10.3 ps after | `scripts/leakage.tcl`, run 4 |
| Clock insertion delay (plan) | 300 ps at SS | 322.9 ps mean, 337.8 ps max: **open** | `scripts/clock_tree.tcl`, run 4 |
| Clock skew (plan) | 40 ps at SS | 27.6 ps | `scripts/clock_tree.tcl`, run 4 |
| Coverage, lines and branches | at least 90% | 100% and 100% | sign-off, run 4 |
| Mutants, all and control | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | sign-off, run 4 |
| DRC and LVS | no error beyond a stock block's | pass (DRC on three draws of 79 of the 391 windows) | sign-off, run 4 |

Figures that rest on the SRAMs' typical-only timing and power views are
estimates, as are power and IR drop, which take the macros' power from their
Liberty plus the specification's 1.5 mW and 4 mW.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the test command of CI (`.ci/run`): model tests, case check, four-state reset simulation, sign-off's lock, design, bench, coverage and mutant groups, the flow through placement with its floorplan and placed-design checks, scan shift of the placed netlist, equivalence of that netlist with the RTL, and sign-off's early checks |
| `make` | the layout to GDS and the hand-off views (GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC) in `build/bp_slice/` (stages are redone when the content of their inputs changes) |
| `make signoff` | the layout, then the whole sign-off with the installed `signoff` command and the project's own checks, ending with the verdict |
| `make -f scripts/checks.mk check-scan check-xprop check-vt check-clock report-leakage test-checks` | the project's own checks of what `signoff` does not measure |
| `python3 tests/cases/gen_cases.py` | regenerates the bench's case files from the reference model |

The sign-off command `signoff` (configuration `signoff/bp_slice.toml`, with the
locked limits in `signoff/bp_slice.limits.toml`) must be installed; only its
SIGNOFF PASS signs the block off. The synthesis, layout, simulation and
equivalence tools, their versions and which step each runs, are in
[tools/README.rst](tools/README.rst). The flow also needs OpenROAD, KLayout,
Verilator and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`).

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface specification, the review table, integration notes |
| `rtl/` | the RTL, one module per file |
| `model/` | the bit-exact reference model and the cycle model |
| `tb/` | the testbench, the scan shift and four-state benches, the SRAM models |
| `tests/` | the model's tests and the cases of the bench and of every check, with their generator |
| `constraints/` | the constraints of modes `func` and `shift` and of the flow |
| `flow/` | the layout stages, settings by stage, make rules |
| `scripts/` | the project's checks, pictures and CI steps |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools |
