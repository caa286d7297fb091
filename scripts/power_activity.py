import json
import re
from pathlib import Path

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(run, fail):
    """Pin activity of a power run: name -> (transitions per second, duty)."""
    path = Path(run) / "activity" / "activity.tcl"
    if not path.is_file():
        fail(f"no activity file {path}")
    pins = {}
    with path.open() as text:
        for number, line in enumerate(text, 1):
            if not line.startswith("set "):
                continue
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: unparsed line")
            name = match.group(1).replace("\\", "")
            try:
                pins[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: unparsed number")
    if "clk" not in pins:
        fail(f"{path} gives no activity for the clk port")
    return pins


def read_span(run, fail):
    """Span and bench run of a power run, from its report."""
    path = Path(run) / "report.json"
    if not path.is_file():
        fail(f"no report {path}")
    power = json.loads(path.read_text()).get("checks", {}).get("power")
    if not power:
        fail(f"{path} has no power section")
    span = power.get("figures", {}).get("workload_ns", {}).get("value")
    if span is None:
        fail(f"{path} gives no workload_ns")
    text = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")
    match = re.search(r"on the run test=(\S+), mode", text)
    if not match:
        fail(f"{path}: no bench run in the power total ({text!r})")
    return float(span), match.group(1)


def check_window(span, bench_run, windows, window, fail):
    """The cycles of the span, which must be the walk of windows[bench_run] when window is walk."""
    if bench_run not in windows:
        fail(f"no walk window for the run {bench_run}")
    row = windows[bench_run]
    if window == "walk":
        expected = row["to_ns"] - row["from_ns"]
        if abs(span - expected) > 0.01:
            fail(f"the power run spans {span:.2f} ns, the walk of {bench_run} {expected:.2f} ns")
        return row["cycles"]
    if span < row["to_ns"]:
        fail(f"the power run spans {span:.2f} ns, which ends before the walk of {bench_run} does")
    return None
