import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from power_activity import check_window, read_activity, read_span  # noqa: E402
from power_common import fail_with, read_windows, rst_table  # noqa: E402

fail = fail_with("sram selects")

KINDS = (
    ("row banks, fakeram_256x64", "row", [f"gen_row_bank[{bank}].u_row_bank.u_sram" for bank in range(8)]),
    ("accumulator banks, fakeram7_256x256", "acc", [f"gen_acc_bank[{bank}].u_acc_bank.u_sram" for bank in range(2)]),
)
PROBE_FIGURES = ("window_edges", "columns", "row_reads", "row_writes", "acc_reads", "acc_writes")


def read_probe(path):
    if not path.is_file():
        fail(f"no probe log {path}")
    figures = {}
    done = False
    for line in path.read_text().splitlines():
        if line == "PROBE DONE":
            done = True
        elif line.startswith("PROBE ") and line.split()[1] in PROBE_FIGURES:
            fields = line.split()
            if len(fields) != 3 or not fields[2].isdigit():
                fail(f"{path}: unparsed probe line {line!r}")
            figures[fields[1]] = int(fields[2])
    missing = [name for name in PROBE_FIGURES if name not in figures]
    if missing or not done:
        fail(f"{path} lacks {', '.join(missing) or 'PROBE DONE'}")
    return figures


def gate_level(run, windows, bench_run):
    span, activity_run = read_span(run, fail)
    if activity_run != bench_run:
        fail(f"{run} is a power run of {activity_run}, not of {bench_run}")
    cycles = check_window(span, activity_run, windows, "walk", fail)
    activity = read_activity(run, fail)
    selects = {}
    for _, key, macros in KINDS:
        total, writes = 0.0, 0.0
        for macro in macros:
            enable = activity.get(f"{macro}.ce_in")
            write = activity.get(f"{macro}.we_in")
            if enable is None or write is None:
                fail(f"{run}: no activity for {macro}.ce_in or .we_in")
            total += enable[1] * cycles
            writes += write[1] * cycles
        selects[key] = (total - writes, writes)
    return selects


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--probe", default="build/power/probe", help="folder of the probe logs, RUN.log")
    parser.add_argument("--windows", default="signoff/walk_windows.tsv")
    parser.add_argument("--runs", nargs="+", default=["workload", "twotiles"])
    parser.add_argument("--activity", action="append", default=[], metavar="RUN=FOLDER",
                        help="a power run over the walk of RUN whose activity file is compared")
    parser.add_argument("--title", default="SRAM selects per update over the walk")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    windows = read_windows(Path(arguments.windows), fail)
    activity_runs = {}
    for item in arguments.activity:
        name, _, folder = item.partition("=")
        if not folder:
            fail(f"--activity {item}: expected RUN=FOLDER")
        activity_runs[name] = Path(folder)

    rows = []
    notes = []
    for run in arguments.runs:
        probe = read_probe(Path(arguments.probe) / f"{run}.log")
        if run not in windows:
            fail(f"{arguments.windows} has no window for {run}")
        window = windows[run]
        if probe["window_edges"] != window["cycles"] or probe["columns"] * 8 != window["updates"]:
            fail(f"the probe of {run} saw {probe['window_edges']} cycles and {probe['columns']} columns, "
                 f"the window gives {window['cycles']} cycles and {window['updates']} updates")
        updates = window["updates"]
        gates = gate_level(activity_runs[run], windows, run) if run in activity_runs else None
        for name, key, macros in KINDS:
            reads, writes = probe[f"{key}_reads"], probe[f"{key}_writes"]
            selects = reads + writes
            row = [run, name, str(len(macros)), str(reads), str(writes), f"{selects / updates:.4f}",
                   f"{selects / updates / len(macros):.4f}", f"{selects / window['cycles'] / len(macros):.3f}"]
            if gates is not None:
                gate_reads, gate_writes = gates[key]
                row.append(f"{gate_reads + gate_writes:.1f}")
                if abs(gate_reads + gate_writes - selects) > 1.0 + 1e-3 * selects:
                    fail(f"{run}, {name}: the netlist's activity gives {gate_reads + gate_writes:.1f} selects, "
                         f"the RTL {selects}")
            else:
                row.append("not run")
            rows.append(row)
        notes.append(f"{run}: {window['cycles']} cycles and {updates} updates ({probe['columns']} columns walked, "
                     f"eight voxels each), {window['from_ns']:.2f} to {window['to_ns']:.2f} ns")

    lines = [arguments.title, "=" * len(arguments.title), ""]
    lines += ["Each figure counts the ``clk`` edges at which a macro's ``ce_in`` is high, over the walk "
              "from the first column walked to the last column written, both edges included:", ""]
    lines += [f"* {note}" for note in notes] + [""]
    lines += rst_table("Selects", ("Run", "Bank kind", "Macros", "Reads", "Writes", "Per update",
                                   "Per update and macro", "Per cycle and macro", "Netlist activity"), rows)
    lines += [
        "Reads and writes are counted in the RTL testbench run by the probe ``tb/walk_probe.sv``, which "
        "watches each bank wrapper's read and write enables. A select repeated in a stalled cycle counts "
        "again, because the macro is selected again. The netlist column, where given, is the duty of "
        "``ce_in`` in the power check's activity file times the window's cycles. It agrees within one "
        "select, because the window's ends fall inside a cycle.",
        "",
    ]
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))
    summary = ", ".join(f"{row[0]} {row[1].split(',')[0]} {row[5]}" for row in rows)
    print(f"sram selects: PASS, {out}: selects per update {summary}")


if __name__ == "__main__":
    main()
