#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

KEY = "scan_shift"
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
CELL_PRIMITIVES = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")
SRAM_MODELS = [
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x48_c2_bm_bist.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
]


class CheckError(Exception):
    pass


def finish(passed, message):
    print(f"{'PASS' if passed else 'FAIL'} {KEY} {message}")
    sys.exit(0 if passed else 1)


# CELL MODELS
# Clock buffers have no delay in Icarus, so a flip-flop behind more of them is
# clocked some delta cycles after its neighbour and samples the neighbour's new
# Q, which loses bits in a shift. The run-time copy of the kit models gives
# every flip-flop and latch output a small delay to keep Q behind each edge.
def cell_models(work, clock_to_q):
    with open(CELL_MODELS) as file:
        text = file.read()
    pattern = re.compile(r"\bbuf\s*\(\s*(Q|Q_N)\s*,\s*(int_fwire_IQN?)\s*\)")
    pieces = []
    last = 0
    delayed = 0
    missing = []
    for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        body, count = pattern.subn(lambda match: f"buf #({clock_to_q}) ({match.group(1)}, {match.group(2)})",
                                   module.group(0))
        if "int_fwire_IQ" in module.group(2) and count == 0:
            missing.append(module.group(1))
        delayed += count
        pieces += [text[last:module.start()], body]
        last = module.end()
    pieces.append(text[last:])
    if missing or delayed == 0:
        raise CheckError(f"kit models changed, no output delay for {', '.join(missing[:4]) or 'any cell'}")
    os.makedirs(work, exist_ok=True)
    path = os.path.join(work, "sg13g2_stdcell_delayed.v")
    with open(path, "w") as file:
        file.write("".join(pieces))
    return [path, CELL_PRIMITIVES] + SRAM_MODELS


def cell_pins():
    pins = {}
    for path in [CELL_MODELS] + SRAM_MODELS:
        with open(path) as file:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", file.read(), flags=re.S)
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            directions = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", module.group(2)):
                names = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic)\b", " ", declaration.group(2))
                for name in re.findall(r"[A-Za-z_]\w*", names):
                    directions[name] = declaration.group(1)
            pins[module.group(1)] = directions
    return pins


# NETLIST
TOKEN = re.compile(r"\\\S+|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][\w$]*|\d+|\S")


class Netlist:
    def __init__(self, path, top, pins):
        self.pins = pins
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.connections = {}
        self.loads = {}
        self.drivers = {}
        self.aliases = []
        self.read(path, top)

    def read(self, path, top):
        with open(path) as file:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", file.read(), flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        found = False
        while position < len(tokens):
            if tokens[position] == "module" and tokens[position + 1] == top:
                found = True
                position = self.module(tokens, position)
            else:
                position += 1
        if not found:
            raise CheckError(f"module {top} not found in {path}")
        self.finish_links()

    def module(self, tokens, position):
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            statement = []
            while tokens[position] != ";":
                statement.append(tokens[position])
                position += 1
            position += 1
            if statement:
                self.statement(statement)
        return position + 1

    def statement(self, words):
        head = words[0]
        if head in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            rest = words[1:]
            width = None
            if rest and rest[0] == "[":
                close = rest.index("]")
                high, low = int(rest[1]), int(rest[3])
                width = (high, low)
                rest = rest[close + 1:]
            for name in rest:
                if name == ",":
                    continue
                name = net_name(name)
                if width:
                    self.widths[name] = width
                if head in ("input", "output", "inout"):
                    self.ports[name] = head
        elif head == "assign":
            equals = words.index("=")
            left = self.bits(words[1:equals])
            right = self.bits(words[equals + 1:])
            if len(left) != len(right):
                raise CheckError(f"assign with unequal widths: {' '.join(words)}")
            self.aliases.extend(zip(right, left))
        elif head in ("module", "endmodule", "timescale"):
            pass
        else:
            self.instance(words)

    def instance(self, words):
        master = words[0]
        name = net_name(words[1])
        if words[2] != "(":
            raise CheckError(f"unparsed statement at {master} {name}")
        if master not in self.pins:
            raise CheckError(f"cell {master} ({name}) has no model in the kit")
        self.cells[name] = master
        connections = {}
        position = 3
        while position < len(words) - 1:
            if words[position] == ",":
                position += 1
                continue
            if words[position] != ".":
                raise CheckError(f"positional connection on {name}")
            pin = words[position + 1]
            depth = 0
            start = position + 2
            position = start
            while True:
                if words[position] == "(":
                    depth += 1
                elif words[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            bits = self.bits(words[start + 1:position])
            position += 1
            direction = self.pins[master].get(pin)
            if direction is None:
                raise CheckError(f"pin {pin} of {master} not in the kit model ({name})")
            connections[pin] = bits
            for bit in bits:
                if bit.startswith("'"):
                    continue
                if direction == "output":
                    self.drivers[bit] = (name, pin)
                else:
                    self.loads.setdefault(bit, []).append((name, pin))
        self.connections[name] = connections

    def bits(self, words):
        if not words:
            return []
        if words[0] == "{":
            result = []
            item = []
            depth = 0
            for word in words[1:-1]:
                if word == "{":
                    depth += 1
                elif word == "}":
                    depth -= 1
                if word == "," and depth == 0:
                    result.extend(self.bits(item))
                    item = []
                else:
                    item.append(word)
            result.extend(self.bits(item))
            return result
        if "'" in words[0]:
            return ["'" + words[0]] * int(words[0].split("'")[0])
        name = net_name(words[0])
        if len(words) == 4 and words[1] == "[":
            return [f"{name}[{words[2]}]"]
        if len(words) == 6 and words[1] == "[":
            return [f"{name}[{index}]" for index in span(int(words[2]), int(words[4]))]
        if len(words) != 1:
            raise CheckError(f"unparsed connection {' '.join(words)}")
        if name in self.widths:
            return [f"{name}[{index}]" for index in span(*self.widths[name])]
        return [name]

    def finish_links(self):
        for source, target in self.aliases:
            if source.startswith("'"):
                continue
            self.loads.setdefault(source, []).append(("=", target))
        for name, direction in self.ports.items():
            for bit in self.port_bits(name):
                if direction == "input":
                    self.drivers[bit] = ("port", name)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        self.alias_driver = {target: source for source, target in self.aliases}

    def port_bits(self, name):
        if name in self.widths:
            return [f"{name}[{index}]" for index in span(*self.widths[name])]
        return [name]

    def pin(self, cell, pin):
        bits = self.connections[cell].get(pin, [])
        return bits[0] if len(bits) == 1 and not str(bits[0]).startswith("'") else None


def net_name(word):
    return word[1:] if word.startswith("\\") else word


def span(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


# CELL KINDS
def cell_kind(master, pins):
    if re.fullmatch(r"sg13g2_(buf|dlygate4sd\d)_\d+", master):
        return "buffer"
    if re.fullmatch(r"sg13g2_inv_\d+", master):
        return "inverter"
    directions = pins.get(master, {})
    if directions.get("SCD") == "input" and directions.get("Q") == "output":
        return "scan_flop"
    if directions.get("GCLK") == "output":
        return "clock_gate"
    return "other"


def output_pin(master):
    return "Y" if "inv" in master else "X"


# CHAIN TRACE
def reach(netlist, kinds, start):
    sinks = []
    stack = [(start, 0, 0)]
    seen = set()
    while stack:
        net, inverted, cells = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in netlist.loads.get(net, []):
            if cell == "port":
                if pin.startswith("scan_out["):
                    sinks.append(("port", pin, inverted, cells))
            elif cell == "=":
                stack.append((pin, inverted, cells))
            elif kinds[cell] == "scan_flop" and pin == "SCD":
                sinks.append(("flop", cell, inverted, cells))
            elif kinds[cell] in ("buffer", "inverter") and pin == "A":
                out = netlist.pin(cell, output_pin(netlist.cells[cell]))
                if out is not None:
                    stack.append((out, inverted ^ (kinds[cell] == "inverter"), cells + 1))
    return sinks


def source(netlist, kinds, net, through_gates):
    inverted = 0
    for _ in range(10000):
        if net in netlist.alias_driver:
            net = netlist.alias_driver[net]
            continue
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, inverted
        cell, pin = driver
        if cell == "port":
            return pin, inverted
        kind = kinds[cell]
        if kind in ("buffer", "inverter"):
            inverted ^= kind == "inverter"
            net = netlist.pin(cell, "A")
        elif kind == "clock_gate" and through_gates:
            net = netlist.pin(cell, "CLK")
        else:
            return f"{cell}.{pin}", inverted
        if net is None:
            return None, inverted
    return None, inverted


def expected_domains(config):
    with open(config) as file:
        match = re.search(r"^set scan_chains \{([^}]*)\}", file.read(), re.M)
    if not match:
        raise CheckError(f"no scan_chains setting in {config}")
    words = match.group(1).split()
    domains = []
    for port, count in zip(words[0::2], words[1::2]):
        domains.extend([port] * int(count))
    return domains


def trace(netlist, kinds, domains):
    chains = []
    owner = {}
    faults = []
    clock_cache = {}
    for index, domain in enumerate(domains):
        net = f"scan_in[{index}]"
        chain = {"index": index, "flops": [], "buffers": 0, "inverted": 0, "domain": domain}
        chains.append(chain)
        if netlist.ports.get("scan_in") != "input" or net not in netlist.drivers:
            faults.append(f"chain {index} broken: no port {net}")
            continue
        previous = net
        while True:
            sinks = reach(netlist, kinds, net)
            if not sinks:
                faults.append(f"chain {index} broken after {previous}: reaches no SCD pin and no scan_out")
                break
            if len(sinks) > 1:
                names = ", ".join(sink[1] for sink in sinks[:3])
                faults.append(f"chain {index} forks after {previous} into {names}")
                break
            kind, target, inverted, cells = sinks[0]
            chain["inverted"] ^= inverted
            chain["buffers"] += cells
            if kind == "port":
                if target != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends at {target}")
                break
            if target in owner:
                faults.append(f"chain {index} reaches {target} twice (first on chain {owner[target]})")
                break
            owner[target] = index
            chain["flops"].append(target)
            previous = target
            net = netlist.pin(target, "Q")
            if net is None:
                faults.append(f"chain {index} broken at {target}: Q not connected")
                break
        clocks = set()
        for flop in chain["flops"]:
            clock_net = netlist.pin(flop, "CLK")
            if clock_net not in clock_cache:
                clock_cache[clock_net] = source(netlist, kinds, clock_net, True)[0]
            clocks.add(clock_cache[clock_net])
        if chain["flops"] and clocks != {domain}:
            faults.append(f"chain {index} clocked by {', '.join(sorted(map(str, clocks)))}, not {domain}")
    scan_flops = sorted(cell for cell, kind in kinds.items() if kind == "scan_flop")
    loose = [cell for cell in scan_flops if cell not in owner]
    if loose:
        faults.append(f"{len(loose)} scan flip-flops on no chain, first {loose[0]}")
    enables = {}
    for cell, kind in kinds.items():
        if kind in ("scan_flop", "clock_gate") and "SCE" in netlist.connections[cell]:
            net = netlist.pin(cell, "SCE")
            if net not in enables:
                enables[net] = source(netlist, kinds, net, False) if net else (None, 0)
            port, inverted = enables[net]
            if port != "scan_en" or inverted:
                faults.append(f"SCE of {cell} not driven by scan_en ({port}, inverted {inverted})")
                break
    return chains, faults, len(scan_flops)


# SIMULATION
def simulate(args, netlist_path, chains, models):
    work = args.work
    binary = os.path.join(work, "pds_scan_tb.vvp")
    compile_log = os.path.join(work, "compile.log")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "pds_scan_tb", "-o", binary,
               args.testbench, netlist_path] + models
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    if result.returncode != 0:
        with open(compile_log) as log:
            errors = [line.strip() for line in log if "error" in line.lower()]
        raise CheckError(f"iverilog failed: {errors[0] if errors else 'see ' + compile_log}")
    plusargs = [f"+margin={args.margin}", f"+seed={args.seed}", f"+period={args.period}"]
    for chain in chains:
        index = chain["index"]
        plusargs += [f"+length{index}={len(chain['flops'])}", f"+invert{index}={chain['inverted']}",
                     f"+domain{index}={0 if chain['domain'] == 'pix_clk' else 1}"]
    sim_log = os.path.join(work, "simulation.log")
    with open(sim_log, "w") as log:
        try:
            result = subprocess.run(["vvp", "-n", binary] + plusargs, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation timed out after {args.timeout} s, see {sim_log}")
    with open(sim_log) as log:
        lines = log.read().splitlines()
    if result.returncode != 0:
        raise CheckError(f"vvp exited with {result.returncode}, see {sim_log}")
    return lines


def check_simulation(lines, chains, margin):
    found = {}
    done = False
    for line in lines:
        match = re.match(r"chain (\d+) length (\d+) checked (\d+) errors (\d+) early (\d+) first (-?\d+)", line)
        if match:
            found[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        if line.strip() == "scan shift done":
            done = True
    if not done:
        raise CheckError("simulation ended without its summary")
    faults = []
    for chain in chains:
        index = chain["index"]
        if index not in found:
            faults.append(f"chain {index} missing from the simulation")
            continue
        length, checked, errors, early, first = found[index]
        expected = 2 * (len(chain["flops"]) + margin)
        if length != len(chain["flops"]) or checked != expected:
            faults.append(f"chain {index} checked {checked} of {expected} bits")
        if errors:
            faults.append(f"chain {index} shift errors {errors}, first at cycle {first}")
        if early:
            faults.append(f"chain {index} known before the traced length in {early} cycles")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--testbench", default="tb/pds_scan_tb.sv")
    parser.add_argument("--top", default="pds_top")
    parser.add_argument("--margin", type=int, default=32)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period", type=float, default=40.0)
    parser.add_argument("--clock-to-q", type=float, default=0.1)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--trace-only", action="store_true")
    args = parser.parse_args()
    start = time.time()

    try:
        if not os.path.isfile(args.netlist):
            raise CheckError(f"no netlist {args.netlist}")
        pins = cell_pins()
        netlist = Netlist(args.netlist, args.top, pins)
        kinds = {cell: cell_kind(master, pins) for cell, master in netlist.cells.items()}
        domains = expected_domains(args.config)
        chains, faults, scan_flops = trace(netlist, kinds, domains)
        traced = sum(len(chain["flops"]) for chain in chains)
        print(f"netlist {args.netlist}: {len(netlist.cells)} cells, {scan_flops} scan flip-flops")
        print(f"{'chain':>5} {'clock':9} {'length':>6} {'buffers':>7} {'polarity':9} first .. last")
        for chain in chains:
            flops = chain["flops"]
            ends = f"{flops[0]} .. {flops[-1]}" if flops else "-"
            polarity = "inverted" if chain["inverted"] else "true"
            print(f"{chain['index']:>5} {chain['domain']:9} {len(flops):>6} {chain['buffers']:>7} "
                  f"{polarity:9} {ends}")
        if traced == 0:
            faults.insert(0, "no scan flip-flop traced")
        if faults:
            for fault in faults:
                print(f"fault: {fault}")
            finish(False, f"{faults[0]} ({len(faults)} faults)")
        if args.trace_only:
            finish(True, f"{len(chains)} chains, {traced} flip-flops traced, not simulated")

        models = cell_models(args.work, args.clock_to_q)
        lines = simulate(args, args.netlist, chains, models)
        for line in lines:
            if line.startswith("chain "):
                print(line)
        faults = check_simulation(lines, chains, args.margin)
        if faults:
            for fault in faults:
                print(f"fault: {fault}")
            finish(False, f"{faults[0]} ({len(faults)} faults)")
        lengths = "/".join(str(len(chain["flops"])) for chain in chains)
        finish(True, f"{len(chains)} chains, lengths {lengths}, {traced} flip-flops shifted, "
                     f"{time.time() - start:.0f} s")
    except CheckError as error:
        finish(False, str(error))
    except subprocess.TimeoutExpired as error:
        finish(False, f"timed out: {error.cmd[0]}")
    except (OSError, ValueError, IndexError, KeyError) as error:
        finish(False, f"cannot run: {type(error).__name__} {error}")


if __name__ == "__main__":
    main()
