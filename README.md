# Rimbey-BP slice

`bp_slice` is one slice of a helical cone-beam CT backprojector. It holds a
tile of 512 voxel columns by eight z-slices in two accumulator SRAMs, and for
every view of a shared, filtered projection stream it adds the weighted,
bilinearly interpolated detector sample to each voxel inside the Pi-window.
Finished tiles leave on a voxel stream, and configuration sits behind AHB-Lite.
The block is one flat ASAP7 macro of about 65,000 standard cells, about 1,600
of them spare cells for metal-only changes, and ten SRAM macros, with `clk` at
832 ps at the SS corner (the 1.2 GHz grade). **Release 1.8** lays out the
design of release 1.7 again with hold repair that adds the kit's delay cells,
which brings the standard cells' energy per update under its goal on both
outlines, and delivers both outlines of the grade from one commit: the compact outline (209.952 x
149.850 um, the cell `bp_slice_compact`, first released as 1.5) and the full
outline (227.448 x 162.540 um, the cell `bp_slice`, first released as 1.4).

![bp_slice_compact floorplan: eight row banks, two accumulator banks with the adders' channel between them, the keep-out at the north-east corner and the spare-cell clusters in yellow](doc/layout.png)

The figures are those of release 1.8, run 21 at commit 19359fb, for both
outlines.

| Target (the specification's) | Limit | Compact outline | Full outline | Source |
|---|---|---|---|---|
| Compute clock, setup at SS, mode func | 832 ps (limit 0.833 ns), slack >= 0 | +4.5 ps | +2.1 ps | sign-off |
| Hold at FF, modes func and shift | slack >= 0, and 5 ps at every endpoint (plan) | +8.9 ps | +9.4 ps | sign-off |
| Fabric clock and port budgets | 500 MHz; 500, 400 and 900 ps | met | met | sign-off slack, clocks and sdc |
| Cycle for cycle with release 1.3 | every output port in every cycle, but where the repairs act; 19,243 workload cycles exactly | the same RTL | equal to release 1.3 with the repairs in all 36 lockstep runs; 19,243 cycles | `make lockstep`; sign-off goal |
| Outline | compact: 1.4:1, at most 31,500 um2; full: 1.4:1, at most 36,970 um2 | 209.952 x 149.850 um, 31,461 um2 | 227.448 x 162.540 um, 36,969 um2 | sign-off goal |
| Pins and pin order | edges, order, layers and widths of release 1.2 | 373 pins equal to `flow/pins_compact.tsv`, no M4 pin beside a macro | 373 pins equal to `flow/pins.tsv` | `check-pins` |
| Keep-out, north-east | 25 x 25 um, no cells, no M1 to M7; open in the abstract | empty, open on M1 to M7 in the LEF | the same | floorplan check; `check-abstract` |
| No shape past the outline | GDS inside the die (compact outline) | none | M5 straps 0.023 um and cell shapes up to 0.022 um past the south and north edges, kit P_SUB labels up to 0.044 um (the full outline's core is not inset) | `check-gds-outline` |
| Static IR drop, each rail | at most 3%; compact at most 1.87% (VDD) and 1.58% (VSS) at the dense activity | VDD 1.48%, VSS 1.16% at the workload; 1.51%, 1.25% dense | VDD 1.83%, VSS 1.54% at the workload; 1.87%, 1.58% dense | sign-off; `check-dense-drop` |
| Vt mix | SLVT at most 35%, RVT at least 30% | 9.1% and 31.0% | 9.1% and 31.0% | `scripts/vt_mix.tcl` |
| Sustained throughput | at least 0.7 updates per lane per cycle | 0.8514 | 0.8514 | sign-off goal |
| Standard-cell energy per update, workload walk | 6.15 pJ | 6.079 pJ | 6.085 pJ | goal of the walk configuration |
| Second run, `twotiles` walk | reported | 6.250 pJ | 6.262 pJ | power over the walk |
| Standard-cell leakage at TT, workload activity | reported before and after Vt recovery | 104.0 uW (setup +7.2, hold +8.9 ps) before, 90.3 uW (+4.5, +8.9 ps) after | 129.0 uW (+2.1, +9.4 ps) before, 92.3 uW (+2.1, +9.4 ps) after | Vt and leakage report |
| Clock insertion delay (plan) | 350 ps at the latest register at SS | 344.1 ps (329.7 ps mean) | 345.7 ps (334.6 ps mean) | `scripts/clock_tree.tcl` |
| Clock skew (plan) | 40 ps at SS | 33.2 ps | 34.0 ps | `scripts/clock_tree.tcl` |
| Spare cells (plan) | about 2% of the cells, every cell within 25 um of a cluster, a `clk` cluster by the register block | 1,488 cells (2.3%) in 48 clusters, farthest 20.6 um | 1,674 cells (2.5%) in 54 clusters, farthest 20.3 um | `scripts/check_spares.tcl` |
| Cells | at most 100,000 | 56,726 synthesized, 64,912 placed | 56,726 synthesized, 65,752 placed | sign-off |
| Coverage, mutants, DRC and LVS | as in release 1.4 | pass | pass | sign-off |

Power of the whole workload run is 80.0 mW at TT for each outline (79.96
and 80.02 mW), of which about 58.4 mW is the SRAMs' at the
locked 1.8 and 4.8 mW a macro. Figures that rest on the SRAMs' typical-only
timing and power views are estimates: power, IR drop, leakage of the SRAMs and
the paths through them. [doc/power.rst](doc/power.rst) gives the method and
the split.

## Releases

| Release | Commit | Sign-off run | Change |
|---|---|---|---|
| 1.0 | 954d5c7 | run 7 | first release: timing, Vt mix, IR drop and throughput closed, hand-off views |
| 1.1 | 74a149e | run 9 | 40 clusters of spare cells, a rehearsed metal-only ECO stage, a bench run that catches every mutant, the leakage report read as sign-off reads a layout |
| 1.2 | 12ae5d3 | run 11 | STATUS.SATURATED and its enable, made in metal on the release 1.1 layout with 50 spare cells; hand-off views from sign-off's extraction that read sign-off's slack; leakage at the workload's activity |
| 1.3 | 446e89c | run 13 | the 1.0 GHz grade: the saturation flag in the RTL on a new layout; a clock gate for each register rank and SRAM selects for real accesses only, 16.2% less standard-cell energy per update over the walk than the folded base (16.0% less than release 1.2); the keep-out open in the abstract; port arcs of the views held to flat timing |
| 1.4 | 5ca65bc | run 15 | the 1.2 GHz grade, cycle for cycle with 1.3: synthesis with margins of its own, paths shortened within their ranks, the stream ports off every clock gate, every port buffer kept; release 1.3's RTL runs beside it in a lockstep check; the abstract inside the outline; the clock tree within the plan's 350 ps, and the views held to sign-off at every endpoint |
| 1.5 | 9463c14 | run 18 | the compact outline, 14.8% less area: release 1.4's RTL, clock, macros, pins in their edges and order, register map and keep-out in 209.952 x 149.850 um, as the cell `bp_slice_compact`; the core inset one row, so that no shape lies past the outline; a denser supply mesh for the dense drop; the walk's energy goal open, 1.0% over |
| 1.6 | 70c681b | run 19 | both outlines from one commit with two repairs of the tile logic: TILE_OPEN stays set while any closed tile waits for its drain, and a clear of ENABLE inside a used packet abandons the tile even if ENABLE is set again before the packet ends; new clock tree settings for the plan's 350 ps on both layouts; the walk's energy goal met on both |
| 1.7 | 0b9ba42 | run 20 | both outlines from one commit: a compute reset alone inside a packet skips the rest of that packet, and a system reset asserts both resets, through a fourth reset synchronizer; the full outline's tree at 40 sinks within 60 um, with its late clock buffers and gates in LVT after routing |
| 1.8 | 19359fb | run 21 | release 1.7's design laid out again on both outlines with hold repair that adds the kit's delay cells: the walk's energy goal met on both, 6.085 pJ (full) and 6.079 pJ (compact) |

Each release is rebuilt from its commit. The main line builds and signs off
both outlines of the 1.2 GHz grade from one flow: `make signoff` builds the
full outline in `build/bp_slice/` and signs it off with
`signoff/bp_slice-1g2.toml`, and `make signoff OUTLINE=compact` builds the
compact outline in `build/bp_slice-compact/` and signs it off with
`signoff/bp_slice-compact.toml`. Each includes its locked limits
(`signoff/bp_slice-1g2.limits.toml`, `signoff/bp_slice-compact.limits.toml`)
and the shared tables of `signoff/bp_slice-common.toml`; what differs between
the outlines is in `flow/outline_full.tcl` and `flow/outline_compact.tcl`.
Releases 1.4 to 1.7 are rebuilt from their commits, 5ca65bc, 9463c14,
70c681b and 0b9ba42, as are the 1.0 GHz releases, whose limits
`signoff/bp_slice.limits.toml` stay in the project:

    git worktree add ../rimbey-bp-1.3 446e89c
    cd ../rimbey-bp-1.3 && make signoff

At 446e89c, `make signoff` builds and signs off release 1.3, the 1.0 GHz
grade, with `signoff/bp_slice.toml`. At 12ae5d3 it builds release 1.1 and its
saturation ECO, release 1.2, and signs off both; at 74a149e it builds release
1.1, and at 954d5c7 release 1.0. Their records in [runs/](runs/README.rst)
stand as they were written. No ECO or metal change of an earlier release was
retired: the metal-only ECO rehearsal runs on every new layout, and the
saturation ECO's patch and gates stand at 12ae5d3.

## Release 1.8, hold repair with the kit's delay cells

Release 1.8 is the layouts of `build/bp_slice/` and `build/bp_slice-compact/`
at commit 19359fb, judged by run 21 in
[runs/21_release_1_8.rst](runs/21_release_1_8.rst). Its RTL, constraints,
floorplans, pins and clock tree settings are release 1.7's. From clean
checkouts with `build/` empty, `make signoff SIGNOFF_ARGS=--record` and `make
signoff OUTLINE=compact SIGNOFF_ARGS=--record` at 365cb69 gave **SIGNOFF
PASS** for `bp_slice-1g2` and `bp_slice-compact` (28 checks each). The compact
outline passed all 23 of its own checks. The full outline passed 18 of its 19.
Its walk's goal passed at 6.085 pJ, but the check failed because
`signoff/pending` still listed that goal. The figures of both runs, and the
pending list emptied of that row, were committed as 19359fb. In fresh clean
checkouts of 19359fb, `make signoff SIGNOFF_ARGS=--release` and `make signoff
OUTLINE=compact SIGNOFF_ARGS=--release` gave **SIGNOFF PASS** on 29 checks
for each configuration, the record of 17 items included, and every own check
passed (19 of 19 full, 23 of 23 compact).
[signoff/pending](signoff/pending) is empty.

Release 1.7's full outline drew 6.198 pJ per update over the workload's walk,
0.8% over the grade's 6.15 pJ. Of its standard cells' 0.49 mW more than
release 1.6, the hold buffers took 0.16 mW (5,122 against 4,366 cells), all of
them buffers, 5,104 of them `BUFx2` and `BUFx4`. The flow bars the platform's weakest drives from
every repair, and that pattern also bars the kit's delay cells `HB1xp67` to
`HB4xp67`. For a like delay, a delay cell takes less than half the internal
energy of a `BUFx2` a transition, and its input load is smaller. Hold repair
alone may now add the RVT delay cells. This setting is `hold_cells` in
`flow/settings.tcl`, and every hold repair goes through `repair_hold` in
`flow/corners.tcl`. Over the walk, the full outline's hold cells draw 0.340 mW
against 0.696 mW, and the energy per update falls to 6.085 pJ (6.079 pJ
compact, from 6.137). The variant was laid out and judged on both outlines
before it was taken (`runs/21_variants`).

### What changed for the top-level team

| View | Change from release 1.7 |
|---|---|
| Register map, pins, outline, keep-out, LEF abstract, resets, stream | none |
| Netlist | new: 65,752 cells (full) and 64,912 cells (compact). Of the hold cells, 4,710 and 4,351 are the kit's RVT delay cells `HB1xp67` to `HB4xp67`, from its RVT buffer library, which the top's netlist and timing must read |
| GDS, SPEF | new layouts, sign-off's extraction |
| Liberty | the same arcs with the new layouts' values; `clk` insertion 334.6 ps (full) and 329.7 ps (compact) mean at SS |
| SDC | the same constraints, with the budgets resolved against each new tree |
| Power and drop | 80.0 mW (both) at the workload; drop 1.83% and 1.54% (full), 1.48% and 1.16% (compact); at the dense activity 1.87% and 1.58% (full), 1.51% and 1.25% (compact) |

### Known limits of release 1.8

- Margins are thin:
  - setup at SS: +2.1 ps (full) and +4.5 ps (compact);
  - the latest register: 4.3 ps (full) and 5.9 ps (compact) under the plan's 350 ps;
  - the full outline's dense drop on VDD: 1.873%, against release 1.4's 1.87%. The full outline has no dense-drop limit of its own.
- The ECO stage still adds about 2,200 hold cells a layout to pad hold at FF to 6 ps, the margin that a top's flat timing needs (specification, Clocks and test).
- Over the walk, the lanes' and the column geometry's own power stays above release 1.6's: 11.88 against 11.75 mW and 3.02 against 2.94 mW on the full outline. The cause was not taken apart.
- The lockstep check compares against release 1.3 with the repairs patched in. The repaired lines are therefore not compared with an independent design there. The bench runs `gaps`, `malformed` and `reset_compute` check them.
- Two resets that do not overlap may be taken as a system reset when they come close together, in either order:
  - `rst_n` asserted less than three `clk` cycles after `hresetn` rises;
  - `hresetn` asserted less than three `clk` cycles after `rst_n` rises.

  A packet that the compute reset interrupted is then read from its next beat as a header instead of being skipped. No run of the bench places the two so close.
- The limits of releases 1.4 to 1.6 below still hold for release 1.8: the SRAM views, DRC windows, mutants, proofs, lockstep and the flow's reading against sign-off.

## Release 1.7, the framing kept through a compute reset

Release 1.7 is the layouts of `build/bp_slice/` and `build/bp_slice-compact/`
at commit 0b9ba42, judged by run 20 in [runs/](runs/README.rst). From clean checkouts with `build/` empty, `make signoff
OUTLINE=compact SIGNOFF_ARGS=--record` at f8b4217 gave **SIGNOFF PASS** for
`bp_slice-compact` (28 checks) with all 23 of the project's own checks passed,
and `make signoff SIGNOFF_ARGS=--record` at 14f8858 gave **SIGNOFF PASS** for
`bp_slice-1g2` (28 checks) with 17 of its 19 own checks passed. The commits
between the two change only the full outline's recovery setting, and the
compact DEF is the same at both. Of the full outline's two failed own checks,
the ECO rehearsal's equivalence failed on the checker's library list, which
ca32385 mends (EQUIVALENT on the same layout), and the walk's energy goal is
open (below). The figures of both runs were committed as 0b9ba42, where
`signoff run ... --release` gave **SIGNOFF PASS** on 29 checks for each
configuration, the record of 17 items included.
[signoff/pending](signoff/pending) then held the full outline's walk energy,
which release 1.8 meets.

A system reset asserts `rst_n` and `hresetn` together. A compute reset alone,
`rst_n` without `hresetn`, keeps the loader's place in the projection stream:
if it falls inside a packet, the rest of that packet is skipped up to its
`s_proj_tlast` without any check. That rest is never used, opens no tile and
sets no PACKET_ERROR, and the slice starts work at the next packet with FIRST
once software has enabled it. After a system reset the next beat is taken as a
header. A fourth reset synchronizer brings `hresetn` into the `clk` domain for
this, and the loader reads it only while the compute reset is asserted. The
bench's `reset_compute` run plays the case `reset_in_packet` after its own
(`make reset-in-packet` runs that case alone): three compute resets inside
packets whose rests read as packets, and a system reset that cuts a packet.

`make lockstep` compares the RTL with release 1.3 with the same repairs applied
(`tests/lockstep/tile_repairs.patch`, then `tests/lockstep/reset_repair.patch`),
so every output port is still compared in every cycle, and all 36 runs agree.
The designs differ from release 1.3 where the repairs act: in TILE_OPEN while a
closed tile waits, in a tile whose used packet saw ENABLE cleared and set
again, and in the rest of a packet after a compute reset. Against release 1.3
with the tile repairs alone, `reset_compute` differs at both periods; against
release 1.3 itself, 18 of the 36 runs differ (`gaps`, `malformed`,
`reset_compute` and the six generated streams, at both periods).

The full outline's clock tree changed with the new layout, on which release
1.6's settings built one more level (368.8 ps at the latest register): it now
takes 40 sinks within 60 um a leaf, like the compact outline, with the late
branches' buffers in LVT at the tree stage and the clock buffers and gates of
branches whose registers all come more than 5 ps after the mean in LVT after
routing, ahead of the ECO stage's repairs (run 20). The flow now reads the
sequential library of every flavour, so that an LVT clock gate is timed as one.

### What changed for the top-level team

| View | Change from release 1.6 |
|---|---|
| Resets | a system reset must assert `rst_n` and `hresetn` so that they overlap, with `clk` running until the compute reset has released; a compute reset alone keeps the slice's place in the stream ([doc/integration.rst](doc/integration.rst)) |
| Source of the stream | none: a slice that is reset alone skips the rest of the packet in progress itself, and the source keeps offering it every beat |
| Register map, pins, outline, keep-out, LEF abstract | none |
| Netlist | new: 66,104 cells (full) and 64,739 cells (compact); eight flip-flops of four reset synchronizers stay off the scan chains |
| GDS, SPEF | new layouts, sign-off's extraction |
| Liberty | the same arcs with the new layouts' values; `clk` insertion 333.7 ps (full) and 331.6 ps (compact) mean at SS |
| SDC | the same constraints, with the budgets resolved against each new tree |
| Power and drop | 80.4 mW (full) and 80.2 mW (compact) at the workload; drop 1.83% and 1.55% (full), 1.48% and 1.16% (compact); at the dense activity 1.88% and 1.58% (full), 1.51% and 1.25% (compact) |

### Known limits of release 1.7

- The full outline's energy per update over the workload's walk was 6.198 pJ,
  0.8% over the 6.15 pJ goal, and stood in `signoff/pending`; its `twotiles`
  walk was not measured. Release 1.8 meets the goal.
- The two records were made at two commits, f8b4217 (compact) and 14f8858
  (full). The commits between change the full outline's recovery setting
  alone, and the compact layout is the same at both (DEF SHA-256
  7d88412390e03944...).
- Its other limits, and their figures, are in
  [runs/20_release_1_7.rst](runs/20_release_1_7.rst); those that still hold
  are listed under release 1.8.

## Release 1.6, the repaired tile logic

Release 1.6 (run 19, commit 70c681b) repaired two faults of the tile logic:
STATUS.TILE_OPEN stays set while any closed tile waits for its drain, and a
clear of CTRL.ENABLE inside a used packet is held until the packet's
`s_proj_tlast`, where the tile is abandoned unless the packet closed it. It
was signed off with **SIGNOFF PASS** for both outlines (28 checks with
`--record`, 29 with `--release`) and every own check passed. Its figures,
clock tree variants and limits are in
[runs/19_release_1_6.rst](runs/19_release_1_6.rst).

## Release 1.5, the compact outline

Release 1.5 is the layout of `build/bp_slice-compact/` at commit 9463c14,
judged by run 18 in [runs/](runs/README.rst). From a clean checkout with
`build/` empty, `make signoff OUTLINE=compact SIGNOFF_ARGS=--record` gave
**SIGNOFF PASS** for `bp_slice-compact` (28 checks), and all 23 of the project's own checks passed.
`signoff run signoff/bp_slice-compact.toml --release` then gave **SIGNOFF
PASS** on 29 checks. The first call ran at d810c6d, which differs from
9463c14 only by the figures it recorded in `runs/signoff.csv`. At both commits
`make OUTLINE=full` rebuilt
release 1.4's outline at 8 threads with the final DEF of run 15 (SHA-256
b3f3541f9e6e11b1...).

The compact outline keeps release 1.4's RTL, constraints, synthesis, macros,
pins in their edges and order, register map, keep-out and supply layers. What
the layout needed is in `flow/outline_compact.tcl`, and
[runs/17_compact_floorplan.rst](runs/17_compact_floorplan.rst) gives each
choice with the variants laid out against release 1.4:

- the core inset one row from the south and north edges, so that no cell or
  rail reaches past the outline;
- accumulator bank 0 at 119.4 um, which leaves a 24 um adder channel and an
  open 13.3 um gap beside row bank 7;
- the west and east pins moved along their edges in groups into the free spans
  between the macros' halos (`scripts/pin_table_compact.py`);
- M7, M8 and M9 straps every 16.2 um, for the dense drop;
- the stages after routing read the constraints again on their wires, and
  their setup margins are 6 ps, from the flow's reading against sign-off's
  ([runs/16_measure_first.rst](runs/16_measure_first.rst));
- a clock tree of 35 sinks within 80 um a leaf, for the walk's energy.

At release 1.5 the standard cells' energy per update over the workload's walk
was 6.211 pJ, 1.0% over the 6.15 pJ goal of
`signoff/bp_slice-compact-walk.toml`, and stood on the pending list. The
compact clock tree drew 6.76 mW over the walk against release 1.4's 6.48 mW.
Release 1.6 meets the goal (6.079 pJ).

### What changed for the top-level team

| View | Change from release 1.4 |
|---|---|
| Register map | none |
| Cell name | `bp_slice_compact` in the LEF, Liberty, GDS, netlist, SPEF and SDC, so that both outlines can sit in one library |
| Outline | 209.952 x 149.850 um (31,461 um2); the keep-out 25 x 25 um at the new north-east corner |
| Pins | the same edges, order, layers and widths; west and east pins moved along their edges in four groups, south pins in place (`flow/pins_compact.tsv`, [doc/integration.rst](doc/integration.rst)) |
| LEF | new size and pins; M9 supply pins 1.6 um wide every 8.1 um from 2.4 to 204.9 um, alternating VSS and VDD; nothing past the outline |
| GDS | new layout; no shape past the outline |
| Liberty | the same arcs with the compact layout's values; `clk` insertion 330.9 ps mean at SS |
| SDC | unchanged constraints; the port budgets count from this layout's mean clock arrival |
| Netlist | new: 65,122 cells |
| SPEF | new, sign-off's extraction |
| Power and drop | 80.4 mW at the workload (80.2 mW for release 1.4); drop 1.47% on VDD and 1.14% on VSS at the workload, 1.50% and 1.21% at the dense activity (92.6 mW), within the 1.87% and 1.58% that release 1.4 gave the chip |

`make signoff OUTLINE=compact` writes the views into
`build/bp_slice-compact/views/` as `bp_slice_compact.gds`, `.lef`, `_ss.lib`,
`_tt.lib`, `_ff.lib`, `.v`, `.spef`, `_func_ss.sdc` to `_shift_ff.sdc` and
`_vt_leakage.rst`. None of them is committed.

### Known limits of release 1.5

- The walk's energy per update was open, 1.0% over its goal (above).
- The flow's final report reads setup at SS 1.0 ps above sign-off's on this
  layout (+5.0 against +4.0 ps). What remains between the two is the
  extraction of register paths and the pick of the register that the stream
  ports' budgets count from, each up to about 5 ps either way on the layouts
  of runs 16 and 17; the ECO and recovery keep 6 ps for it.
- Release 1.4's own layout breaks two rules that release 1.5 keeps: its M1 and
  M2 rails and vias reach 0.023 um past the south and north edges (the GDS
  outline check fails on it, as its bad input), and its west pin
  `s_proj_tdata[60]` lies 8 nm inside row bank 0's halo. Its pin check keeps
  the released table alone.
- The floorplan variants were routed once each, and three of them had no
  sign-off run (run 17).
- The limits of release 1.4 below on the SRAM views, DRC windows, mutants,
  proofs and lockstep hold for release 1.5 as well.

## Release 1.4, the full outline

Release 1.4 is the layout of `build/bp_slice/` at commit 5ca65bc, judged by
run 15 in [runs/](runs/README.rst). From a clean checkout with `build/`
empty, `make signoff SIGNOFF_ARGS=--record` gave **SIGNOFF PASS** for
`bp_slice-1g2` (28 checks), and all 19 of the project's own checks passed.
`signoff run signoff/bp_slice-1g2.toml --release` then gave **SIGNOFF PASS**
on 29 checks, the record of the first run's figures included.
[signoff/pending](signoff/pending) is empty. Run 14, at ae99ab6, had signed
off the same RTL with two own checks failing: the clock tree's latest register
at 357.0 ps against the plan's 350 ps, and two bad inputs that the views check
did not fail on. The tree builder now puts its strongest buffer at every leaf,
the clock tree stage puts a delay buffer ahead of each leaf that comes more
than 34 ps before the latest register, and the views check holds every
endpoint's slack to sign-off's, not only the worst.

The grade was chosen table by table: release 1.3's layout timed at 832 ps
missed on 2,124 endpoint paths, by up to 154 ps, grouped by unit and endpoint
class in the run record, and each change was laid out and read with the same
table. Synthesis now keeps margins of its own, the register file and the
column geometry shorten their paths within their ranks, the stream ports meet
no clock gate, and every port keeps its buffer; the record gives each layout's
figures and the two changes that were measured and not taken.

Closed: the function and cycles of release 1.3 (the locked testbench, 12 runs
at 832 ps on the RTL and the final netlist; release 1.3's RTL beside the new
RTL on every output port in every cycle), the design's assertions in four
states, equivalence, crossings, timing at SS and FF in both modes with at least
5 ps of hold at every endpoint, the outline and pins, the Vt mix, the static
drop at the workload and at a dense activity, the energy goal of the walk, the
spares' plan, the metal ECO stage rehearsed on the release, and the views read
back against sign-off, slack by slack and port arc by port arc.

Open: nothing in [signoff/pending](signoff/pending). The known limits are
below, and the misses and unchecked items of the release in its record,
[runs/15_release_1_4.rst](runs/15_release_1_4.rst).

### What changed for the top-level team since 1.3

| View | Change |
|---|---|
| Register map | none |
| Pins and outline | none: every signal pin is release 1.2's, in layer, place and size (`flow/pins.tsv`) |
| LEF | the same pins and obstructions, cut back to the outline: the obstructions reached 0.023 um and the M9 supply pins 0.009 um past the south and north edges ([doc/integration.rst](doc/integration.rst)) |
| GDS | new layout; the M9 straps end at the die edge |
| Liberty | new figures at 832 ps on the same arcs, with the block's clock insertion (`clk` 331.6 ps mean at SS); every port arc agrees with flat timing on sign-off's parasitics to 0.5 ps |
| SDC | `clk` at 832 ps; the port budgets stay 500, 400 and 900 ps, and `hclk` 2.0 ns |
| Power and drop | 80.2 mW at the workload (65.5 mW for release 1.3), VDD drop 1.83%, and the dense activity's power and drop in the integration notes, for the supply grid |
| Netlist | new: 64,879 cells, 145 clock gates |
| SPEF | new, sign-off's extraction |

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
- Setup at SS keeps +2.9 ps, on the stream's data into the loader through the
  multiplexers that `s_proj_tvalid` selects; the stall-fed clock-gate enables
  keep 15.6 ps. The flow reads +10.0 ps on the same layout.
- The clock tree meets the plan with 3.2 ps to spare at the latest register
  (346.8 ps) and 3.1 ps of skew (36.9 ps). Its strongest leaf buffers and 20
  delay buffers draw 0.85 mW more over the walk than run 14's tree, and the
  walk's energy per update keeps 0.023 pJ under the grade's 6.15 pJ.
- The hold buffers are 4,294 (4,552 in release 1.3). Hold repair is unchanged.
- Standard-cell leakage at TT is 78.3 uW after recovery (57.2 uW in release
  1.3): the grade has 8,600 more cells, more of them LVT and SLVT.
- The spare cells are 2.7% of the cells, against about 2% in the plan, because
  the way from the chain 8 scan pin at the south-east to the bridge's `hclk`
  flip-flops at the west is covered as well.
- Two mutants survive sign-off's mutant group, and each is proved to change no
  output ([tests/cases/mutant_equiv](tests/cases/mutant_equiv/README.rst)):
  `u_seq.gen_stage[1].phase_q[1]` stuck at 0 (`make check-mutant-equiv`, PDR
  from power-up, the sequencer's outputs equal in every cycle and `tag_phase`
  whenever `tag_valid` is 1; `make check-accum-phase` then shows by induction
  that the accumulator's outputs and state do not follow `tag_phase` while
  `tag_valid` is 0), and the accumulator's phase 1 decode forced to 1
  (`make check-mutant23-equiv`, PDR, every output equal in every cycle and the
  banks' write address and data whenever a bank is written). The second proof
  was added after run 14. All of them run in CI and fail on a bad mutant.
- The accumulator takes its banks' address from the drain flag, because the
  walk of a tile waits for the previous drain; an assertion checks it in the
  bench's four-state runs, and no proof covers it.
- The lockstep check compares the designs up to the first difference, on the
  bench's runs and on generated streams of the `conflict` case's geometry.
- The layout's M1 and M2 rails and the via stacks on them reach up to
  0.023 um past the south and north die edges, which the abstract does not
  show ([doc/integration.rst](doc/integration.rst)).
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
| `make test` | the test command of CI (`.ci/run`): model tests, case check, the walk windows against the cycle model and the RTL, the power scripts on their bad inputs, four-state reset simulation, the design's assertions in four states and on their bad inputs, the proofs of the surviving mutants and their failure on bad ones, the lockstep check against release 1.3 and its failing copy, the crossbar unit bench, the dense case through the RTL bench, sign-off's lock, design, bench, coverage and mutant groups, the flow through placement with its floorplan, abstract, placed-design and spare-cell checks, scan shift and equivalence of the placed netlist, sign-off's early checks, then the layout to GDS with its pin and spare checks, the metal ECO rehearsal with its equivalence and refused patches, and the GDS outline check on its bad inputs; then the compact outline through placement with its floorplan, placed-design, spare-cell and scan shift checks, the equivalence of its placed netlist, sign-off's early checks, its pin table and its pins. The early checks of the two outlines are kept in `build/signoff/bp_slice-1g2.early` and `build/signoff/bp_slice-compact.early` |
| `make` | the layout to GDS in `build/bp_slice/` (stages are redone when the content of their inputs changes) |
| `make signoff` | the layout, its whole sign-off with the installed `signoff` command, the power checks over the walks and at the dense activity, the hand-off views from sign-off's extraction, the project's own checks and the metal ECO rehearsal, ending with the verdict; `SIGNOFF_ARGS=--record` or `--release` go to the command |
| `make signoff OUTLINE=compact` | the same for the compact outline in `build/bp_slice-compact/`, with its GDS outline, pin table and dense drop checks; `OUTLINE=compact` goes with every target below for the compact layout |
| `make OUTLINE=compact VARIANT=runs/17_variants/NAME.tcl place` | a floorplan or tree variant, its settings read after the outline's, in a folder of its own; `signoff run signoff/bp_slice-compact.toml -D layout=bp_slice-compact-NAME` judges it |
| `make check-gds-outline test-check-gds-outline check-dense-drop test-check-dense-drop check-pin-table-compact` | no GDS shape past the outline, the dense drop against release 1.4's figures, the compact pin table against its generator, and the first two on their bad inputs |
| `make flow-signoff-gap` | the flow's final setup and hold against sign-off's on the same layout, one timer session a term ([runs/16_measure_first.rst](runs/16_measure_first.rst)) |
| `make variant-pictures` | the placement pictures and congestion maps of the floorplan variants in `runs/17_variants/` |
| `make views check-views test-check-views check-abstract` | after the sign-off run: the hand-off views, read back in a fresh timer session for each mode and corner and held to sign-off's slack and, port arc by port arc, to flat timing; the read-back on its bad inputs; the abstract against the layout and the keep-out |
| `make power-walk power-twotiles power-whole sram-selects` | sign-off's power check over the walk of `workload` and of `twotiles`, and the split, rank and select tables ([doc/power.rst](doc/power.rst)) |
| `make report-endpoints` | the worst setup at SS and hold at FF of each class of endpoint in both modes, on sign-off's extraction |
| `make eco-map eco-metal equiv-eco test-eco-refusals` | the metal-only ECO of `eco/$(ECO_NAME)` (the rehearsal unless named) on the release, its equivalence with the RTL, and the patches that the stage must refuse ([doc/eco.rst](doc/eco.rst)) |
| `make -f scripts/checks.mk check-pins check-scan check-xprop check-vt check-clock report-leakage test-checks` | the project's own checks of what `signoff` does not measure, and each of them on its bad input |
| `make check-assertions test-assertions` | the bench in four states with the design's assertions, and the bad RTL of each assertion, where it must fail |
| `make reset-in-packet` | the bench's case of compute and system resets inside packets alone, which the run `reset_compute` plays after its own case |
| `make lockstep test-lockstep` | release 1.3's RTL with the repairs (`tests/lockstep/tile_repairs.patch`, `tests/lockstep/reset_repair.patch`) beside the RTL of the commit on the bench's runs and on generated streams, every output port compared in every cycle, at 832 ps and 1.0 ns; and the check failing on a copy that stalls one cycle longer after each conflict |
| `make speed-table` | failing endpoints by unit and endpoint class, paths from input ports apart, each group's worst path taken apart for its cause (`SPEED_SPEF=` the extraction to read) |
| `make check-mutant-equiv check-accum-phase check-mutant23-equiv` | the proofs that the surviving mutants of sign-off's mutant group change no output; `test-` of each shows it failing on a mutant that does |
| `make check-spares test-check-spares` | the spare cells of the final layout (`CHECK_DESIGN=` another, `SPARES_USED=` the ECO patch of a variant), and the check on bad layouts, where it must fail |
| `python3 tests/cases/gen_cases.py` | regenerates the bench's case files, the dense case included, from the reference model |

The sign-off command `signoff` (configurations `signoff/bp_slice-1g2.toml`
and `signoff/bp_slice-compact.toml`, with the locked limits in
`signoff/bp_slice-1g2.limits.toml` and `signoff/bp_slice-compact.limits.toml`)
must be installed. Only its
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
| `flow/` | the layout stages, settings by stage and for each outline (`outline_full.tcl`, `outline_compact.tcl`), the pin tables of both outlines, the hand-off views, make rules |
| `scripts/` | the project's checks, reports, power tables, pictures and CI steps |
| `signoff/` | the sign-off configuration, the power configurations of the walks and the dense case, the walk windows, locked limits, open items |
| `eco/` | metal-only ECOs: the rehearsal's gates |
| `patched/` | not committed: the patched copy of the source that make writes for an ECO of function |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools |
