#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from collections import Counter

KEY = "clock_wires"
LISTED = 10

# Net options that end the wiring of a net. SHAPE, STYLE and MASK can follow
# a plus sign inside a special wire and do not.
NET_OPTIONS = {"SHIELDNET", "VPIN", "SUBNET", "XTALK", "NONDEFAULTRULE", "SOURCE", "FIXEDBUMP",
               "FREQUENCY", "ORIGINAL", "USE", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY",
               "VOLTAGE", "COVER", "FIXED", "ROUTED", "NOSHIELD", "SHIELD", "RECT", "POLYGON", "VIA"}
WIRE_STARTS = {"COVER", "FIXED", "ROUTED", "NOSHIELD", "SHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class ParseError(Exception):
    pass


def finish(passed, message):
    print(f"{'PASS' if passed else 'FAIL'} {KEY} {message}")
    sys.exit(0 if passed else 1)


def number(token, where):
    try:
        return int(token)
    except ValueError:
        raise ParseError(f"{where}: expected a number, found '{token}'") from None


# ROUTING POINTS
# A wire is cut into its single edges, each with its end points sorted, and
# every via and patch is placed on its absolute point. The shapes of a net
# then form a multiset that does not depend on the order of the statements.
# A point after a via lies on the via's other layer, so it is labelled with
# the via's name.
def segment_shapes(kind, tokens, where, special):
    shapes = []
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ParseError(f"{where}: wire ends early")
        position += 1
        return tokens[position - 1]

    layer = take()
    attributes = [kind]
    if special:
        attributes.append(("width", number(take(), where)))
    while position < len(tokens) and tokens[position] != "(":
        token = take()
        if token == "+":
            token = take()
        if token in ("SHAPE", "STYLE", "MASK", "TAPERRULE"):
            attributes.append((token, take()))
        elif token == "TAPER":
            attributes.append((token,))
        else:
            raise ParseError(f"{where}: unexpected '{token}' before the first point of a {layer} wire")
    attributes = tuple(attributes)

    previous = None
    mask = None
    while position < len(tokens):
        token = take()
        if token == "(":
            values = []
            while True:
                token = take()
                if token == ")":
                    break
                values.append(token)
            if len(values) not in (2, 3):
                raise ParseError(f"{where}: point with {len(values)} values")
            if previous is None and "*" in values[:2]:
                raise ParseError(f"{where}: '*' in the first point")
            x = previous[0] if values[0] == "*" else number(values[0], where)
            y = previous[1] if values[1] == "*" else number(values[1], where)
            point = (x, y, number(values[2], where)) if len(values) == 3 else (x, y, None)
            if previous is not None:
                ends = tuple(sorted([previous, point], key=lambda end: (end[0], end[1], end[2] or 0)))
                shapes.append(("wire", layer, attributes, mask, ends))
                mask = None
            previous = point
        elif token == "MASK":
            mask = take()
        elif token == "RECT":
            if previous is None or take() != "(":
                raise ParseError(f"{where}: RECT without a point")
            offsets = [number(take(), where) for _ in range(4)]
            if take() != ")":
                raise ParseError(f"{where}: RECT with more than four values")
            x, y = previous[0], previous[1]
            box = (x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3])
            shapes.append(("rect", layer, attributes, mask, box))
            mask = None
        elif token == "VIRTUAL":
            if previous is None or take() != "(":
                raise ParseError(f"{where}: VIRTUAL without a point")
            point = (number(take(), where), number(take(), where), None)
            if take() != ")":
                raise ParseError(f"{where}: VIRTUAL point with more than two values")
            shapes.append(("virtual", layer, attributes, None, (previous, point)))
            previous = point
        elif token.isidentifier() or token[0].isalpha():
            if previous is None:
                raise ParseError(f"{where}: via {token} without a point")
            orient = None
            if position < len(tokens) and tokens[position] in ORIENTS:
                orient = take()
            shapes.append(("via", layer, attributes, mask, (token, orient, previous[0], previous[1])))
            mask = None
            layer = f"{layer}/{token}"
        else:
            raise ParseError(f"{where}: unexpected '{token}' in a wire")
    if mask is not None:
        raise ParseError(f"{where}: MASK {mask} ends a wire")
    return shapes


def net_statement(tokens, where, special):
    if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
        raise ParseError(f"{where}: net statement does not start with '-' and end with ';'")
    name = tokens[1]
    use = "SIGNAL"
    shapes = Counter()
    position = 2
    depth = 0
    while position < len(tokens) - 1:
        token = tokens[position]
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        elif token == "+" and depth == 0:
            break
        position += 1
    if depth != 0:
        raise ParseError(f"{where}: unbalanced connection list of {name}")

    while position < len(tokens) - 1:
        if tokens[position] != "+":
            raise ParseError(f"{where}: expected '+' in {name}, found '{tokens[position]}'")
        option = tokens[position + 1]
        position += 2
        end = position
        while end < len(tokens) - 1 and not (tokens[end] == "+" and tokens[end + 1] in NET_OPTIONS):
            end += 1
        body = tokens[position:end]
        if option == "USE":
            if len(body) != 1:
                raise ParseError(f"{where}: USE of {name} is not one word")
            use = body[0]
        elif option in WIRE_STARTS:
            if option == "SHIELD":
                body = body[1:]
            segment = []
            for token in body + ["NEW"]:
                if token == "NEW":
                    if not segment:
                        raise ParseError(f"{where}: empty wire in {name}")
                    shapes.update(segment_shapes(option, segment, where, special))
                    segment = []
                else:
                    segment.append(token)
        elif option in ("RECT", "POLYGON", "VIA"):
            shapes[(option.lower(), None, ("special",), None, tuple(body))] += 1
        position = end
    return name, use, shapes


# DEF READER
# Every net statement is counted against the section's declared count, and
# only the statements that mention CLOCK are parsed in full.
def clock_nets(path):
    if not os.path.isfile(path):
        raise ParseError(f"no DEF {path}")
    nets = {}
    sections = {}
    section = None
    declared = 0
    count = 0
    statement = []
    start = 0
    with open(path) as file:
        for number_, line in enumerate(file, 1):
            words = line.split()
            if section is None:
                if words[:1] in (["NETS"], ["SPECIALNETS"]):
                    if len(words) != 3 or words[2] != ";":
                        raise ParseError(f"{path}:{number_}: unparsed section line '{line.strip()}'")
                    section = words[0]
                    declared = number(words[1], f"{path}:{number_}")
                    count = 0
                continue
            if words == ["END", section]:
                if statement:
                    raise ParseError(f"{path}:{start}: net statement without ';'")
                if count != declared:
                    raise ParseError(f"{path}: {section} declares {declared} nets and holds {count}")
                sections[section] = count
                section = None
                continue
            if not words:
                continue
            if not statement:
                if words[0] != "-":
                    raise ParseError(f"{path}:{number_}: expected a net statement, found '{line.strip()[:60]}'")
                start = number_
            statement.append(line)
            if words[-1] != ";":
                continue
            count += 1
            text = "".join(statement)
            statement = []
            if "CLOCK" not in text:
                continue
            name, use, shapes = net_statement(text.split(), f"{path}:{start}", section == "SPECIALNETS")
            if use != "CLOCK":
                continue
            if name in nets:
                nets[name]["shapes"].update(shapes)
                nets[name]["sections"].append(section)
            else:
                nets[name] = {"shapes": shapes, "sections": [section], "line": start}
    if section is not None:
        raise ParseError(f"{path}: {section} has no END")
    if "NETS" not in sections:
        raise ParseError(f"{path}: no NETS section")
    return nets, sections


def edited(path, edit, work):
    os.makedirs(work, exist_ok=True)
    target = os.path.join(work, "pds_eco_case.def")
    with open(target, "w") as file:
        subprocess.run(["sed", "-f", edit, path], stdout=file, check=True)
    result = subprocess.run(["cmp", "-l", path, target], capture_output=True, text=True)
    if result.returncode == 0:
        raise ParseError(f"{edit} changed nothing in {path}")
    print(f"case: {edit} applied to {path}")
    return target


def describe(shapes):
    layers = Counter()
    for shape, count in shapes.items():
        kind, layer = shape[0], shape[1]
        layers[f"{kind} {layer}" if layer else kind] += count
    return ", ".join(f"{count} {name}" for name, count in sorted(layers.items()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", nargs="?", default="build/pds/final/pds_final.def")
    parser.add_argument("eco", nargs="?", default="build/pds/eco/pds_eco.def")
    parser.add_argument("--case", help="sed edit applied to the ECO DEF")
    parser.add_argument("--work", default="build/pds/eco/checks/clock_wires")
    args = parser.parse_args()

    try:
        eco_path = edited(args.eco, args.case, args.work) if args.case else args.eco
        base, base_sections = clock_nets(args.base)
        eco, eco_sections = clock_nets(eco_path)
        if args.case:
            os.remove(eco_path)
    except (ParseError, OSError, UnicodeDecodeError, subprocess.CalledProcessError) as error:
        finish(False, f"cannot read the inputs: {error}")
    if not base:
        finish(False, f"no net of USE CLOCK in {args.base}")

    print(f"base {args.base}: {base_sections['NETS']} nets, {len(base)} clock nets")
    print(f"ECO  {eco_path}: {eco_sections['NETS']} nets, {len(eco)} clock nets")
    changed = []
    missing = []
    compared = 0
    for name in sorted(set(base) | set(eco)):
        if name not in base or name not in eco:
            where = "base" if name not in base else "ECO"
            missing.append(name)
            print(f"missing {name}: no clock net of this name in the {where}")
            continue
        compared += 1
        before = base[name]
        after = eco[name]
        only_base = before["shapes"] - after["shapes"]
        only_eco = after["shapes"] - before["shapes"]
        if before["sections"] != after["sections"]:
            changed.append(name)
            print(f"changed {name}: in {'+'.join(before['sections'])} of the base "
                  f"and {'+'.join(after['sections'])} of the ECO")
        elif only_base or only_eco:
            changed.append(name)
            print(f"changed {name}: {sum(only_base.values())} shapes only in the base ({describe(only_base)}), "
                  f"{sum(only_eco.values())} only in the ECO ({describe(only_eco)})")
    unrouted = sum(1 for name in base if not base[name]["shapes"])
    print(f"summary: {compared} clock nets compared ({unrouted} without wires in the base), "
          f"{len(changed)} changed, {len(missing)} missing in one file")

    faults = []
    if changed:
        faults.append(f"{len(changed)} of {compared} clock nets differ from the base: "
                      + " ".join(changed[:LISTED]) + (" ..." if len(changed) > LISTED else ""))
    if missing:
        faults.append(f"{len(missing)} clock nets missing in one file: "
                      + " ".join(missing[:LISTED]) + (" ..." if len(missing) > LISTED else ""))
    if faults:
        finish(False, "; ".join(faults))
    finish(True, f"{compared} clock nets with the same wires in base and ECO")


if __name__ == "__main__":
    main()
