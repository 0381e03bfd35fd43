#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys
import threading
import time

LIMIT = 0.15
COVERAGE_MIN = 0.95
SCOPE = "pds_tb/dut"
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from views import views  # noqa: E402

CELL_LIBERTY = views()["cell_lib_typ"]
MACRO = "RM_IHPSG13_1P_256x48_c2_bm_bist"
MACRO_MODELS = [os.path.join(KIT, "sg13g2_sram/verilog", MACRO + ".v"),
                os.path.join(KIT, "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
BENCH = ["tb/pds_tb.sv", "tb/pds_dump.sv"]
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]


class CheckError(Exception):
    pass


# LIBERTY
# The kit's Verilog models clock their primitives from the delayed_ nets of
# $setuphold, which Verilator leaves undriven because it skips specify blocks.
# The cells are therefore modelled from the Liberty, with non-blocking flops
# that need no clock-to-Q delay behind the clock tree.
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def read_liberty(path):
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    tokens = [token for token in TOKEN.findall(text) if token.strip() and not token.startswith("/*")]
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        name = token
        following = tokens[index + 1]
        if following == ":":
            end = tokens.index(";", index + 2)
            stack[-1].attrs[name] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
        elif following == "(":
            end = tokens.index(")", index + 2)
            args = [arg.strip('"') for arg in tokens[index + 2:end] if arg != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attrs[name] = args
                index = end + 1
        else:
            raise CheckError(f"cannot parse {path} near token {index}: {token} {following}")
    return {cell.args[0]: cell for cell in root.groups[0].children("cell")}


# Liberty binds ^ before AND (*, & or a space), the reverse of Verilog, so an
# exclusive OR is always written in parentheses.
def verilog_expression(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = peek()
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty function {text}")
            value = f"({inner})"
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif token and re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise CheckError(f"cannot read Liberty function {text}")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def exclusive():
        terms = [primary()]
        while peek() == "^":
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"({' ^ '.join(terms)})"

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or (peek() and (re.match(r"\w", peek()) or peek() in ("!", "("))):
            if peek() in ("*", "&"):
                take()
            value = f"{value} & {exclusive()}"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"{value} | {conjunction()}"
        return value

    result = disjunction()
    if peek() is not None:
        raise CheckError(f"cannot read Liberty function {text}")
    return result


def edge_of(text, cell):
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_]\w*)\s*", text)
    if not match:
        raise CheckError(f"{cell}: edge or level {text} is not a single pin")
    return ("negedge" if match.group(1) else "posedge"), match.group(2)


def cell_model(name, cell):
    pins = [pin for pin in cell.children("pin") if pin.attrs.get("direction") in ("input", "output")]
    lines = [f"module {name} ({', '.join(pin.args[0] for pin in pins)});"]
    for pin in pins:
        lines.append(f"  {pin.attrs['direction']} {pin.args[0]};")
    ports = len(lines)

    for ff in cell.children("ff"):
        state, inverse = ff.args
        clock_edge, clock = edge_of(ff.attrs["clocked_on"], name)
        events = [f"{clock_edge} {clock}"]
        branches = []
        asynchronous = []
        if "clear" in ff.attrs:
            asynchronous.append((ff.attrs["clear"], "1'b0"))
        if "preset" in ff.attrs:
            asynchronous.append((ff.attrs["preset"], "1'b1"))
        if ff.attrs.get("clear_preset_var1") == "H":
            asynchronous.reverse()
        for level, value in asynchronous:
            edge, pin = edge_of(level, name)
            events.append(f"{edge} {pin}")
            branches.append(f"if ({verilog_expression(level)}) {state} <= {value};")
        branches.append(f"{state} <= {verilog_expression(ff.attrs['next_state'])};")
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always @({' or '.join(events)})", "    " + "\n    else ".join(branches)]

    for latch in cell.children("latch"):
        state, inverse = latch.args
        branches = []
        if "clear" in latch.attrs:
            branches.append(f"if ({verilog_expression(latch.attrs['clear'])}) {state} = 1'b0;")
        if "preset" in latch.attrs:
            branches.append(f"if ({verilog_expression(latch.attrs['preset'])}) {state} = 1'b1;")
        branches.append(f"if ({verilog_expression(latch.attrs['enable'])}) "
                        f"{state} = {verilog_expression(latch.attrs['data_in'])};")
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  "  always_latch", "    " + "\n    else ".join(branches)]

    gating = cell.attrs.get("clock_gating_integrated_cell")
    if gating:
        if not gating.startswith("latch_posedge"):
            raise CheckError(f"{name}: clock gate type {gating} is not modelled")
        clock = [pin.args[0] for pin in pins if pin.attrs.get("clock_gate_clock_pin") == "true"]
        enables = [pin.args[0] for pin in pins
                   if "true" in (pin.attrs.get("clock_gate_enable_pin"), pin.attrs.get("clock_gate_test_pin"))]
        node = cell.children("statetable")[0].args[1]
        lines += [f"  reg {node};", "  always_latch",
                  f"    if (!{clock[0]}) {node} = {' | '.join(enables)};"]

    if len(lines) > ports:
        lines.insert(ports, "  /*verilator tracing_off*/")
        lines.append("  /*verilator tracing_on*/")
    for pin in pins:
        if pin.attrs["direction"] != "output":
            continue
        if "three_state" in pin.attrs:
            raise CheckError(f"{name}: three-state output {pin.args[0]} is not modelled")
        function = pin.attrs.get("function") or pin.attrs.get("state_function")
        if function is None:
            raise CheckError(f"{name}: output {pin.args[0]} has no function")
        lines.append(f"  assign {pin.args[0]} = {verilog_expression(function)};")
    lines.append("endmodule\n")
    return "\n".join(lines)


# NETLIST
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def cell_types(netlist):
    found = {}
    with open(netlist) as file:
        for line in file:
            match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) not in KEYWORDS:
                found[match.group(1)] = found.get(match.group(1), 0) + 1
    if not found:
        raise CheckError(f"no cell instances in {netlist}")
    return found


def write_cell_models(netlist, path):
    library = read_liberty(CELL_LIBERTY)
    used = set(cell_types(netlist))
    unknown = sorted(used - set(library) - {MACRO})
    if unknown:
        raise CheckError(f"no model for cell types {' '.join(unknown)}")
    text = "".join(cell_model(name, library[name]) for name in sorted(used - {MACRO}))
    with open(path, "w") as file:
        file.write(text)
    return len(used)


class Tee:
    def __init__(self, path):
        self.file = open(path, "w")

    def write(self, text):
        sys.__stdout__.write(text)
        sys.__stdout__.flush()
        self.file.write(text)
        self.file.flush()

    def flush(self):
        pass


# SIMULATOR BUILD
def digest(paths, extra):
    value = hashlib.sha256(extra.encode())
    for path in paths:
        with open(path, "rb") as file:
            value.update(hashlib.sha256(file.read()).digest())
    return value.hexdigest()


def build_simulator(netlist, models, directory, threads, timeout):
    sources = BENCH + [netlist, models] + MACRO_MODELS
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "--timescale", "1ns/1ps",
               "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
               "-j", str(threads), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "-Mdir", directory, "--prefix", "Vpds", "-o", "pds_sim"] + sources
    stamp = os.path.join(directory, "inputs.sha")
    binary = os.path.join(directory, "pds_sim")
    key = digest(sources, " ".join(command))
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == key:
        return binary, "reused"
    os.makedirs(directory, exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    log = os.path.join(directory, "build.log")
    with open(log, "w") as file:
        try:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulator build timed out after {timeout} s, see {log}")
    if result.returncode != 0 or not os.path.exists(binary):
        raise CheckError(f"simulator build failed, see {log}")
    with open(stamp, "w") as file:
        file.write(key)
    return binary, "built"


# SIMULATION
def simulate(binary, plusargs, log, timeout):
    with open(log, "w") as file:
        try:
            subprocess.run([binary] + plusargs, stdout=file, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation timed out after {timeout} s, see {log}")
    text = open(log).read()
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise CheckError(f"no BENCH PASS from {' '.join(plusargs)}, see {log}")
    end = re.search(r"^run \S+: \d+ checks, 0 errors, ([0-9.]+) ns$", text, re.M)
    if not end:
        raise CheckError(f"no end time in {log}")
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M))
    return float(end.group(1)), figures


# The VCD must end at the window's stop time without the x values that
# $dumpoff writes, because read_vcd counts them as transitions. Verilator
# ignores $dumpoff, so the file is cut here in either case.
def cut_vcd(path, stop_ns):
    if not os.path.exists(path) or os.path.getsize(path) == 0:
        raise CheckError(f"no VCD written at {path}")
    with open(path, "rb") as file:
        head = b""
        while b"$enddefinitions" not in head:
            chunk = file.read(1 << 22)
            if not chunk:
                raise CheckError(f"no header in {path}")
            head += chunk
        head += file.read(1 << 20)
    scale = re.search(rb"\$timescale\s+(\d+)\s*([munpf]?s)\s+\$end", head)
    first = re.search(rb"^#(\d+)\s*$", head.split(b"$enddefinitions", 1)[1], re.M)
    if not scale or not first:
        raise CheckError(f"no timescale or no value changes in {path}")
    unit = int(scale.group(1)) * {b"s": 1, b"ms": 1e-3, b"us": 1e-6, b"ns": 1e-9, b"ps": 1e-12, b"fs": 1e-15}[scale.group(2)]
    stop = round(stop_ns * 1e-9 / unit)

    # TIMESTAMPS NEAR THE END
    size = os.path.getsize(path)
    span = 1 << 24
    while True:
        start = max(0, size - span)
        with open(path, "rb") as file:
            file.seek(start)
            tail = file.read()
        skip = tail.index(b"\n") + 1 if start > 0 else 0
        stamps = [(int(match.group(1)), start + match.start())
                  for match in re.finditer(rb"^#(\d+)\s*$", tail[skip:], re.M)]
        stamps = [(stamp, offset + skip) for stamp, offset in stamps]
        if start == 0 or (stamps and stamps[0][0] < stop):
            break
        span *= 4
    if not stamps or stamps[0][0] >= stop:
        raise CheckError(f"no value changes before {stop_ns} ns in {path}")

    # CUT AND CLOSE AT THE STOP TIME
    later = [offset for stamp, offset in stamps if stamp >= stop]
    with open(path, "r+b") as file:
        if later:
            file.truncate(later[0])
        file.seek(-1, os.SEEK_END)
        ending = b"" if file.read(1) == b"\n" else b"\n"
        file.write(ending + b"#%d\n" % stop)
    return int(first.group(1)) * unit * 1e9


# POWER
def power(odb, spef, vcd, log, threads, timeout):
    environment = dict(os.environ, POWER_ODB=odb, POWER_SPEF=spef, POWER_VCD=vcd, POWER_SCOPE=SCOPE)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), "scripts/idle_power.tcl"]
    with open(log, "w") as file:
        try:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, env=environment, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"power run timed out after {timeout} s, see {log}")
    text = open(log).read()
    if result.returncode != 0 or "\nEND" not in text:
        raise CheckError(f"power run failed, see {log}")
    instances = re.search(r"^INSTANCES (\d+)$", text, re.M)
    if not instances:
        raise CheckError(f"no instance count in {log}")
    annotation = re.search(r"^ANNOTATION\n(.*?)^POWER$", text, re.M | re.S)
    if not annotation:
        raise CheckError(f"no activity annotation report in {log}")
    origins = {name: int(count) for name, count in re.findall(r"^(\w+)\s+(\d+)$", annotation.group(1), re.M)}
    if "vcd" not in origins or "unannotated" not in origins:
        raise CheckError(f"no vcd or unannotated count in the annotation report, see {log}")
    groups = {}
    for group in GROUPS:
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$", text, re.M)
        if not match:
            raise CheckError(f"no {group} line in the power report, see {log}")
        groups[group] = [float(value) for value in match.groups()]
    return int(instances.group(1)), origins, groups


# MAIN
def read_case(path):
    case = {}
    if path:
        for line in open(path):
            words = line.split("#", 1)[0].split()
            if words:
                case[words[0]] = words[1:]
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sim-dir", required=True)
    parser.add_argument("--case")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1500)
    options = parser.parse_args()
    began = time.time()
    os.makedirs(options.out, exist_ok=True)
    sys.stdout = Tee(os.path.join(options.out, "report.txt"))
    estimate = options.spef == "none"
    parasitics = "estimated from placement (no SPEF)" if estimate else f"SPEF {options.spef}"
    print(f"idle_power: netlist {options.netlist}")
    print(f"idle_power: database {options.odb}, parasitics {parasitics}")
    print(f"idle_power: typical corner, {os.path.basename(CELL_LIBERTY)} and {MACRO}_typ_1p20V_25C.lib")

    for path in [options.netlist, options.odb] + ([] if estimate else [options.spef]):
        if not os.path.exists(path):
            raise CheckError(f"missing input {path}")
    case = read_case(options.case)
    unknown = sorted(set(case) - {"workload_plusargs", "idle_plusargs", "idle_window_ns"})
    if unknown:
        raise CheckError(f"unknown keys in {options.case}: {' '.join(unknown)}")
    if options.case:
        print(f"idle_power: case {options.case}: " + "; ".join(f"{key} {' '.join(value)}" for key, value in case.items()))
    workload_args = case.get("workload_plusargs", ["+test=workload"])
    idle_args = case.get("idle_plusargs", ["+test=idle"])

    # CELL MODELS AND SIMULATOR
    os.makedirs(options.sim_dir, exist_ok=True)
    models = os.path.join(options.sim_dir, "cells.v")
    netlist_instances = sum(cell_types(options.netlist).values())
    count = write_cell_models(options.netlist, models)
    binary, state = build_simulator(options.netlist, models, options.sim_dir, options.threads, options.timeout)
    print(f"idle_power: {count} cell types modelled from Liberty, simulator {state} ({time.time() - began:.0f} s)")

    # RUNS
    runs = {}
    errors = []
    lock = threading.Lock()

    def measure(name, plusargs, window, source):
        try:
            step = time.time()
            vcd = os.path.join(options.out, f"{name}.vcd")
            if window is None:
                end, figures = simulate(binary, plusargs, os.path.join(options.out, f"{name}_probe.log"), options.timeout)
                if "idle_start_ns" not in figures or "idle_end_ns" not in figures:
                    raise CheckError(f"no idle window FIGURE from {' '.join(plusargs)}")
                window = (float(figures["idle_start_ns"]), float(figures["idle_end_ns"]))
            if window == "whole":
                dump = [f"+dump_file={vcd}"]
            else:
                dump = [f"+dump_file={vcd}", f"+dump_start_ns={window[0]:.3f}", f"+dump_stop_ns={window[1]:.3f}"]
            if os.path.exists(vcd):
                os.remove(vcd)
            end, figures = simulate(binary, plusargs + dump, os.path.join(options.out, f"{name}.log"), options.timeout)
            if window == "whole":
                window = (0.0, end)
            elif "idle_start_ns" in figures and window != (float(figures["idle_start_ns"]), float(figures["idle_end_ns"])):
                raise CheckError(f"{name} window moved between the probe and the dumped run")
            if not 0 <= window[0] < window[1] <= end:
                raise CheckError(f"{name} window {window[0]} to {window[1]} ns is empty or outside the run, "
                                 f"which ends at {end} ns")
            first = cut_vcd(vcd, window[1])
            if abs(first - window[0]) > 1.0:
                raise CheckError(f"{name} VCD starts at {first:.3f} ns, after the window start")
            simulated = time.time() - step
            instances, origins, groups = power(options.odb, options.spef, vcd, os.path.join(options.out, f"{name}_power.log"),
                                    max(1, options.threads // 2), options.timeout)
            if instances != netlist_instances:
                raise CheckError(f"database has {instances} instances, the netlist {netlist_instances}")
            with lock:
                runs[name] = dict(plusargs=plusargs, window=window, source=source, origins=origins, groups=groups,
                                  size=os.path.getsize(vcd), simulated=simulated, analysed=time.time() - step - simulated)
        except CheckError as error:
            with lock:
                errors.append(f"{name}: {error}")
        except Exception as error:
            with lock:
                errors.append(f"{name}: {type(error).__name__}: {error}")

    idle_window, idle_source = None, "bench FIGURE"
    if "idle_window_ns" in case:
        idle_window, idle_source = (float(case["idle_window_ns"][0]), float(case["idle_window_ns"][1])), "case file"
    threads = [threading.Thread(target=measure, args=("workload", workload_args, "whole", "whole run")),
               threading.Thread(target=measure, args=("idle", idle_args, idle_window, idle_source))]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    if errors:
        raise CheckError("; ".join(errors))

    # REPORT
    print()
    print(f"{'run':<9} {'plusargs':<16} {'window from':<13} {'window ns':>24} {'length ns':>11} {'VCD MB':>7} "
          f"{'pins from VCD':>22} {'sim s':>6} {'power s':>8}")
    for name in ("workload", "idle"):
        run = runs[name]
        start, stop = run["window"]
        annotated = run["origins"]["vcd"]
        total = sum(run["origins"].values())
        run["coverage"] = annotated / total
        print(f"{name:<9} {' '.join(run['plusargs']):<16} {run['source']:<13} {start:>11.3f} - {stop:>10.3f} {stop - start:>11.3f} "
              f"{run['size'] / 1e6:>7.0f} {annotated:>7} / {total:<6} {100 * run['coverage']:5.1f}% "
              f"{run['simulated']:>6.0f} {run['analysed']:>8.0f}")
    print()
    print(f"{'group':<15} {'workload mW':>12} {'idle mW':>12}")
    for group in GROUPS:
        print(f"{group:<15} {1e3 * runs['workload']['groups'][group][3]:>12.4f} {1e3 * runs['idle']['groups'][group][3]:>12.4f}")
    cells = {name: runs[name]["groups"]["Total"][3] - runs[name]["groups"]["Macro"][3] for name in runs}
    print(f"{'standard cells':<15} {1e3 * cells['workload']:>12.4f} {1e3 * cells['idle']:>12.4f}")
    for name in runs:
        internal, switching, leakage, total = [a - b for a, b in zip(runs[name]["groups"]["Total"], runs[name]["groups"]["Macro"])]
        print(f"idle_power: {name} standard cells: internal {1e3 * internal:.4f} mW, switching {1e3 * switching:.4f} mW, "
              f"leakage {1e3 * leakage:.4f} mW")
    print(f"idle_power: runtime {time.time() - began:.0f} s")
    print()

    # VERDICT
    if cells["workload"] <= 0:
        raise CheckError("workload standard-cell power is not positive")
    ratio = cells["idle"] / cells["workload"]
    low = [name for name in runs if runs[name]["coverage"] < COVERAGE_MIN]
    basis = "estimated parasitics" if estimate else f"SPEF {os.path.basename(options.spef)}"
    summary = (f"idle {1e3 * cells['idle']:.3f} mW over workload {1e3 * cells['workload']:.3f} mW of standard cells "
               f"is {100 * ratio:.1f}% (limit {100 * LIMIT:.0f}%), typical corner, {basis}")
    if low:
        reasons = ", ".join(f"{name} {100 * runs[name]['coverage']:.1f}%" for name in low)
        print(f"FAIL idle_power coverage: pins annotated from the VCD {reasons}, under {100 * COVERAGE_MIN:.0f}%; {summary}")
        return 1
    if ratio > LIMIT:
        print(f"FAIL idle_power ratio: {summary}")
        return 1
    print(f"PASS idle_power {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL idle_power cannot run: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL idle_power cannot run: {type(error).__name__}: {error}")
        sys.exit(1)
