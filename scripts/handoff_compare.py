import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(')
INDEX = re.compile(r'^\s*index_1\s*\(\s*"([^"]*)"')
VALUES = re.compile(r'^\s*values\s*\(\s*"([^"]*)"')
LOAD = 0.02  # pF, the pixel outputs' load in the SDC


def fail(message):
    print(f"FAIL handoff_compare {message}")
    sys.exit(1)


def at_load(index, values):
    if not index:
        return values[0]
    for number in range(1, len(index)):
        if LOAD <= index[number] or number == len(index) - 1:
            low, high = index[number - 1], index[number]
            share = (LOAD - low) / (high - low)
            return values[number - 1] + share * (values[number] - values[number - 1])


def read_model(path):
    """Per pin: capacitance and the worst value of each kind of arc."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    pins = {}
    pin = timing = table = None
    index = []
    for line in lines:
        match = PIN.match(line)
        if match:
            pin = pins.setdefault(match.group(1), {})
            timing = table = None
            continue
        if pin is None:
            continue
        if re.match(r'^\s*timing\s*\(\s*\)\s*\{', line):
            timing = {}
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute and timing is None and attribute.group(1) == "capacitance":
            pin["capacitance"] = float(attribute.group(2))
        elif attribute and timing is not None and attribute.group(1) == "timing_type":
            timing["type"] = attribute.group(2)
        table_match = TABLE.match(line)
        if table_match and timing is not None:
            table, index = table_match.group(1), []
        index_match = INDEX.match(line)
        if index_match and table:
            index = [float(value) for value in index_match.group(1).split(",")]
        values_match = VALUES.match(line)
        if values_match and table and timing is not None:
            value = at_load(index, [float(value) for value in values_match.group(1).split(",")])
            kind = timing.get("type")
            if kind is None:
                fail(f"{path}: a table of pin comes before its timing_type")
            worst = max if kind.startswith(("setup", "hold", "max", "rising")) else min
            pin[kind] = worst(pin.get(kind, value), value)
            table = None
    if not pins:
        fail(f"{path}: no pins")
    return pins


def group(name):
    return re.sub(r"\[\d+\]$", "", name)


def summary(pins):
    groups = {}
    for name, items in pins.items():
        entry = groups.setdefault(group(name), {})
        for kind, value in items.items():
            pick = min if kind.startswith("min") else max
            entry[kind] = pick(entry.get(kind, value), value)
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    args = parser.parse_args()
    old, new = summary(read_model(args.old)), summary(read_model(args.new))
    if set(old) != set(new):
        fail(f"the models have other ports: {sorted(set(old) ^ set(new))}")
    print(f"old {args.old}\nnew {args.new}")
    print(f"{'port':<16} {'item':<20} {'old':>9} {'new':>9} {'change':>9}")
    for port in sorted(new):
        for kind in sorted(new[port]):
            if kind not in old[port]:
                fail(f"{port} {kind} only in the new model")
            before, after = old[port][kind], new[port][kind]
            unit = "pF" if kind == "capacitance" else "ns"
            print(f"{port:<16} {kind + ' (' + unit + ')':<20} {before:9.4f} {after:9.4f} {after - before:+9.4f}")


if __name__ == "__main__":
    main()
