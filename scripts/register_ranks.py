import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from power_activity import check_window, read_activity, read_span  # noqa: E402
from power_common import fail_with, read_windows, rst_table  # noqa: E402

fail = fail_with("register ranks")

FLOP = re.compile(r"^(S?DFF|SDF)\w*_ASAP7")
BIT = re.compile(r"(\[\d+\])+$")
# copies of one rank that behave alike are summed
COPIES = re.compile(r"\b(gen_lane|gen_table_entry)\[\d+\]")


def rank_of(instance):
    if instance.startswith("spare_"):
        return "spare flip-flops"
    name = instance.split("$")[0]
    name = BIT.sub("", name)
    return COPIES.sub(r"\1[*]", name)


def read_flops(run):
    path = Path(run) / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"no instance table {path}")
    flops = []
    with path.open() as table:
        next(table)
        for number, line in enumerate(table, 2):
            fields = line.split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line")
            if FLOP.match(fields[1]):
                flops.append(fields[0])
    if not flops:
        fail(f"{path} lists no flip-flop")
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of a power run (activity/activity.tcl, power/instances.tsv)")
    parser.add_argument("--window", choices=("walk", "whole"), required=True)
    parser.add_argument("--windows", default="signoff/walk_windows.tsv")
    parser.add_argument("--rows", type=int, default=40, help="ranks listed, the rest summed")
    parser.add_argument("--title")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    run = Path(arguments.run)
    span, bench_run = read_span(run, fail)
    windows = read_windows(Path(arguments.windows), fail)
    window_cycles = check_window(span, bench_run, windows, arguments.window, fail)
    activity = read_activity(run, fail)

    # clk transitions twice a cycle
    clock_rate = activity["clk"][0] / 2
    cycles = clock_rate * span * 1e-9
    if window_cycles is not None and abs(cycles - window_cycles) > 1:
        fail(f"the clk port's activity gives {cycles:.1f} cycles, the walk {window_cycles}")

    ranks = defaultdict(lambda: {"flops": 0, "clocked": 0.0, "new": 0.0, "busiest": 0.0})
    missing = []
    for flop in read_flops(run):
        clock = activity.get(f"{flop}.CLK")
        output = activity.get(f"{flop}.QN") or activity.get(f"{flop}.Q")
        if clock is None or output is None:
            missing.append(flop)
            continue
        clocked = clock[0] / 2 / clock_rate
        new = output[0] / clock_rate
        rank = ranks[rank_of(flop)]
        rank["flops"] += 1
        rank["clocked"] += clocked
        rank["new"] += new
        rank["busiest"] = max(rank["busiest"], new)
    if missing:
        fail(f"{len(missing)} flip-flops have no clock or output activity, e.g. {missing[0]}")

    def idle_cycles(rank):
        return (rank["clocked"] - rank["new"]) * cycles

    ordered = sorted(ranks.items(), key=lambda item: -idle_cycles(item[1]))
    rows = []
    for name, rank in ordered[:arguments.rows]:
        count = rank["flops"]
        rows.append((f"``{name}``", str(count), f"{100 * rank['clocked'] / count:.1f}%",
                     f"{100 * rank['new'] / count:.1f}%", f"{100 * rank['busiest']:.1f}%",
                     f"{idle_cycles(rank):,.0f}"))
    rest = ordered[arguments.rows:]
    if rest:
        flops = sum(rank["flops"] for _, rank in rest)
        rows.append((f"{len(rest)} other ranks", str(flops),
                     f"{100 * sum(rank['clocked'] for _, rank in rest) / flops:.1f}%",
                     f"{100 * sum(rank['new'] for _, rank in rest) / flops:.1f}%", "",
                     f"{sum(idle_cycles(rank) for _, rank in rest):,.0f}"))
    flops = sum(rank["flops"] for rank in ranks.values())
    clocked = sum(rank["clocked"] for rank in ranks.values())
    new = sum(rank["new"] for rank in ranks.values())
    rows.append(("all flip-flops", str(flops), f"{100 * clocked / flops:.1f}%", f"{100 * new / flops:.1f}%", "",
                 f"{(clocked - new) * cycles:,.0f}"))

    scope = (f"walk of {bench_run}" if arguments.window == "walk" else f"whole run {bench_run}")
    title = arguments.title or f"Register ranks of {run.name}, {scope}"
    lines = [title, "=" * len(title), ""]
    lines.append(f"Gate-level activity of the power run ``{run}`` over {span:.2f} ns, {cycles:.0f} ``clk`` "
                 f"cycles, {len(ranks)} ranks of {flops} flip-flops.")
    lines.append("")
    lines += rst_table("Clocked against new", ("Rank", "Flops", "Clocked", "New, mean", "New, busiest bit",
                                               "Clocked, not new (flop-cycles)"), rows)
    lines += [
        "A rank is the flip-flops of one register name, with the bit index taken off. The copies of a lane "
        "(``gen_lane``) and the entries of the window table (``gen_table_entry``) are summed into one row, "
        "and so are the spare flip-flops. Clocked is the share of cycles in which a flip-flop's CLK pin rises, "
        "new the share in which its output changes, each averaged over the rank's flip-flops and counted in ``clk`` cycles, so that a flip-flop on "
        "``hclk`` (the bridge and the spares beside it) is clocked in at most half of them. The busiest bit "
        "is the flip-flop whose output changes most often, a lower bound on the share of cycles in which the "
        "rank's word is new. Clocked, not new is the sum over the rank's flip-flops of the cycles in which the "
        "clock rose and the output stayed, which is what a clock gate on that rank can save. The counts come "
        "from the transition rates of the power check's activity file, so they are rounded to its six "
        "significant digits.",
        "",
    ]
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))
    print(f"register ranks: PASS, {out}: {len(ranks)} ranks, {flops} flip-flops clocked in {100 * clocked / flops:.1f}% "
          f"and new in {100 * new / flops:.1f}% of {cycles:.0f} cycles")


if __name__ == "__main__":
    main()
