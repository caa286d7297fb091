import argparse
import json
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from power_common import fail_with, read_windows, rst_table  # noqa: E402

fail = fail_with("power split")

UNITS = ("u_accum", "u_lane*", "u_xbar", "u_colgeom", "u_loader", "u_seq", "u_regs", "u_bridge",
         "spares", "clock tree", "hold buffers", "other")
MACROS = ("fakeram_256x64", "fakeram7_256x256")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
HOLD_BUFFER = re.compile(r"^hold\d+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "workload_ns")


def read_report(run):
    path = run / "report.json"
    if not path.is_file():
        fail(f"no report {path}")
    report = json.loads(path.read_text())
    power = report.get("checks", {}).get("power")
    if not power or "figures" not in power:
        fail(f"{path} has no power section")
    figures = {}
    for name in FIGURES:
        entry = power["figures"].get(name)
        if entry is None or entry.get("value") is None:
            fail(f"{path} gives no {name}")
        figures[name] = float(entry["value"])
    total_text = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total_text)
    if not match:
        fail(f"{path}: no run, mode and corner in the power total ({total_text!r})")
    figures["bench_run"], figures["mode"], figures["corner"] = match.groups()
    figures["status"] = power.get("status")
    return figures


def read_instances(run):
    path = run / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"no instance table {path}")
    rows = {}
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line")
            try:
                values = [float(value) * 1e3 for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed number")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_netlist(path):
    if not path.is_file():
        fail(f"no netlist {path}")
    cells = {}
    drivers = {}
    loads = defaultdict(list)
    for match in INSTANCE.finditer(path.read_text()):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        name = name.lstrip("\\").strip()
        cells[name] = cell
        for pin, net in CONNECTION.findall(body):
            net = net.strip().lstrip("\\")
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    if not cells:
        fail(f"{path} holds no instance")
    return cells, drivers, loads


def clock_tree(port, cells, drivers, loads):
    """Buffers above the clock gates, the gates, buffers below them, and the
    buffers above the gates that lead to a gate's CLK pin."""
    above, gates, below = set(), set(), set()
    children = defaultdict(set)
    outputs = defaultdict(list)
    for net, (name, _) in drivers.items():
        outputs[name].append(net)
    queue = deque([(port, False, None)])
    seen = set()
    while queue:
        net, gated, parent = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, ()):
            cell = cells[name]
            if cell.startswith("ICG") and pin == "CLK":
                gates.add(name)
                children[parent].add(name)
                queue.extend((out, True, name) for out in outputs[name])
            elif cell.startswith(("BUF", "INV", "CKINV", "HB")) and pin == "A":
                (below if gated else above).add(name)
                children[parent].add(name)
                queue.extend((out, gated, name) for out in outputs[name])

    # a buffer is on the way to the gates when a gate lies below it
    to_gates = set()
    pending = [name for name in above]
    while pending:
        changed = False
        for name in pending:
            if any(child in gates or child in to_gates for child in children[name]):
                to_gates.add(name)
                changed = True
        pending = [name for name in pending if name not in to_gates]
        if not changed:
            break
    return above, gates, below, to_gates


def classify(name, cell, clock_cells):
    if cell in MACROS:
        return "macro"
    if name in clock_cells:
        return "clock tree"
    if HOLD_BUFFER.match(name):
        return "hold buffers"
    if name.startswith("spare_"):
        return "spares"
    if re.match(r"gen_lane\[\d+\]\.u_lane\.", name):
        return "u_lane*"
    top = name.split(".")[0]
    if top in UNITS:
        return top
    return "other"


PHYSICAL = ("FILLER", "TAP", "DECAP", "PHY_")


def other_kind(name):
    if re.match(r"^_\d+_$", name):
        return "unnamed synthesis cells"
    if name.startswith(("gen_row_bank", "gen_acc_bank")):
        return "bank wrappers"
    if "." not in name:
        return re.sub(r"\d+", "N", name) + " cells"
    return name.split(".")[0]


def neighbour_units(names, unit_of, drivers, loads):
    """The unit that most of a cell's neighbours on its nets belong to, for cells of no unit."""
    nets_of = defaultdict(list)
    for net, (name, _) in drivers.items():
        nets_of[name].append(net)
    for net, pins in loads.items():
        for name, _ in pins:
            nets_of[name].append(net)
    found = {}
    # a chain of unnamed cells takes its unit from the named cells at its ends
    for _ in range(4):
        for name in names:
            if name in found:
                continue
            votes = defaultdict(int)
            for net in nets_of.get(name, ()):
                neighbours = [pin[0] for pin in loads.get(net, ())]
                if net in drivers:
                    neighbours.append(drivers[net][0])
                for neighbour in neighbours:
                    unit = found.get(neighbour) or unit_of.get(neighbour)
                    if neighbour != name and unit in UNITS[:8]:
                        votes[unit] += 1
            if votes:
                found[name] = max(votes, key=votes.get)
    return found


def add(total, values):
    for index, value in enumerate(values):
        total[index] += value


def milliwatts(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of a power run (report.json, power/instances.tsv)")
    parser.add_argument("--window", choices=("walk", "whole"), required=True,
                        help="walk: the run's [power] window is the walk of signoff/walk_windows.tsv")
    parser.add_argument("--windows", default="signoff/walk_windows.tsv")
    parser.add_argument("--netlist", help="final netlist; default: layout/final.v of the run")
    parser.add_argument("--title", help="title of the table")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    run = Path(arguments.run)
    figures = read_report(run)
    instances = read_instances(run)
    netlist = Path(arguments.netlist) if arguments.netlist else run / "layout" / "final.v"
    cells, drivers, loads = read_netlist(netlist)

    # window and updates
    bench_run = figures["bench_run"].removeprefix("test=")
    windows = read_windows(Path(arguments.windows), fail)
    if bench_run not in windows:
        fail(f"{arguments.windows} has no window for the run {figures['bench_run']}")
    window = windows[bench_run]
    if arguments.window == "walk":
        span = window["to_ns"] - window["from_ns"]
        if abs(figures["workload_ns"] - span) > 0.01:
            fail(f"the power run spans {figures['workload_ns']:.2f} ns, the walk of {bench_run} "
                 f"{span:.2f} ns ({window['from_ns']:.2f} to {window['to_ns']:.2f})")
        updates = window["updates"]
        scope = f"walk of {bench_run}, {window['from_ns']:.2f} to {window['to_ns']:.2f} ns"
    else:
        span = figures["workload_ns"]
        if span < window["to_ns"]:
            fail(f"the power run spans {span:.2f} ns, which ends before the walk of {bench_run} does")
        updates = window["run_updates"]
        scope = f"whole run {bench_run}, {span:.2f} ns"

    # clock network from the netlist, by tracing each clock port
    clk_above, clk_gates, clk_below, clk_to_gates = clock_tree("clk", cells, drivers, loads)
    hclk_above, hclk_gates, hclk_below, _ = clock_tree("hclk", cells, drivers, loads)
    if not clk_above or not clk_gates:
        fail(f"no clock buffers or gates found from the clk port in {netlist}")
    clock_cells = clk_above | clk_gates | clk_below | hclk_above | hclk_gates | hclk_below
    missing = [name for name in clock_cells if name not in instances]
    if missing:
        fail(f"{len(missing)} clock cells of {netlist} are not in instances.tsv, e.g. {missing[0]}")

    # unit shares
    units = {unit: [0.0, 0.0, 0.0, 0.0] for unit in UNITS + ("macro",)}
    counts = defaultdict(int)
    others = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    other_counts = defaultdict(int)
    physical = 0
    for name, (cell, *values) in instances.items():
        unit = classify(name, cell, clock_cells)
        add(units[unit], values)
        if name.startswith(PHYSICAL):
            physical += 1
            continue
        counts[unit] += 1
        if unit == "other":
            add(others[other_kind(name)], values)
            other_counts[other_kind(name)] += 1
    standard = sum(units[unit][3] for unit in UNITS)

    # unnamed and repair cells, by the unit beside them
    unit_of = {name: classify(name, instances[name][0], clock_cells) for name in instances}
    loose = [name for name, unit in unit_of.items() if unit == "other"
             and other_kind(name) in ("unnamed synthesis cells", "rebufferN cells", "remapN cells")]
    beside = neighbour_units(loose, unit_of, drivers, loads)
    beside_power = defaultdict(float)
    beside_count = defaultdict(int)
    for name in loose:
        unit = beside.get(name, "no unit found")
        beside_power[unit] += instances[name][4]
        beside_count[unit] += 1
    reported_standard = figures["power_mw"] - figures["macro_power_mw"]
    if abs(standard - reported_standard) > max(0.005 * reported_standard, 0.01):
        fail(f"instances.tsv gives {standard:.3f} mW of standard cells, report.json {reported_standard:.3f} mW")

    # clock tree above and below the gates
    def group(names, parts=(0, 1, 2)):
        return sum(instances[name][1 + part] for name in names for part in parts)

    sram_buffers = {name for name in clk_above if name.startswith("sram_clock_")}
    ungated = clk_above - clk_to_gates
    tree_rows = [
        ("clk buffers above the gates, all", len(clk_above), group(clk_above)),
        ("on the way from the clk port to the gates' CLK pins", len(clk_to_gates), group(clk_to_gates)),
        ("feeding only ungated flip-flops and SRAM clock pins", len(ungated), group(ungated)),
        ("of which the SRAM clock pin buffers", len(sram_buffers), group(sram_buffers)),
        ("clk gates, internal and leakage", len(clk_gates), group(clk_gates, (0, 2))),
        ("clk gate output nets (switching of the gates)", len(clk_gates), group(clk_gates, (1,))),
        ("clk buffers below the gates", len(clk_below), group(clk_below)),
        ("hclk tree, buffers and gates", len(hclk_above | hclk_gates | hclk_below),
         group(hclk_above | hclk_gates | hclk_below)),
    ]
    tree_total = group(clock_cells)

    # hold buffers
    hold = [name for name in instances if HOLD_BUFFER.match(name)]
    hold_power = [sum(instances[name][1 + part] for name in hold) for part in range(4)]

    energy_pj = reported_standard * span / updates

    # the page
    title = arguments.title or f"Power of {run.name}, {scope}"
    lines = [title, "=" * len(title), ""]
    lines.append(f"Run ``{run}`` (power check {figures['status']}), bench run ``{figures['bench_run']}``, "
                 f"mode {figures['mode']}, corner {figures['corner']}, over {span:.2f} ns. "
                 f"Figures are average power in mW.")
    lines.append("")

    lines += rst_table("Power by group", ("Group", "mW", "Share"), [
        (name, milliwatts(figures[f"{key}_power_mw"]), f"{100 * figures[f'{key}_power_mw'] / figures['power_mw']:.1f}%")
        for name, key in (("clock", "clock"), ("sequential", "sequential"), ("combinational", "combinational"),
                          ("macro", "macro"), ("pad", "pad"))
    ] + [("total", milliwatts(figures["power_mw"]), "100.0%")])
    lines += rst_table("Power by kind", ("Kind", "mW", "Share"), [
        (name, milliwatts(figures[f"{name}_power_mw"]), f"{100 * figures[f'{name}_power_mw'] / figures['power_mw']:.1f}%")
        for name in ("internal", "switching", "leakage")
    ] + [("total", milliwatts(figures["power_mw"]), "100.0%")])

    lines += rst_table("Standard cells and energy per update", ("Figure", "Value"), [
        ("standard cells (total less macro)", f"{reported_standard:.3f} mW"),
        ("span", f"{span:.2f} ns"),
        ("voxel updates", str(updates)),
        ("standard-cell energy per update", f"{energy_pj:.3f} pJ"),
        ("total energy per update", f"{figures['power_mw'] * span / updates:.3f} pJ"),
    ])

    unit_rows = []
    for unit in UNITS:
        internal, switching, leakage, total = units[unit]
        unit_rows.append((unit, str(counts[unit]), milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                          milliwatts(total), f"{100 * total / standard:.1f}%"))
    unit_rows.append(("standard cells", str(sum(counts[unit] for unit in UNITS)),
                      *(milliwatts(sum(units[unit][part] for unit in UNITS)) for part in range(4)), "100.0%"))
    macro = units["macro"]
    unit_rows.append(("macros (Liberty, without the added macro power)", str(counts["macro"]),
                      *(milliwatts(value) for value in macro), ""))
    lines += rst_table("Standard-cell power by unit", ("Unit", "Cells", "Internal", "Switching", "Leakage", "Total",
                                                       "Share"), unit_rows)
    lines += rst_table("Other, by kind", ("Kind", "Cells", "Total mW"), [
        (kind, str(other_counts[kind]), milliwatts(values[3]))
        for kind, values in sorted(others.items(), key=lambda item: -item[1][3])
    ])

    lines += rst_table("Unnamed and repair cells of other, by the unit beside them", ("Unit", "Cells", "Total mW"), [
        (unit, str(beside_count[unit]), milliwatts(value))
        for unit, value in sorted(beside_power.items(), key=lambda item: -item[1])
    ])

    lines += rst_table("Clock tree", ("Part", "Cells", "mW"),
                       [(name, str(count), milliwatts(value)) for name, count, value in tree_rows]
                       + [("clock tree, all", str(len(clock_cells)), milliwatts(tree_total)),
                          ("clock group of the power check", "", milliwatts(figures["clock_power_mw"]))])

    lines += rst_table("Hold buffers", ("Figure", "Value"), [
        ("instances named hold<N>", str(len(hold))),
        ("internal", f"{hold_power[0]:.3f} mW"),
        ("switching", f"{hold_power[1]:.3f} mW"),
        ("leakage", f"{hold_power[2]:.3f} mW"),
        ("total", f"{hold_power[3]:.3f} mW, {100 * hold_power[3] / standard:.1f}% of the standard cells"),
    ])

    notes = [
        "Notes",
        "-----",
        "",
        "Power by group and by kind, the total and the macro power are the power check's figures in "
        "``report.json``. The macro group holds the power that the configuration adds to each SRAM "
        "instance as well as its Liberty power, and rests on the typical-only SRAM views, so it is an "
        "estimate. Units, the clock tree and the hold buffers are sums over ``power/instances.tsv``, in "
        "which an instance's switching power is that of the net it drives.",
        "",
        "A unit holds the instances whose names begin with it (``gen_lane[N].u_lane`` for the lanes) and "
        "that are neither clock cells nor hold buffers. The clock tree is found by tracing the netlist "
        f"``{netlist}`` from the ``clk`` and ``hclk`` ports through buffers, inverters and clock gates, "
        "so that the gates count with the clock tree and not with their units. A buffer above the gates is "
        "on the way to them when a gate's CLK pin lies below it, even if it also feeds ungated sinks. "
        "Hold buffers are the "
        "instances named ``hold<N>``, which the hold repair of the layout flow inserts. Unnamed synthesis "
        "cells and the repair cells (``rebuffer<N>``, ``remap<N>``) stay in other, and a second table gives "
        "each the unit that most of the cells on its nets belong to, as a guide only. "
        f"Fill, tap, edge and decap cells ({physical}) are left out of the cell counts.",
        "",
        f"Updates are voxel updates, eight per walked column and view, from {arguments.windows}: "
        f"{updates} in this span. Energy per update is the average power times the span over the updates.",
        "",
    ]
    lines += notes
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))
    print(f"power split: PASS, {out}: standard cells {reported_standard:.3f} mW, {energy_pj:.3f} pJ per update "
          f"over the {scope}")


if __name__ == "__main__":
    main()
