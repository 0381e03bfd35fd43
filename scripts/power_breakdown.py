import argparse
import collections
import re
import statistics
import sys

STAGES = ["scan", "floorplan", "pdn", "place", "cts", "grt", "route", "postroute", "clockslew", "final"]
FLOW_NAME = re.compile(r"^(clkbuf_|delaybuf_|clkfan_|clkload|hold\d|place\d|wire\d|split\d|rebuffer\d|fanout\d"
                       r"|load_slew\d|clone\d|input\d|output\d|sram_input_|sram_antenna_|ANTENNA_|FILLER_|TAP_)")
UNNAMED = re.compile(r"^_\d+_$")
ROOT_GATE = "u_pix_root_gate.u_cell"
PIN_BUFFER = "clkbuf_pix_clk_ungated"
STORAGE_GATE = "u_regs.u_apb_storage_gate.u_cell"
CLOCK_PORTS = {"pix_clk": "pix_clk", "apb_pclk": "apb_clk"}


def fail(message):
    print(f"FAIL power_breakdown {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_tsv(path, header):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != header:
        fail(f"{path}: header is not {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
        rows.append(fields)
    if not rows:
        fail(f"{path}: no rows")
    return rows


# KINDS
def is_flop(master):
    return re.match(r"sg13g2_s?dfr", master) is not None


def physical(master):
    if master == "sg13g2_antennanp":
        return "antenna diodes"
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    if master.startswith(("sg13g2_fill", "sg13g2_decap")) or "tap" in master:
        return "fill and tap cells"
    return None


def kind(name, master, clock_repair):
    if physical(master):
        return physical(master)
    if master.startswith("RM_"):
        return "SRAMs"
    if is_flop(master):
        return "flip-flops"
    if master.startswith("sg13g2_slgcp"):
        return "clock gates"
    if name.startswith("delaybuf_"):
        return "clock delay cells"
    if name.startswith("clkbuf_leaf_"):
        return "clock leaf buffers"
    if name.startswith(("clkbuf_", "clkfan_")):
        return "other clock tree buffers"
    if name in clock_repair:
        return "repair buffers on clock nets"
    if master.startswith("sg13g2_dlygate"):
        return "hold delay cells"
    if re.match(r"sg13g2_(buf|inv)_", master):
        return "other buffers and inverters"
    return "logic"


def stage_kind(name, master):
    if physical(master):
        return physical(master)
    for prefix, label in [("delaybuf_", "clock delay cells"), ("clkbuf_", "clock tree buffers"),
                          ("clkfan_", "clock tree buffers"), ("hold", "hold cells"),
                          ("sram_input_", "SRAM input buffers")]:
        if name.startswith(prefix):
            return label
    if FLOW_NAME.match(name):
        return "repair buffers (" + re.sub(r"\d+$", "", name) + ")"
    if is_flop(master):
        return "flip-flops"
    if re.match(r"sg13g2_(buf|inv)_", master):
        return "synthesis buffers and inverters"
    return "logic"


def unit(name):
    parts = name.split(".")
    if parts[0] == "u_datapath" and len(parts) > 2 and parts[1].startswith("u_"):
        return "u_datapath." + parts[1]
    if parts[0] in ("u_datapath", "u_linebuf", "u_regs") and len(parts) > 1:
        return parts[0]
    return "top level"


# OUTPUT
def table(out, title, header, rows):
    rows = [[str(cell) or "-" for cell in row] for row in rows]
    widths = [len(column) for column in header]
    for row in rows:
        widths = [max(width, len(cell)) for width, cell in zip(widths, row)]
    rule = "  ".join("=" * width for width in widths)
    out.append(title)
    out.append("-" * len(title))
    out.append("")
    out.append(rule)
    out.append("  ".join(column.ljust(width) for column, width in zip(header, widths)).rstrip())
    out.append(rule)
    for row in rows:
        out.append("  ".join(cell.rjust(width) if re.match(r"^([-+]?[\d.,]+%?|-)$", cell) else cell.ljust(width)
                             for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    out.append("")


def mw(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--db", required=True, help="folder written by power_breakdown.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # SIGN-OFF POWER
    power = {}
    master = {}
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    for number, row in enumerate(read_tsv(f"{args.signoff}/power/instances.tsv", columns), 2):
        try:
            values = [float(value) for value in row[2:]]
        except ValueError:
            fail(f"instances.tsv:{number}: power is not a number")
        if abs(sum(values[:3]) - values[3]) > 1e-9 * max(1.0, values[3]) + 1e-15:
            fail(f"instances.tsv:{number}: internal, switching and leakage do not add up to total")
        power[row[0]] = values
        master[row[0]] = row[1]
    total = sum(values[3] for values in power.values()) * 1e3

    groups = {}
    finished = False
    for number, line in enumerate(read_lines(f"{args.signoff}/power/clocks.log"), 1):
        fields = line.split()
        if fields[:1] == ["GROUP"] and len(fields) == 3:
            groups.setdefault(fields[2], fields[1])
        elif fields[:1] == ["CLOCK"] and len(fields) == 4:
            continue
        elif line.strip() == "SCRIPT FINISHED":
            finished = True
        else:
            fail(f"clocks.log:{number}: cannot parse '{line.strip()}'")
    if not finished:
        fail("clocks.log does not end in SCRIPT FINISHED")

    activity = {}
    for number, line in enumerate(read_lines(f"{args.signoff}/activity/activity.tcl"), 1):
        if line.startswith("foreach"):
            break
        match = re.match(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$', line)
        try:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
        except (AttributeError, ValueError):
            fail(f"activity.tcl:{number}: cannot parse '{line.strip()}'")
    if not activity:
        fail("activity.tcl holds no activity")

    # DATABASES
    stages = {"synth": {}}
    for line in read_lines(f"{args.build}/synth/pds_synth.v"):
        match = re.match(r"\s+(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\(", line)
        if match:
            stages["synth"][match.group(2).lstrip("\\")] = match.group(1)
    if not stages["synth"]:
        fail(f"no cell found in {args.build}/synth/pds_synth.v")
    for stage in STAGES:
        stages[stage] = dict(read_tsv(f"{args.db}/{stage}.tsv", ["instance", "master"]))
    final = stages["final"]
    if set(final) != set(power):
        missing = sorted(set(final) ^ set(power))
        fail(f"instances.tsv and the final database differ in {len(missing)} names, first {missing[0]}")
    for name in final:
        if final[name] != master[name]:
            fail(f"{name} is {final[name]} in the database and {master[name]} in instances.tsv")

    drivers = {}
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for net, inst, pin, role in read_tsv(f"{args.db}/connections.tsv", ["net", "instance", "pin", "role"]):
        if role == "driver":
            drivers[net] = (inst, pin)
            outputs[inst].append(net)
        elif role == "load":
            loads[net].append((inst, pin))
        else:
            fail(f"connections.tsv: role '{role}' on net {net}")

    def mw_of(names):
        return sum(power[name][3] for name in names) * 1e3

    # CLOCK NETWORK
    cells = {}
    sinks = collections.defaultdict(list)

    def walk(net, clock, parent):
        for inst, pin in loads[net]:
            cell = final.get(inst, "")
            if (re.match(r"sg13g2_(buf|inv|dlygate)", cell) and pin == "A") \
                    or (cell.startswith("sg13g2_slgcp") and pin == "CLK"):
                if inst in cells:
                    fail(f"{inst} is reached twice in the clock network")
                cells[inst] = {"clock": clock, "parent": parent}
                for child in outputs[inst]:
                    walk(child, clock, inst)
            elif inst != "<port>" and physical(cell) is None:
                sinks[parent].append((inst, pin))

    for port, clock in CLOCK_PORTS.items():
        nets = [net for net, driver in drivers.items() if driver == ("<port>", port)]
        if len(nets) != 1:
            fail(f"no net on clock port {port}")
        walk(nets[0], clock, port)

    children = collections.defaultdict(list)
    for name, info in cells.items():
        children[info["parent"]].append(name)

    def below(name):
        found = []
        stack = [name]
        while stack:
            current = stack.pop()
            found.extend(sinks[current])
            stack.extend(children[current])
        return found

    def ancestors(name):
        while name in cells:
            yield name
            name = cells[name]["parent"]

    clock_tree = {name for name in cells
                  if name.startswith(("clkbuf_", "clkfan_")) or final[name].startswith("sg13g2_slgcp")}
    for name, info in cells.items():
        chain = list(ancestors(name))
        reached = [pin for inst, pin in below(name)]
        if info["clock"] == "apb_clk":
            branch = "apb, storage gate" if STORAGE_GATE in chain[1:] else "apb"
        elif PIN_BUFFER in chain:
            branch = "ungated"
        elif ROOT_GATE in chain:
            branch = "gated"
        else:
            fail(f"{name} is on pix_clk outside the pin buffer and the root gate")
        if reached and all(pin == "A_CLK" for pin in reached):
            branch += ", SRAM"
        elif any(final[other].startswith("sg13g2_slgcp") and other not in (ROOT_GATE, STORAGE_GATE)
                 for other in chain[1:]):
            branch += ", local gates"
        info["branch"] = branch
        info["level"] = sum(1 for other in chain if other in clock_tree)
        flops = [inst for inst, pin in sinks[name] if is_flop(final[inst]) and pin == "CLK"]
        info["fanout"] = len(flops)
        if name in (ROOT_GATE, STORAGE_GATE):
            info["role"] = "root gate"
        elif name == PIN_BUFFER:
            info["role"] = "pin buffer"
        elif final[name].startswith("sg13g2_slgcp"):
            info["role"] = "clock gates"
        elif name.startswith("delaybuf_"):
            info["role"] = "delay cells"
        elif not name.startswith(("clkbuf_", "clkfan_")):
            info["role"] = "trunk repeaters"
        elif flops:
            info["role"] = "leaves"
        else:
            info["role"] = "tree levels"
    clock_repair = {name for name, info in cells.items() if info["role"] == "trunk repeaters"}

    # CLOCK PIN ENERGY
    # Flip-flops whose D, SCD and Q toggle at most once per 10,000 clock
    # transitions draw internal power on clock edges alone, so their energy per
    # clock transition is taken for every flip-flop of the same master.
    energy = collections.defaultdict(list)
    clock_rate = {}
    for name, cell in final.items():
        if not is_flop(cell):
            continue
        rates = [activity.get(f"{name}.{pin}") for pin in ("CLK", "D", "SCD", "Q")]
        if rates[0] is None or rates[1] is None or rates[3] is None:
            fail(f"no activity on the pins of {name}")
        clock_rate[name] = rates[0]
        if rates[0] > 0 and max(rates[1], rates[2] or 0, rates[3]) <= 1e-4 * rates[0]:
            energy[cell].append(power[name][0] / rates[0])
    per_edge = {cell: statistics.median(values) for cell, values in energy.items()}
    flop_clock = {}
    for name, rate in clock_rate.items():
        cell = final[name]
        if cell not in per_edge:
            fail(f"no idle {cell} to measure its clock pin energy")
        flop_clock[name] = rate * per_edge[cell] * 1e3

    out = ["Power breakdown", "===============", "",
           f"Databases of {args.build}, power of {args.signoff}/power/instances.tsv, total {total:.3f} mW.", ""]

    # POWER BY KIND
    by_kind = collections.defaultdict(list)
    for name, cell in final.items():
        by_kind[kind(name, cell, clock_repair)].append(name)
    rows = []
    for label, names in sorted(by_kind.items(), key=lambda item: -mw_of(item[1])):
        masters = collections.Counter(final[name] for name in names)
        mix = ", ".join(f"{count} {cell}" for cell, count in masters.most_common(3))
        if len(masters) > 3:
            mix += ", ..."
        group = collections.Counter(groups.get(name, "none") for name in names)
        rows.append([label, len(names), mw(mw_of(names)), f"{100 * mw_of(names) / total:.1f}", mix,
                     " ".join(f"{key}:{count}" for key, count in sorted(group.items()))])
    table(out, "Power by kind", ["kind", "cells", "mW", "%", "masters", "sign-off group"], rows)

    split = collections.defaultdict(float)
    for name, cell in final.items():
        if cell.startswith("RM_"):
            split["macro"] += power[name][3]
        elif groups.get(name) == "clock":
            split["clock"] += power[name][3]
        elif groups.get(name) == "sequential":
            split["sequential"] += power[name][3]
        else:
            split["combinational"] += power[name][3]
    table(out, "Sign-off groups recomputed", ["group", "mW"],
          [[group, mw(split[group] * 1e3)] for group in ("clock", "sequential", "combinational", "macro")])

    # POWER BY UNIT
    home = {}
    for name, cell in final.items():
        if physical(cell) is None and not FLOW_NAME.match(name) and not UNNAMED.match(name):
            home[name] = unit(name)
    load_insts = collections.defaultdict(list)
    for net, (inst, pin) in drivers.items():
        for other, other_pin in loads[net]:
            if other != "<port>" and physical(final[other]) is None:
                load_insts[inst].append(other)
    # Cells without a hierarchical name take the unit that most of their loads
    # belong to, so the attribution runs backwards from the registers.
    pending = [name for name, cell in final.items() if name not in home and physical(cell) is None]
    guess = dict(home)
    while pending:
        left = []
        for name in pending:
            votes = collections.Counter(guess[other] for other in load_insts[name] if other in guess)
            if votes:
                guess[name] = max(sorted(votes), key=votes.get)
            else:
                left.append(name)
        if len(left) == len(pending):
            for name in left:
                guess[name] = "top level"
            break
        pending = left
    rows = []
    units = sorted(set(home.values()), key=lambda item: (item == "top level", item))
    for label in units:
        named = [name for name, value in home.items() if value == label and name not in cells]
        unnamed = [name for name in final if UNNAMED.match(name) and guess.get(name) == label and name not in cells]
        repair = [name for name in final if FLOW_NAME.match(name) and name not in cells
                  and physical(final[name]) is None and guess.get(name) == label]
        flops = [name for name in named if is_flop(final[name])]
        rows.append([label, len(named), mw(mw_of(named)), len(flops), mw(mw_of(flops)), len(unnamed),
                     mw(mw_of(unnamed)), len(repair), mw(mw_of(repair)), mw(mw_of(named + unnamed + repair))])
    table(out, "Power by unit, clock network left out",
          ["unit", "named cells", "mW", "flip-flops", "mW", "unnamed logic by fanout", "mW",
           "repair and hold buffers by fanout", "mW", "total mW"], rows)
    flow_added = collections.defaultdict(list)
    for name, cell in final.items():
        if name not in home and not UNNAMED.match(name):
            flow_added[kind(name, cell, clock_repair)].append(name)
    table(out, "Cells without hierarchy, added by the flow", ["kind", "cells", "mW"],
          [[label, len(names), mw(mw_of(names))] for label, names in
           sorted(flow_added.items(), key=lambda item: -mw_of(item[1]))])

    # CLOCK NETWORK BY BRANCH
    roles = ["root gate", "pin buffer", "trunk repeaters", "delay cells", "tree levels", "leaves", "clock gates"]
    branches = ["ungated", "ungated, local gates", "gated", "gated, local gates", "gated, SRAM", "apb",
                "apb, local gates", "apb, storage gate", "apb, storage gate, local gates"]
    unknown = {info["branch"] for info in cells.values()} - set(branches)
    if unknown:
        fail(f"clock cells on an unexpected branch: {', '.join(sorted(unknown))}")
    flops_of = collections.defaultdict(list)
    for name, info in cells.items():
        for inst, pin in sinks[name]:
            if is_flop(final[inst]) and pin == "CLK":
                flops_of[info["branch"]].append(inst)
    rows = []
    for branch in branches:
        members = [name for name, info in cells.items() if info["branch"] == branch]
        if not members:
            continue
        for role in roles:
            names = [name for name in members if cells[name]["role"] == role]
            if names:
                rows.append([cells[names[0]]["clock"], branch, role, len(names), mw(mw_of(names))])
        clock = cells[members[0]]["clock"]
        rows.append([clock, branch, "branch total", len(members), mw(mw_of(members))])
        rows.append([clock, branch, "flip-flop clock pins (estimate)", len(flops_of[branch]),
                     mw(sum(flop_clock[name] for name in flops_of[branch]))])
    network = mw_of(cells)
    rows.append(["both", "all", "clock network", len(cells), mw(network)])
    table(out, "Clock network by branch and role", ["clock", "branch", "role", "cells", "mW"], rows)

    # DELAY CHAINS
    def links_on(name):
        return len(children[name]) == 1 and not sinks[name] and cells[children[name][0]]["role"] == "delay cells"

    chains = []
    for name, info in cells.items():
        parent = info["parent"]
        if info["role"] != "delay cells" or (parent in cells and cells[parent]["role"] == "delay cells"
                                             and links_on(parent)):
            continue
        chain = [name]
        while links_on(chain[-1]):
            chain.append(children[chain[-1]][0])
        reached = below(chain[-1])
        flops = sum(1 for inst, pin in reached if is_flop(final[inst]))
        srams = sum(1 for inst, pin in reached if pin == "A_CLK")
        chains.append([f"{chain[0]} .. {chain[-1]}" if len(chain) > 1 else chain[0], info["clock"], info["branch"],
                       info["parent"], len(chain), mw(mw_of(chain)), flops, srams])
    chains.sort(key=lambda row: -row[4])
    table(out, "Delay chains", ["chain", "clock", "branch", "driven by", "links", "mW", "flip-flops after",
                                "SRAMs after"], chains)

    # LEVELS AND LEAVES
    rows = []
    for clock in CLOCK_PORTS.values():
        for level in sorted({info["level"] for info in cells.values() if info["clock"] == clock}):
            row = [clock, level]
            for role in ("tree levels", "leaves", "clock gates", "delay cells"):
                names = [name for name, info in cells.items()
                         if info["clock"] == clock and info["level"] == level and info["role"] == role]
                row += [len(names), mw(mw_of(names))]
            rows.append(row)
    table(out, "Clock cells by tree depth (tree buffers and gates from the port, delay cells not counted)",
          ["clock", "depth", "levels", "mW", "leaves", "mW", "gates", "mW", "delay cells", "mW"], rows)

    rows = []
    for branch in branches:
        leaves = [name for name, info in cells.items() if info["branch"] == branch and info["fanout"]]
        if not leaves:
            continue
        fanouts = [cells[name]["fanout"] for name in leaves]
        masters = collections.Counter(final[name] for name in leaves)
        rows.append([branch, len(leaves), " ".join(f"{count} {cell}" for cell, count in masters.most_common()),
                     sum(fanouts), min(fanouts), f"{statistics.mean(fanouts):.1f}", max(fanouts), mw(mw_of(leaves))])
    table(out, "Cells that drive flip-flop clock pins", ["branch", "cells", "masters", "flip-flops", "min fanout",
                                                         "mean", "max", "mW"], rows)

    # FLIP-FLOP CLOCK PINS
    flops = [name for name in final if is_flop(final[name])]
    rows = [[cell, len(energy[cell]), f"{per_edge[cell] * 1e15:.2f}", f"{min(energy[cell]) * 1e15:.2f}",
             f"{max(energy[cell]) * 1e15:.2f}"] for cell in sorted(per_edge)]
    table(out, "Flip-flop internal energy per clock transition",
          ["master", "idle flip-flops", "median fJ", "min fJ", "max fJ"], rows)
    clock_pins = sum(flop_clock.values())
    internal = sum(power[name][0] for name in flops) * 1e3
    out.append(f"Flip-flops: {len(flops)} cells, {mw(mw_of(flops))} mW, internal {mw(internal)} mW, "
               f"clock pins (estimate) {mw(clock_pins)} mW. Clock network {mw(network)} mW, with the clock "
               f"pins {mw(network + clock_pins)} mW of {mw(total)} mW.")
    out.append("")

    # CHANGES BY STAGE
    rows = []
    previous = "synth"
    for stage in STAGES:
        before, after = stages[previous], stages[stage]
        counts = collections.defaultdict(lambda: [0, 0, 0, []])
        for name, cell in after.items():
            if name not in before:
                counts[stage_kind(name, cell)][0] += 1
                if name in final:
                    counts[stage_kind(name, cell)][3].append(name)
            elif before[name] != cell:
                counts[stage_kind(name, cell)][2] += 1
        for name, cell in before.items():
            if name not in after:
                counts[stage_kind(name, cell)][1] += 1
        if not counts:
            rows.append([stage, "no change", 0, 0, 0, "-"])
        for label, (added, removed, resized, kept) in sorted(counts.items(), key=lambda item: -sum(item[1][:3])):
            rows.append([stage, label, added, removed, resized, mw(mw_of(kept)) if added else "-"])
        previous = stage
    table(out, "Cells changed by each stage", ["stage", "kind", "added", "removed", "resized", "added, mW in final"],
          rows)

    with open(args.out, "w") as file:
        file.write("\n".join(out))
    print(f"power_breakdown: {len(final)} instances, {total:.3f} mW, clock network {network:.3f} mW, "
          f"flip-flop clock pins {clock_pins:.3f} mW, written to {args.out}")


if __name__ == "__main__":
    main()
