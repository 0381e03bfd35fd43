import argparse
import math
import re
import statistics
import sys

COLUMNS = ["sink", "register", "net", "branch", "subtree", "arrival_ns"]
SEPARATORS = "._["


def fail(message):
    print(f"FAIL clock_arrivals {message}")
    sys.exit(1)


class Sink:
    def __init__(self, fields):
        self.pin, self.register, self.net, self.branch, self.subtree = fields[:5]
        self.arrival = float(fields[5])


def read_sinks(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path}: header is not {' '.join(COLUMNS)}")
    sinks = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or "" in fields:
            fail(f"{path}:{number}: not {len(COLUMNS)} fields: {line!r}")
        try:
            sink = Sink(fields)
        except ValueError:
            fail(f"{path}:{number}: arrival {fields[5]!r} is not a number")
        if not math.isfinite(sink.arrival) or abs(sink.arrival) > 1e3:
            fail(f"{path}:{number}: arrival {fields[5]} is out of range")
        if sink.pin in sinks:
            fail(f"{path}:{number}: sink {sink.pin} is listed twice")
        sinks[sink.pin] = sink
    if not sinks:
        fail(f"{path}: no sinks")
    return sinks


# The common start of the names, cut back to a whole name part.
def common_prefix(names):
    if len(set(names)) == 1:
        return names[0]
    prefix = names[0]
    for name in names[1:]:
        while not name.startswith(prefix):
            prefix = prefix[:-1]
    if any(len(name) > len(prefix) and name[len(prefix)] not in SEPARATORS + "]" for name in names):
        cut = max(prefix.rfind(separator) for separator in SEPARATORS)
        prefix = prefix[:max(cut, 0)]
    return prefix.rstrip(SEPARATORS) or "-"


def span(times):
    return f"{min(times):.3f} to {max(times):.3f}"


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join("=" * width for width in widths)]
    lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    lines.append(lines[0])
    for row in rows:
        cells = [str(cell) for cell in row]
        lines.append("  ".join(cell.rjust(width) if re.match(r"^[-+]?[\d.]+$", cell) else cell.ljust(width)
                               for cell, width in zip(cells, widths)).rstrip())
    lines.append(lines[0])
    return lines


def groups(sinks, key):
    found = {}
    for sink in sinks:
        found.setdefault(key(sink), []).append(sink)
    return found


# ARRIVALS
def report(sinks, low, high, rows):
    times = [sink.arrival for sink in sinks]
    earliest = min(sinks, key=lambda sink: sink.arrival)
    latest = max(sinks, key=lambda sink: sink.arrival)
    under = [sink for sink in sinks if sink.arrival < low]
    over = [sink for sink in sinks if sink.arrival > high]
    out = [
        f"{len(sinks)} sinks, late arrival {span(times)} ns (mean {statistics.mean(times):.3f}), "
        f"skew {max(times) - min(times):.3f} ns",
        f"earliest {earliest.arrival:.3f} ns {earliest.pin} (branch {earliest.branch}, subtree {earliest.subtree})",
        f"latest {latest.arrival:.3f} ns {latest.pin} (branch {latest.branch}, subtree {latest.subtree})",
        f"{len(under)} sinks under {low:.2f} ns and {len(over)} over {high:.2f} ns",
        "",
    ]

    # Subtrees with sinks outside the bounds come first, the early ones from
    # the earliest on, then the late ones from the latest on.
    subtrees = groups(sinks, lambda sink: sink.subtree)
    early = sorted((name for name, members in subtrees.items() if any(sink.arrival < low for sink in members)),
                   key=lambda name: min(sink.arrival for sink in subtrees[name]))
    late = sorted((name for name, members in subtrees.items()
                   if name not in early and any(sink.arrival > high for sink in members)),
                  key=lambda name: -max(sink.arrival for sink in subtrees[name]))
    inside = sorted((name for name in subtrees if name not in early and name not in late),
                    key=lambda name: min(sink.arrival for sink in subtrees[name]))
    shown = early + late + inside[:rows]
    lines = []
    for name in shown:
        members = subtrees[name]
        times = [sink.arrival for sink in members]
        outside = sum(1 for time in times if time < low or time > high)
        registers = "(not under a local gate)" if name == "-" else common_prefix([sink.register for sink in members])
        lines.append([name, len(members), outside, f"{min(times):.3f}", f"{max(times):.3f}", registers])
    out.append(f"Subtrees by clock gate output net ({len(subtrees)}, outside the bounds first)")
    out.extend(table(["subtree", "sinks", "outside", "earliest", "latest", "registers"], lines))
    if len(inside) > rows:
        out.append(f"{len(inside) - rows} more subtrees lie within the bounds, "
                   f"earliest sinks {span([min(sink.arrival for sink in subtrees[name]) for name in inside[rows:]])} ns")
    out.append("")

    # Branches are listed from both ends of the window.
    branches = groups(sinks, lambda sink: sink.branch)
    order = sorted(branches, key=lambda name: statistics.mean(sink.arrival for sink in branches[name]))
    picked = order if len(order) <= 2 * rows else order[:rows] + order[-rows:]
    lines = []
    for name in picked:
        members = branches[name]
        times = [sink.arrival for sink in members]
        subtree_names = sorted({sink.subtree for sink in members})
        lines.append([name, len(members), f"{min(times):.3f}", f"{statistics.mean(times):.3f}", f"{max(times):.3f}",
                      ", ".join(subtree_names[:3]) + (", ..." if len(subtree_names) > 3 else "")])
    out.append(f"Branches by driving cell ({len(branches)}, by mean arrival"
               + (f", the {rows} earliest and {rows} latest)" if len(picked) < len(order) else ")"))
    out.extend(table(["branch", "sinks", "earliest", "mean", "latest", "subtree"], lines))
    return out


# COMPARISON
def compare(sinks, others, other_path, rows):
    common = [pin for pin in sinks if pin in others]
    if not common:
        fail(f"no sink in common with {other_path}")
    differences = {pin: sinks[pin].arrival - others[pin].arrival for pin in common}
    values = list(differences.values())
    deviation = statistics.pstdev(values)
    out = [
        "",
        f"Compared with {other_path} (this less other)",
        f"{len(common)} sinks in both, {len(sinks) - len(common)} only here, {len(others) - len(common)} only there",
        f"per sink: mean {statistics.mean(values):+.3f} ns, sd {deviation:.3f} ns, "
        f"range {min(values):+.3f} to {max(values):+.3f} ns",
        "",
    ]
    branches = groups((sinks[pin] for pin in common), lambda sink: sink.branch)
    means = {name: statistics.mean(differences[sink.pin] for sink in members) for name, members in branches.items()}
    lines = []
    for name in sorted(means, key=lambda name: -abs(means[name]))[:rows]:
        members = branches[name]
        moved = [differences[sink.pin] for sink in members]
        lines.append([name, len(members), f"{means[name]:+.3f}", f"{min(moved):+.3f}", f"{max(moved):+.3f}",
                      f"{statistics.mean(sink.arrival for sink in members):.3f}"])
    out.append(f"Branches of this table that moved most ({len(branches)} branches, by mean difference)")
    out.extend(table(["branch", "sinks", "mean", "least", "most", "arrival here"], lines))
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sinks", help="sinks.tsv written by scripts/clock_arrivals.tcl")
    parser.add_argument("--low", type=float, default=2.30, help="ns")
    parser.add_argument("--high", type=float, default=2.80, help="ns")
    parser.add_argument("--compare", help="another sinks.tsv")
    parser.add_argument("--rows", type=int, default=10, help="rows of the longer tables")
    args = parser.parse_args()
    if args.low >= args.high:
        fail(f"low bound {args.low} is not under high bound {args.high}")

    sinks = read_sinks(args.sinks)
    others = read_sinks(args.compare) if args.compare else None
    out = [f"Clock arrivals of {args.sinks}", ""]
    out.extend(report(list(sinks.values()), args.low, args.high, args.rows))
    if others is not None:
        out.extend(compare(sinks, others, args.compare, args.rows))
    print("\n".join(out))


if __name__ == "__main__":
    main()
