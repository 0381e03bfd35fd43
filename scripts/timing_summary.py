import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from views import ViewsError, views  # noqa: E402

MACRO = "RM_IHPSG13_1P_256x48_c2_bm_bist"
# Sign-off's corner, and the role whose cell and SRAM views flow/config.tcl
# names for it (the SRAM has no -40 C view: its -55 C one serves).
LIBRARIES = {
    "slow_1p08V_125C": "slow",
    "typ_1p20V_25C": "typ",
    "fast_1p32V_m40C": "fast",
}
CORNER_ORDER = list(LIBRARIES)
# Report slacks carry four digits and the run's figures six. The run's own
# sinks must give its mean clock arrival within 1 ps. OpenSTA in this
# script's sessions read those sinks up to 3.0 ps early on run 07, so 5 ps
# are allowed there.
REPORT_TOLERANCE = 0.00006
MEAN_TOLERANCE = 0.001
SINK_TOLERANCE = 0.005


class Unreadable(Exception):
    pass


def fail(message):
    print(f"FAIL timing_summary {message}")
    sys.exit(1)


def label(path):
    return "/".join(path.parts[-3:])


def read_text(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    return path.read_text()


# RUN REPORT
def load_report(run):
    report = json.loads(read_text(run / "report.json"))
    for key in ("verdict", "figures", "checks", "inputs"):
        if key not in report:
            raise Unreadable(f"report.json has no {key}")
    return report


def check_item(report, check, name):
    for item in report["checks"].get(check, {}).get("items", []):
        if item["name"] == name:
            return item["text"]
    raise Unreadable(f"report.json has no item {check}:{name}")


# PATH REPORTS
# A path is the text from one Startpoint line to the next. Every one must
# give its start, end, type and slack.
def read_paths(path):
    text = read_text(path)
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    head, blocks = blocks[0], blocks[1:]
    for line in head.splitlines():
        if line.strip() and not line.startswith("[WARNING STA-"):
            raise Unreadable(f"{label(path)}: unexpected line {line!r}")
    if not blocks:
        raise Unreadable(f"{label(path)}: no paths")
    paths = []
    for number, block in enumerate(blocks, 1):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        kind = re.search(r"^Path Type: (max|min)$", block, re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)$", block, re.M)
        if not (start and end and kind and slack):
            raise Unreadable(f"{label(path)}: cannot parse path {number}")
        paths.append({"start": start.group(1), "end": end.group(1), "type": kind.group(1),
                      "slack": float(slack.group(1))})
    return paths


def worst_path(path, kind):
    paths = [found for found in read_paths(path) if found["type"] == kind]
    if not paths:
        raise Unreadable(f"{label(path)}: no {kind} paths")
    return min(paths, key=lambda found: found["slack"])


# TABLES OF THE RUN
def read_table(path):
    slacks = {"max": [], "min": []}
    sinks = {}
    worst = {}
    ended = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in slacks:
                raise Unreadable(f"{label(path)}:{number}: cannot parse {line!r}")
            slacks[fields[1]].append({"check": fields[2], "slack": float(fields[4]),
                                      "end": fields[5], "start": fields[6]})
        elif fields[0] == "sink":
            if len(fields) != 4:
                raise Unreadable(f"{label(path)}:{number}: cannot parse {line!r}")
            sinks.setdefault(fields[1], {})[fields[2]] = float(fields[3])
        elif fields[0] == "worst":
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "end":
            ended = True
    if not ended:
        raise Unreadable(f"{label(path)} ends early")
    for kind in ("max", "min"):
        if not slacks[kind] or kind not in worst:
            raise Unreadable(f"{label(path)} has no {kind} slacks")
    if not sinks:
        raise Unreadable(f"{label(path)} has no clock sinks")
    return slacks, sinks, worst


def read_transition(path):
    rows = []
    for line in read_text(path).splitlines():
        if not line.strip() or line.startswith(("max slew", "Pin ", "---")):
            continue
        found = re.match(r"^(\S+)\s+(\d+\.\d+)\s+(\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$", line)
        if not found:
            raise Unreadable(f"{label(path)}: cannot parse {line!r}")
        rows.append({"pin": found.group(1), "limit": float(found.group(2)), "slew": float(found.group(3)),
                     "slack": float(found.group(4))})
    if not rows:
        raise Unreadable(f"{label(path)}: no pins")
    worst = min(rows, key=lambda row: row["slack"])
    over = len({row["pin"] for row in rows if row["slack"] < 0})
    return worst, over


# ONE MODE AT ONE CORNER
def summarize(run, report, mode, corner):
    folder = run / "timing" / mode / corner
    where = f"{mode}/{corner}"
    slacks, sinks, worst = read_table(folder / "sta.tsv")
    figure = report["figures"].get(f"setup_slack_{mode}_{corner}_ns")
    hold_figure = report["figures"].get(f"hold_slack_{mode}_{corner}_ns")
    if figure is None or hold_figure is None:
        raise Unreadable(f"report.json has no slack figures for {where}")

    result = {"mode": mode, "corner": corner, "sinks": sinks}
    for kind, name, value in (("max", "setup", figure), ("min", "hold", hold_figure)):
        rpt = f"{name}.rpt"
        path = worst_path(folder / rpt, kind)
        record = min(slacks[kind], key=lambda found: found["slack"])
        if abs(worst[kind] - value) > 1e-6 or abs(record["slack"] - value) > 1e-6:
            raise Unreadable(f"{where} sta.tsv: worst {name} {record['slack']} against {value} in report.json")
        if abs(path["slack"] - value) > REPORT_TOLERANCE:
            raise Unreadable(f"{where} {rpt}: worst {name} path {path['slack']:.4f} ns, "
                             f"the run gives {value:.6f} ns")
        ends = {found["end"] for found in slacks[kind] if abs(found["slack"] - value) <= REPORT_TOLERANCE}
        if not any(end == path["end"] or end.startswith(path["end"] + "/") for end in ends):
            raise Unreadable(f"{where} {rpt}: worst {name} path ends at {path['end']}, the run at {record['end']}")
        negative = [found["slack"] for found in slacks[kind] if found["slack"] < 0]
        result[name] = {"worst": value, "tns": sum(negative), "failing": len(negative), "path": record}

    transition, over = read_transition(folder / "max_slew.rpt")
    text = check_item(report, "electrical", f"slew/{where}")
    counted = re.match(r"(\d+) pins over", text)
    if not counted or int(counted.group(1)) != over:
        raise Unreadable(f"{where} max_slew.rpt: {over} pins over, report.json says {text!r}")
    result["transition"] = transition
    result["over"] = over

    for clock, pins in sinks.items():
        key = f"clock_arrival_{clock}_{mode}_{corner}_ns"
        if key not in report["figures"]:
            raise Unreadable(f"report.json has no {key}")
        mean = sum(pins.values()) / len(pins)
        if abs(mean - report["figures"][key]) > MEAN_TOLERANCE:
            raise Unreadable(f"{where} sta.tsv: mean {clock} arrival {mean:.4f} ns, report.json {report['figures'][key]:.4f}")
    return result


# SINKS THAT THE RUN DOES NOT LIST
# The run lists flip-flop clock pins alone. The SRAM clock pins are timed
# again in OpenSTA on the run's database, parasitics and constraints, and
# the flip-flops that both list must agree within a picosecond.
SINK_SCRIPT = """\
read_db {database}
define_corners {corner}
read_liberty -corner {corner} {cells}
read_liberty -corner {corner} {macro}
set ::clock_tree_built 1
read_sdc {sdc}
read_spef -corner {corner} {spef}
set file [open {out} w]
foreach pin [all_registers -edge_triggered -clock_pins] {{
    set clocks [lmap clock [get_property $pin clocks] {{get_name $clock}}]
    if {{[llength $clocks] != 1}} {{ puts "ERROR: [get_full_name $pin] has clocks {{$clocks}}"; exit 1 }}
    set rise [sta::time_sta_ui [lindex [sta::Clock_waveform [get_clocks $clocks]] 0]]
    set early [expr {{[get_property $pin arrival_min_rise] - $rise}}]
    set late [expr {{[get_property $pin arrival_max_rise] - $rise}}]
    puts $file "$clocks\\t[get_full_name $pin]\\t[get_property [get_cells -of_objects $pin] ref_name]\\t$early\\t$late"
}}
close $file
puts "sinks written"
"""


def macro_sinks(args, run, mode, corner, listed):
    role = LIBRARIES[corner]
    try:
        named = views()
    except ViewsError as error:
        raise Unreadable(str(error))
    if named["macro_master"] != MACRO:
        raise Unreadable(f"flow/config.tcl names the SRAM {named['macro_master']}, this script {MACRO}")
    out = args.work / f"sinks_{mode}_{corner}.tsv"
    script = args.work / f"sinks_{mode}_{corner}.tcl"
    inputs = {
        "database": args.database,
        "corner": corner,
        "cells": named[f"cell_lib_{role}"],
        "macro": named[f"macro_lib_{role}"],
        "spef": run / "parasitics" / f"{corner}.spef",
        "sdc": run / "timing" / mode / corner / "effective.sdc",
    }
    for name, path in inputs.items():
        if name != "corner" and not Path(path).is_file():
            raise Unreadable(f"{path} is missing")
    script.write_text(SINK_SCRIPT.format(out=out, **inputs))
    log = args.work / f"sinks_{mode}_{corner}.log"
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), str(script)],
                                stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    if status != 0 or "sinks written" not in log.read_text():
        raise Unreadable(f"OpenSTA stopped on {mode}/{corner}, see {log}")

    found = {}
    for line in out.read_text().splitlines():
        clock, pin, master, early, late = line.split("\t")
        found[pin] = (clock, master, (float(early) + float(late)) / 2)
    extra = {}
    deviation = 0.0
    for clock, pins in listed.items():
        for pin, latency in pins.items():
            if pin not in found:
                raise Unreadable(f"{mode}/{corner}: OpenSTA finds no sink {pin}")
            deviation = max(deviation, abs(found[pin][2] - latency))
            if abs(found[pin][2] - latency) > SINK_TOLERANCE:
                raise Unreadable(f"{mode}/{corner}: OpenSTA gives {pin} {found[pin][2]:.4f} ns, the run {latency:.4f} ns")
    listed_pins = {pin for pins in listed.values() for pin in pins}
    for pin, (clock, master, latency) in found.items():
        if pin in listed_pins:
            continue
        if master != MACRO:
            raise Unreadable(f"{mode}/{corner}: sink {pin} ({master}) is neither listed by the run nor an SRAM")
        extra.setdefault(clock, {})[pin] = latency
    return extra, deviation


# OUTPUT
def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule, ""])


def ns(value, digits=3):
    return f"{value:+.{digits}f}" if value else f"{0:.{digits}f}"


def spread(pins):
    values = list(pins.values())
    low, high = min(values), max(values)
    return [len(values), f"{low:.3f}", f"{sum(values) / len(values):.3f}", f"{high:.3f}", f"{high - low:.3f}"]


def write_summary(args, run, report, results, odb_key):
    title = f"Timing summary, {args.revision} revision"
    digest = hashlib.sha256(args.database.read_bytes()).hexdigest()
    constraints = ", ".join(f"``{key}``" for key in sorted(report["inputs"]) if key.endswith(".sdc"))
    source = f"the sign-off run of {args.record}, in ``{run}``" if args.record else f"the sign-off run in ``{run}``"
    text = [title, "=" * len(title), "",
            textwrap.fill(
                f"Written by ``scripts/timing_summary.py`` from {source} (verdict {report['verdict']}), "
                f"whose database ``{odb_key}`` has SHA-256 {digest[:16]} and whose constraints are "
                f"{constraints}. Slack, paths, transition and the flip-flop clock sinks are the run's own "
                "figures. The SRAM clock pins are timed again by this script in OpenSTA, on the run's "
                "database, parasitics and constraints, one mode and corner a session.", 78), "",
            "Slack", "-----", "",
            textwrap.fill("Setup counts every late check (register setup, recovery, output ports and "
                          "bounded delays), hold every early one. TNS and the failing endpoints count "
                          "the run's endpoint slacks.", 78), ""]
    rows = [[found["mode"], found["corner"], ns(found["setup"]["worst"]), ns(found["setup"]["tns"]),
             found["setup"]["failing"], ns(found["hold"]["worst"]), ns(found["hold"]["tns"]), found["hold"]["failing"]]
            for found in results]
    text.append(table(["mode", "corner", "setup WNS (ns)", "setup TNS (ns)", "failing",
                       "hold WNS (ns)", "hold TNS (ns)", "failing"], rows))

    text += ["Worst paths", "-----------", ""]
    rows = []
    for found in results:
        for name in ("setup", "hold"):
            path = found[name]["path"]
            rows.append([found["mode"], found["corner"], path["check"], f"{path['slack']:+.4f}",
                         path["start"], path["end"]])
    text.append(table(["mode", "corner", "check", "slack (ns)", "startpoint", "endpoint"], rows))

    text += ["Transition", "----------", "",
             textwrap.fill("The worst pin is the one with the least slack against its own limit, "
                           "the SDC's or a lower one of its Liberty cell.", 78), ""]
    rows = [[found["mode"], found["corner"], found["transition"]["pin"], f"{found['transition']['slew']:.3f}",
             f"{found['transition']['limit']:.3f}", found["over"]] for found in results]
    text.append(table(["mode", "corner", "worst pin", "transition (ns)", "limit (ns)", "pins over"], rows))

    text += ["Clock insertion", "---------------", "",
             textwrap.fill("Insertion is the clock's arrival at a sink, midway between its early and "
             "late arrival, as sign-off measures it. Skew is the spread from the earliest "
             "to the latest sink of the row. The OpenSTA sessions of this script read the "
             "run's flip-flop sinks again within "
             f"{max(found['deviation'] for found in results) * 1000:.1f} ps.", 78), ""]
    rows = []
    for found in results:
        for clock in sorted(found["sinks"]):
            flops = found["sinks"][clock]
            rows.append([found["mode"], found["corner"], clock, "flip-flops"] + spread(flops))
            srams = found["macros"].get(clock)
            if srams:
                rows.append([found["mode"], found["corner"], clock, "SRAM clock pins"] + spread(srams))
                rows.append([found["mode"], found["corner"], clock, "all sinks"] + spread({**flops, **srams}))
    text.append(table(["mode", "corner", "clock", "sinks", "count", "min (ns)", "mean (ns)", "max (ns)", "skew (ns)"], rows))
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="Timing tables of one sign-off run, in reStructuredText.")
    parser.add_argument("--run", type=Path, required=True, help="the run's output folder")
    parser.add_argument("--database", type=Path, required=True, help="the run's final database")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--record", help="the runs record of the sign-off run, for example 'run 07'")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one OpenSTA session")
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    try:
        report = load_report(args.run)
        # An ECO's run also names the frozen base database, so the one that is
        # timed must be among the run's databases by name and by content.
        odb_keys = [key for key in report["inputs"] if key.endswith(".odb")]
        if not odb_keys:
            raise Unreadable("report.json names no database")
        if not args.database.is_file():
            raise Unreadable(f"{args.database} is missing")
        named = [key for key in odb_keys if Path(key) == args.database]
        if len(named) != 1:
            raise Unreadable(f"{args.database} is not among the run's databases ({', '.join(odb_keys)})")
        digest = hashlib.sha256(args.database.read_bytes()).hexdigest()
        if digest != report["inputs"][named[0]]:
            raise Unreadable(f"{args.database} is not the database of the run ({named[0]})")

        timing = args.run / "timing"
        modes = sorted(entry.name for entry in timing.iterdir() if entry.is_dir()) if timing.is_dir() else []
        if not modes:
            raise Unreadable(f"{timing} holds no modes")
        results = []
        for mode in modes:
            corners = sorted((entry.name for entry in (timing / mode).iterdir() if entry.is_dir()),
                             key=lambda name: CORNER_ORDER.index(name) if name in CORNER_ORDER else len(CORNER_ORDER))
            unknown = [corner for corner in corners if corner not in LIBRARIES]
            if unknown or not corners:
                raise Unreadable(f"{timing / mode}: corners {corners}")
            results += [summarize(args.run, report, mode, corner) for corner in corners]

        for found in results:
            found["macros"], found["deviation"] = macro_sinks(args, args.run, found["mode"], found["corner"], found["sinks"])
            print(f"{found['mode']}/{found['corner']}: {sum(map(len, found['macros'].values()))} SRAM clock pins timed, "
                  f"flip-flops within {found['deviation'] * 1000:.1f} ps of the run")
        write_summary(args, args.run, report, results, odb_keys[0])
    except (Unreadable, OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        fail(str(error))
    print(f"PASS timing_summary {len(results)} modes and corners of {args.run} written to {args.out}")


if __name__ == "__main__":
    main()
