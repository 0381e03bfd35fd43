import argparse
import re
import sys
from pathlib import Path

GROUP = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;\s*$')
COMPLEX = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*;\s*$')
# SDF conditions are rewritten between revisions without a change of timing.
KEYS = ("related_pin", "timing_type", "timing_sense", "when")
RANGES = ("rise_capacitance_range", "fall_capacitance_range")
CLOCK_CELLS = ("sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16",
               "sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1", "sg13g2_slgcp_1")


def fail(message):
    print(f"FAIL liberty_compare {message}")
    sys.exit(1)


def parse(path):
    """Cells as {cell: {"pins": {pin: {attribute: value}}, "timing": {key: text}}}."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header = {}
    cells = {}
    stack = []
    timing_text = []
    index = 0
    while index < len(lines):
        line = lines[index]
        while line.rstrip().endswith("\\") and index + 1 < len(lines):
            index += 1
            line = line.rstrip()[:-1] + lines[index].strip()
        index += 1
        stripped = line.split("/*")[0].strip() if "/*" in line and "*/" in line else line.strip()
        match = GROUP.match(stripped)
        if match:
            stack.append((match.group(1), match.group(2).strip().strip('"')))
            if match.group(1) == "cell":
                cells[stack[-1][1]] = {"pins": {}, "timing": {}}
            if match.group(1) == "timing":
                timing_text = []
            continue
        if stripped.startswith("}"):
            if not stack:
                fail(f"{path}: unbalanced brace at line {index}")
            kind, name = stack.pop()
            if kind == "timing":
                cell, pin = current(stack, "cell"), current(stack, "pin")
                key = f"{pin} " + " ".join(text for group, text in timing_text
                                             if group == "timing" and text.startswith(KEYS))
                tables = [f"{group} {text}" for group, text in timing_text if group != "timing"]
                cells[cell]["timing"].setdefault(key, []).append("\n".join(tables))
            continue
        if not stack:
            continue
        if any(kind == "timing" for kind, _ in stack):
            timing_text.append((stack[-1][0], stripped))
            continue
        attribute = ATTRIBUTE.match(stripped) or COMPLEX.match(stripped)
        if attribute and len(stack) == 1:
            header[attribute.group(1)] = attribute.group(2).strip('"')
        if attribute and stack[-1][0] == "pin" and current(stack, "cell"):
            pins = cells[current(stack, "cell")]["pins"]
            pins.setdefault(stack[-1][1], {})[attribute.group(1)] = attribute.group(2)
    if stack:
        fail(f"{path}: {len(stack)} groups left open")
    if not cells:
        fail(f"{path}: no cells")
    return header, cells


def current(stack, kind):
    for found, name in reversed(stack):
        if found == kind:
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--pin", action="append", default=["sg13g2_sdfrbpq_1/CLK"], help="CELL/PIN to print")
    args = parser.parse_args()

    old_header, old_cells = parse(args.old)
    new_header, new_cells = parse(args.new)
    for label, header, path in (("old", old_header, args.old), ("new", new_header, args.new)):
        print(f"{label}: {path} revision {header.get('revision', '?')} date {header.get('date', '?')}")
    if set(old_cells) != set(new_cells):
        print(f"cells only in old: {sorted(set(old_cells) - set(new_cells))}")
        print(f"cells only in new: {sorted(set(new_cells) - set(old_cells))}")

    # PIN CAPACITANCE
    ranges = changed = 0
    for cell in sorted(set(old_cells) & set(new_cells)):
        for pin, attributes in new_cells[cell]["pins"].items():
            for key in RANGES:
                if key in attributes:
                    ranges += 1
                    if old_cells[cell]["pins"].get(pin, {}).get(key) != attributes[key]:
                        changed += 1
    print(f"capacitance ranges: {ranges} in new, {changed} differ from old")
    for name in args.pin:
        cell, _, pin = name.partition("/")
        for label, cells in (("old", old_cells), ("new", new_cells)):
            attributes = cells.get(cell, {}).get("pins", {}).get(pin)
            if attributes is None:
                fail(f"no pin {name} in {label}")
            print(f"{label} {name}: capacitance {attributes.get('capacitance')} "
                  f"rise {attributes.get('rise_capacitance_range', '-')} fall {attributes.get('fall_capacitance_range', '-')}")

    # TIMING TABLES
    differ = [cell for cell in sorted(set(old_cells) & set(new_cells))
              if old_cells[cell]["timing"] != new_cells[cell]["timing"]]
    tables = sum(len(groups) for cells in new_cells.values() for groups in cells["timing"].values())
    print(f"timing groups: {tables} in new; cells whose timing differs: {len(differ)}")
    for cell in differ:
        print(f"  {cell}")
    for cell in CLOCK_CELLS:
        if cell not in new_cells:
            fail(f"no cell {cell} in new")
        state = "differ" if cell in differ else "equal"
        print(f"clock cell {cell}: timing {state}")


if __name__ == "__main__":
    main()
