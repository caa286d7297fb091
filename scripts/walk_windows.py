import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import cycles  # noqa: E402

RUNS = ("workload", "twotiles")

# the standard cells' energy per update over the workload's walk may rise 10%
# above release 1.3's 5.592 pJ at the 1.2 GHz grade
WALK_ENERGY_BOUND_PJ = 6.15

# walk configurations of each outline, as PREFIX-walk.toml, with the configuration they include
OUTLINES = (("bp_slice", "bp_slice-1g2"), ("bp_slice-compact", "bp_slice-compact"))
LAST_COLUMN = cycles.LAST_COLUMN
PROBE_LINE = re.compile(r"^PROBE (\w+) (\d+(?:\.\d+)?)(?: cycle (\d+))?(?: column (\d+))?$")


class WalkTiming(cycles.SliceTiming):
    """Register-level timing that also keeps the edges of the walk."""

    def __init__(self, *arguments):
        super().__init__(*arguments)
        self.walk_edges = []
        self.write_edges = []
        self.stall_edges = []

    def step(self):
        edge = self.edge
        column = self.walk_column
        count_odd = self.count_odd

        # the accumulator writes a registered sum on the odd count, stalled or not
        if self.sum_valid and self.count_odd:
            self.write_edges.append((edge, self.sum_tag[0]))

        super().step()

        # the count parity toggles at every enabled edge and only there
        if self.count_odd == count_odd:
            self.stall_edges.append(edge)
        if self.walk_column != column:
            self.walk_edges.append(edge)


def model_window(run):
    case, _, slice_model = cycles.load_case(run)
    positions = [result.positions for _, result in slice_model.view_results]
    timing = WalkTiming(case.beats, case.geometry.slice_index, positions)
    result = timing.run(len(slice_model.voxel_beats))

    first_walk = timing.walk_edges[0]
    last_write, last_column = timing.write_edges[-1]
    if last_column != LAST_COLUMN:
        raise SystemExit(f"walk windows: FAIL, the model's last write in {run} is column {last_column}")
    columns = sum(first_walk <= edge <= last_write for edge in timing.walk_edges)
    stalls = sum(first_walk <= edge <= last_write for edge in timing.stall_edges)
    return {
        "walk_offset": first_walk - timing.first_taken,
        "write_offset": last_write - timing.first_taken,
        "columns": columns,
        "stalls": stalls,
        "run_cycles": result.cycles,
        "updates": slice_model.views_walked * cycles.model.VOXELS,
    }


def read_probe(path):
    if not path.is_file():
        raise SystemExit(f"walk windows: FAIL, no probe log {path}")
    figures = {}
    bench_cycles = None
    passed = False
    for line in path.read_text().splitlines():
        if line.startswith("FIGURE cycles "):
            bench_cycles = int(line.split()[2])
        if line == "BENCH PASS":
            passed = True
        if not line.startswith("PROBE "):
            continue
        if line == "PROBE DONE":
            figures["done"] = True
            continue
        match = PROBE_LINE.match(line)
        if not match:
            raise SystemExit(f"walk windows: FAIL, unparsed probe line in {path}: {line}")
        name, value, cycle, column = match.groups()
        figures[name] = float(value)
        if cycle is not None:
            figures[name + "_cycle"] = int(cycle)
        if column is not None:
            figures[name + "_column"] = int(column)
    needed = ("period_ns", "first_beat_ns", "first_walk_ns", "last_write_ns", "window_edges", "columns", "stall_edges")
    missing = [name for name in needed if name not in figures]
    if missing or "done" not in figures:
        raise SystemExit(f"walk windows: FAIL, {path} lacks {', '.join(missing) or 'PROBE DONE'}")
    if not passed:
        raise SystemExit(f"walk windows: FAIL, the testbench run in {path} did not pass")
    figures["bench_cycles"] = bench_cycles
    return figures


def compare(run, model, probe):
    anchor = probe["first_beat_ns"]
    period = probe["period_ns"]
    walk_ns = anchor + model["walk_offset"] * period
    write_ns = anchor + model["write_offset"] * period
    edges = model["write_offset"] - model["walk_offset"] + 1
    rows = [
        ("first column walked (ns)", walk_ns, probe["first_walk_ns"]),
        ("last column written (ns)", write_ns, probe["last_write_ns"]),
        ("clk edges in the walk", edges, probe["window_edges"]),
        ("columns walked", model["columns"], probe["columns"]),
        ("stalled edges", model["stalls"], probe["stall_edges"]),
        ("last column written", LAST_COLUMN, probe.get("last_write_ns_column")),
    ]
    if run == "workload" or probe["bench_cycles"] is not None:
        rows.append(("cycles, first beat to last voxel beat", model["run_cycles"], probe["bench_cycles"]))
    differing = [row for row in rows if row[2] is None or abs(row[1] - row[2]) > 1e-6]
    for name, expected, seen in rows:
        print(f"{run}: {name}: model {expected:g}, simulation {seen if seen is None else format(seen, 'g')}")
    if differing:
        names = ", ".join(f"{name} (model {expected:g}, simulation {seen})" for name, expected, seen in differing)
        raise SystemExit(f"walk windows: FAIL, {run} differs: {names}")
    return walk_ns, write_ns, edges


def window_row(run, model, probe):
    walk_ns, write_ns, edges = compare(run, model, probe)
    # The window opens a quarter period after the edge before the first walked
    # column and closes a quarter period after the last write, so it spans
    # whole cycles and no end falls on a clk edge or a testbench input change.
    period = probe["period_ns"]
    from_ns = walk_ns - 0.75 * period
    to_ns = write_ns + 0.25 * period
    return {
        "run": run,
        "period_ns": probe["period_ns"],
        "first_beat_ns": probe["first_beat_ns"],
        "first_walk_ns": walk_ns,
        "last_write_ns": write_ns,
        "from_ns": from_ns,
        "to_ns": to_ns,
        "cycles": edges,
        "columns": model["columns"],
        "updates": model["columns"] * cycles.model.Z_SLICES,
        "run_updates": model["updates"],
        "run_cycles": model["run_cycles"],
    }


COLUMNS = ("run", "period_ns", "first_beat_ns", "first_walk_ns", "last_write_ns", "from_ns", "to_ns", "cycles",
           "columns", "updates", "run_updates", "run_cycles")


def text(value):
    if isinstance(value, float):
        return f"{value:.3f}"
    return str(value)


def write_table(path, rows, probe_folder):
    lines = [f"# written by scripts/walk_windows.py from the register-level timing of model/cycles.py; "
             f"first_beat_ns is read from the testbench runs in {probe_folder}"]
    lines.append("\t".join(COLUMNS))
    for row in rows:
        lines.append("\t".join(text(row[name]) for name in COLUMNS))
    path.write_text("\n".join(lines) + "\n")


def write_configuration(path, row, table, configuration, energy_bound=None):
    text = (f"# written by scripts/walk_windows.py from {table}: power over the walk of the {row['run']} run,\n"
            f"# {row['cycles']} cycles from the first column walked to the last column written\n"
            f'include = "signoff/{configuration}.toml"\n'
            f"\n"
            f"[power]\n"
            f'workload = "test={row["run"]}"\n'
            f"from_ns = {row['from_ns']:.3f}\n"
            f"to_ns = {row['to_ns']:.3f}\n")
    if energy_bound is not None:
        # the standard cells' energy per voxel update over the window: power in mW
        # times the window in ns gives pJ
        text += (f"\n"
                 f"[[goal]]\n"
                 f'figure = "cell_energy_per_update_pj"\n'
                 f'value = "(power_mw - macro_power_mw) * workload_ns / {row["updates"]}"\n'
                 f"max = {energy_bound}\n")
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--probe", default="build/power/probe", help="folder of the probe logs, RUN.log")
    parser.add_argument("--table", default="signoff/walk_windows.tsv")
    parser.add_argument("--configurations", default="signoff", help="folder of the walk and twotiles configurations of each outline")
    arguments = parser.parse_args()

    probe_folder = Path(arguments.probe)
    rows = []
    for run in RUNS:
        probe = read_probe(probe_folder / f"{run}.log")
        rows.append(window_row(run, model_window(run), probe))

    table = Path(arguments.table)
    write_table(table, rows, probe_folder)
    folder = Path(arguments.configurations)
    for prefix, configuration in OUTLINES:
        write_configuration(folder / f"{prefix}-walk.toml", rows[0], table, configuration, WALK_ENERGY_BOUND_PJ)
        write_configuration(folder / f"{prefix}-twotiles.toml", rows[1], table, configuration)
    for row in rows:
        print(f"walk windows: PASS, {row['run']}: {row['from_ns']:.3f} to {row['to_ns']:.3f} ns, "
              f"{row['cycles']} cycles, {row['updates']} updates, model and simulation agree exactly")


if __name__ == "__main__":
    main()
