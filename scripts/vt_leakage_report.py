#!/usr/bin/env python3
import argparse
import datetime
import os
import re
import shlex
import signal
import subprocess
import sys

SLVT_MAX = 35.0
RVT_MIN = 30.0
FLAVORS = ("SLVT", "LVT", "RVT")
STAGES = ("before", "after")
HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(HERE)


class Missing(Exception):
    pass


def fail(reasons):
    print("Vt and leakage report: FAIL, " + "; ".join(reasons))
    sys.exit(1)


def run_side_by_side(script, designs, work, environment=None, stage_environment=None):
    command = shlex.split(os.environ.get("OPENROAD_CHECK",
                                         "timeout 1800 openroad -threads 2 -exit -no_init -no_splash"))
    runs = {}
    try:
        for stage, design in designs.items():
            folder = os.path.join(work, stage)
            os.makedirs(folder, exist_ok=True)
            log = os.path.join(folder, os.path.basename(script).replace(".tcl", ".log"))
            settings = dict(os.environ, CHECK_DESIGN=design, CHECK_WORK=folder, **(environment or {}),
                            **((stage_environment or {}).get(stage, {})))
            with open(log, "w") as handle:
                process = subprocess.Popen(command + [script], env=settings, stdout=handle,
                                           stderr=subprocess.STDOUT, start_new_session=True)
            runs[stage] = (process, log)
        results = {}
        for stage, (process, log) in runs.items():
            status = process.wait()
            with open(log) as handle:
                results[stage] = (status, handle.read().splitlines(), log)
        return results
    finally:
        # the leakage sessions start sessions of their own, so stop the whole group
        for process, _ in runs.values():
            if process.poll() is None:
                os.killpg(process.pid, signal.SIGTERM)


def match(pattern, lines, what, log):
    for line in lines:
        found = re.match(pattern, line)
        if found:
            return found
    raise Missing(f"no {what} ({log})")


def read_vt_mix(status, lines, log):
    cells = {}
    for flavor in FLAVORS + ("other",):
        cells[flavor] = int(match(rf"^{flavor}\s+(\d+)\s", lines, f"{flavor} count", log).group(1))
    total = int(match(r"^total\s+(\d+)\s", lines, "cell count", log).group(1))
    verdict = match(r"^Vt mix: (PASS|FAIL), (.*)$", lines, "Vt mix verdict", log)
    if total != sum(cells.values()) or total == 0:
        raise Missing(f"cell counts that do not add up ({log})")
    if status not in (0, 1) or (status == 0) != (verdict.group(1) == "PASS"):
        raise Missing(f"Vt mix session ended with status {status} ({log})")
    share = {flavor: 100.0 * cells[flavor] / total for flavor in cells}
    return {"cells": cells, "total": total, "share": share,
            "slvt_met": share["SLVT"] <= SLVT_MAX, "rvt_met": share["RVT"] >= RVT_MIN,
            "passed": verdict.group(1) == "PASS", "verdict": verdict.group(2)}


def read_leakage(status, lines, log):
    try:
        return leakage_figures(status, lines, log)
    except Missing:
        # a session that stopped early leaves its reason in the verdict
        verdicts = [line for line in lines if line.startswith("leakage: FAIL, ")]
        if verdicts:
            raise Missing(f"{verdicts[-1]} ({log})")
        raise


def leakage_figures(status, lines, log):
    number = r"([-+]?[0-9.]+(?:e[-+]?\d+)?)"
    figures = {"cells": float(match(rf"^standard-cell leakage at TT\s+{number} uW", lines, "leakage at TT", log).group(1))}
    for flavor in FLAVORS:
        figures[flavor] = float(match(rf"^  of which {flavor}\s+{number} uW", lines, f"{flavor} leakage", log).group(1))
    figures["sram"] = float(match(rf"^SRAM leakage at TT, aside\s+{number} uW", lines, "SRAM leakage", log).group(1))
    figures["setup"] = float(match(rf"^worst setup slack at SS\s+{number} ps", lines, "setup slack", log).group(1))
    figures["hold"] = float(match(rf"^worst hold slack at FF\s+{number} ps", lines, "hold slack", log).group(1))
    for key in ("activity", "mode", "constraints", "clocks", "parasitics"):
        figures[key] = match(rf"^{key}\s+(\S.*)$", lines, f"{key} line", log).group(1).strip()
    pins = match(r"^pins with workload activity\s+(\d+) of (\d+)$", lines, "activity pin count", log)
    figures["annotated"], figures["pins"] = int(pins.group(1)), int(pins.group(2))
    verdict = match(r"^leakage: (PASS|FAIL), (.*)$", lines, "leakage verdict", log)

    if figures["cells"] <= 0.0 or figures["sram"] <= 0.0:
        raise Missing(f"a leakage of zero ({log})")
    if abs(figures["setup"]) > 1e6 or abs(figures["hold"]) > 1e6:
        raise Missing(f"no timed path ({log})")
    slack_missed = figures["setup"] < 0.0 or figures["hold"] < 0.0
    finished = (status == 0 and verdict.group(1) == "PASS") or (status == 1 and verdict.group(1) == "FAIL" and slack_missed)
    if not finished:
        raise Missing(f"leakage session ended with status {status}: {verdict.group(0)} ({log})")
    return figures


def shown_path(path):
    relative = os.path.relpath(os.path.abspath(path), os.getcwd())
    return path if relative.startswith("..") else relative


def stamp(seconds):
    return datetime.datetime.fromtimestamp(seconds).astimezone().strftime("%Y-%m-%d %H:%M %Z")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def commit():
    def git(*arguments):
        return subprocess.run(["git", "-C", REPOSITORY] + list(arguments), check=True,
                              capture_output=True, text=True).stdout.strip()

    try:
        head = git("rev-parse", "--short", "HEAD")
        changed = git("status", "--porcelain", "--untracked-files=no")
    except (OSError, subprocess.CalledProcessError) as error:
        raise Missing(f"no commit ({error})")
    return f"{head}, with uncommitted changes" if changed else head


def design_name(path):
    with open(path) as handle:
        for number, line in enumerate(handle):
            found = re.match(r"^\s*DESIGN\s+(\S+)\s*;", line)
            if found:
                return found.group(1)
            if number > 200:
                break
    raise Missing(f"no DESIGN line in {path}")


def bar_text(share, met):
    return f"{share:.1f}%, {'pass' if met else 'miss'}"


def missed_bars(vt):
    missed = []
    if not vt["slvt_met"]:
        missed.append(f"the SLVT bar ({vt['share']['SLVT']:.1f}% against at most {SLVT_MAX:.0f}%)")
    if not vt["rvt_met"]:
        missed.append(f"the RVT bar ({vt['share']['RVT']:.1f}% against at least {RVT_MIN:.0f}%)")
    return missed


def either(leakage, key):
    return " and ".join(sorted({leakage[stage][key] for stage in STAGES}))


def write_report(path, designs, runs, vt, leakage):
    name = design_name(designs["after"])
    title = f"Vt mix and leakage of {name}"
    written = stamp(datetime.datetime.now().timestamp())
    lines = [title, "=" * len(title), "",
             f"This report gives the threshold-voltage mix and the standard-cell leakage at TT of the {name}",
             "layout before and after Vt recovery, with the worst slack of each. Recovery moves cells to",
             "higher threshold voltages where slack allows.", "",
             f"Written on {written} from commit {commit()}.", ""]
    lines += table(["Database", "DEF", "Modified"],
                   [[f"{stage.capitalize()} recovery", shown_path(designs[stage]),
                     stamp(os.path.getmtime(designs[stage]))] for stage in STAGES])

    lines += ["Vt mix", "------", "",
              "The shares are of all standard cells, with fill, tap and decap cells and the SRAM macros set aside.", ""]
    rows = []
    for flavor in FLAVORS:
        row = [flavor]
        for stage in STAGES:
            row += [f"{vt[stage]['cells'][flavor]:,}", f"{vt[stage]['share'][flavor]:.1f}%"]
        rows.append(row)
    if any(vt[stage]["cells"]["other"] for stage in STAGES):
        row = ["No class"]
        for stage in STAGES:
            row += [f"{vt[stage]['cells']['other']:,}", f"{vt[stage]['share']['other']:.1f}%"]
        rows.append(row)
    rows.append(["Total"] + sum(([f"{vt[stage]['total']:,}", "100.0%"] for stage in STAGES), []))
    lines += table(["Vt class", "Cells before", "Share before", "Cells after", "Share after"], rows)
    lines += table(["Bar", "Before recovery", "After recovery"],
                   [[f"SLVT at most {SLVT_MAX:.0f}%"] + [bar_text(vt[stage]["share"]["SLVT"], vt[stage]["slvt_met"]) for stage in STAGES],
                    [f"RVT at least {RVT_MIN:.0f}%"] + [bar_text(vt[stage]["share"]["RVT"], vt[stage]["rvt_met"]) for stage in STAGES]])
    missed = missed_bars(vt["before"])
    if missed:
        lines += [f"Before recovery the layout misses {' and '.join(missed)}.",
                  "After recovery it meets both bars.", ""]
    else:
        lines += ["The layout meets both bars before and after recovery.", ""]

    lines += ["Leakage and slack", "-----------------", "",
              "The leakage is read at TT (0.7 V, 25 C), the corner of sign-off's power check. Fill, tap and decap",
              "cells have no timing view, so the leakage covers the same cells as the counts.", ""]
    rows = [["Standard-cell leakage at TT (uW)"] + [f"{leakage[stage]['cells']:.3f}" for stage in STAGES]]
    rows += [[f"Of which {flavor} (uW)"] + [f"{leakage[stage][flavor]:.3f}" for stage in STAGES] for flavor in FLAVORS]
    rows += [["Worst setup slack at SS (ps)"] + [f"{leakage[stage]['setup']:+.1f}" for stage in STAGES],
             ["Worst hold slack at FF (ps)"] + [f"{leakage[stage]['hold']:+.1f}" for stage in STAGES]]
    lines += table(["Figure", "Before recovery", "After recovery"], rows)
    change = 100.0 * (leakage["after"]["cells"] - leakage["before"]["cells"]) / leakage["before"]["cells"]
    lines += [f"Recovery {'lowers' if change < 0 else 'raises'} the standard-cell leakage at TT by {abs(change):.1f}%."]
    late = [f"{check} ({leakage['before'][check]:+.1f} ps)" for check in ("setup", "hold") if leakage["before"][check] < 0.0]
    if late:
        lines += [f"Before recovery the layout misses {' and '.join(late)}."]
    lines += [""]

    lines += ["SRAM leakage", "------------", "",
              "The SRAM macros leak {:,.1f} uW at TT before and {:,.1f} uW after recovery. This is an estimate,".format(
                  leakage["before"]["sram"], leakage["after"]["sram"]),
              "because the SRAMs have a typical view only. It is not part of the standard-cell figures above.", ""]

    lines += ["Activity", "--------", "",
              "The leakage of each cell is weighted by the probability of each state of its inputs, which is",
              "taken from the workload that sign-off's power check simulated on the final netlist of a layout.",
              "Each database takes the activity of the sign-off run below by instance and pin name, with the",
              "SRAMs' power view of that run, as the power check reads them. The simulation has no cell delays,",
              "so the activity does not depend on the Vt of the cells. The database before recovery has the same",
              "instances and nets as the layout after it, with other masters, so it takes that layout's activity.",
              ""]
    lines += table(["Database", "Activity", "Sign-off run of", "Pins with activity"],
                   [[f"{stage.capitalize()} recovery", shown_path(os.path.join(runs[stage][0], "activity", "activity.tcl")),
                     shown_path(runs[stage][1]), f"{leakage[stage]['annotated']:,} of {leakage[stage]['pins']:,}"]
                    for stage in STAGES])

    sources = [leakage[stage]["parasitics"].replace("extracted from ", "") for stage in STAGES]
    lines += ["Timing figures", "--------------", "",
              f"The slack is read as sign-off reads a layout: in mode {either(leakage, 'mode')} "
              f"({either(leakage, 'constraints')}),",
              f"with {either(leakage, 'clocks')}, in one timer session per corner, and with parasitics extracted",
              f"from each DEF itself ({sources[0]} before and {sources[1]} after recovery). The scan shift mode",
              "is not read here. Sign-off's own figures are in the run records. The recovery stage's own",
              "figures (5_2_vt.rpt) are read with another timer, constraints and extraction, with all corners",
              "in one session and the constraints read before the parasitics, and differ from these. The",
              "integration notes give each cause.", ""]

    partial = path + ".part"
    with open(partial, "w") as handle:
        handle.write("\n".join(lines))
    os.replace(partial, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="DEF before Vt recovery")
    parser.add_argument("after", help="DEF after Vt recovery")
    parser.add_argument("report", help="reStructuredText report to write")
    parser.add_argument("--work", default="build/checks/vt_leakage")
    parser.add_argument("--before-run", required=True, help="full sign-off run whose activity the database before recovery takes")
    parser.add_argument("--before-layout", required=True, help="DEF that the run of --before-run judged")
    parser.add_argument("--after-run", required=True, help="full sign-off run of the DEF after recovery")
    options = parser.parse_args()

    # a report left from an earlier run must not pass for this one
    for stale in (options.report, options.report + ".part"):
        if os.path.exists(stale):
            os.remove(stale)
    designs = {"before": options.before, "after": options.after}
    missing = [f"no {stage} database '{design}'" for stage, design in designs.items() if not os.path.isfile(design)]
    if missing:
        fail(missing)

    # Vt mix first, so that an after database that misses a bar fails in seconds
    vt = {}
    reasons = []
    limits = {"VT_SLVT_MAX": f"{SLVT_MAX:g}", "VT_RVT_MIN": f"{RVT_MIN:g}"}
    for stage, result in run_side_by_side(os.path.join(HERE, "vt_mix.tcl"), designs, options.work, limits).items():
        try:
            vt[stage] = read_vt_mix(*result)
            print(f"{stage}: Vt mix: {'PASS' if vt[stage]['passed'] else 'FAIL'}, {vt[stage]['verdict']}")
        except Missing as error:
            reasons.append(f"{stage} recovery: {error}")
    if "after" in vt and not vt["after"]["passed"]:
        reasons.append(f"after recovery {vt['after']['verdict']}")
    if reasons:
        fail(reasons)

    runs = {"before": (options.before_run, options.before_layout), "after": (options.after_run, options.after)}
    activity = {stage: {"CHECK_ACTIVITY_RUN": run, "CHECK_ACTIVITY_LAYOUT": layout} for stage, (run, layout) in runs.items()}
    leakage = {}
    for stage, result in run_side_by_side(os.path.join(HERE, "leakage.tcl"), designs, options.work,
                                          stage_environment=activity).items():
        try:
            leakage[stage] = read_leakage(*result)
            print(f"{stage}: {[line for line in result[1] if line.startswith('leakage: ')][-1]}")
        except Missing as error:
            reasons.append(f"{stage} recovery: {error}")
    for stage, figures in leakage.items():
        if not figures["parasitics"].startswith("extracted from "):
            reasons.append(f"{stage} recovery: parasitics {figures['parasitics']}, not extracted from {os.path.basename(designs[stage])}")
    if "after" in leakage:
        late = [f"{check} {leakage['after'][check]:+.1f} ps" for check in ("setup", "hold") if leakage["after"][check] < 0.0]
        if late:
            reasons.append(f"after recovery misses {' and '.join(late)}")
    if reasons:
        fail(reasons)

    os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
    try:
        write_report(options.report, designs, runs, vt, leakage)
    except Missing as error:
        fail([str(error)])
    print(f"Vt and leakage report: PASS, {shown_path(options.report)}")


if __name__ == "__main__":
    main()
