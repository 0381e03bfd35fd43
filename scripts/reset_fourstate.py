#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

from views import views
from scan_shift import CELL_MODELS, CELL_PRIMITIVES, KIT, SRAM_MODELS, CheckError, cell_models

KEY = "reset_fourstate"
CONTROLS = ["pix_out_valid", "pix_out_sof", "pix_out_eol", "pix_out_eof",
            "apb_pready", "apb_pslverr", "apb_prdata"]
UNPACKED_PARAMETER = "sorry: unpacked array parameters are not supported yet"


def finish(passed, message):
    print(f"{'PASS' if passed else 'FAIL'} {KEY} {message}")
    sys.exit(0 if passed else 1)


def run(command, log_path, timeout, cwd=None):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log_path}")
    with open(log_path) as log:
        return result.returncode, log.read().splitlines()


# SETTINGS FROM THE SPECIFICATION
def reset_lengths(spec):
    with open(spec) as file:
        text = file.read()
    match = re.search(r"\(([\d.]+)\s+ns\s+for\s+pix_rst_n,\s+([\d.]+)\s+ns\s+for\s+apb_presetn\)", text)
    if not match:
        raise CheckError(f"no minimum reset lengths found in {spec}")
    return float(match.group(1)), float(match.group(2))


def clock_periods(design):
    periods = {clock["port"]: float(clock["period_ns"]) for clock in design["clocks"]}
    if "pix_clk" not in periods or "apb_pclk" not in periods:
        raise CheckError("design.json lacks the pix_clk or apb_pclk period")
    return periods["pix_clk"], periods["apb_pclk"]


# RTL
def rtl_sources(args, design):
    files = list(design["files"])
    if not args.patch:
        return files
    copy = os.path.join(args.work, "source")
    shutil.rmtree(copy, ignore_errors=True)
    for path in files:
        os.makedirs(os.path.join(copy, os.path.dirname(path)), exist_ok=True)
        shutil.copy(path, os.path.join(copy, path))
    code, lines = run(["patch", "-p1", "--forward", "-i", os.path.abspath(args.patch)],
                      os.path.join(args.work, "patch.log"), 60, cwd=copy)
    if code != 0:
        raise CheckError(f"patch {args.patch} does not apply: {lines[-1] if lines else ''}")
    return [os.path.join(copy, path) for path in files]


# Icarus 13 stops at unpacked array localparams. The RTL is then elaborated by
# the same read_slang that synthesis uses and written back as Verilog without
# any mapping, which keeps its registers and resets but turns if/else into
# muxes, so an unknown condition gives x where the RTL would take the else
# branch. That is pessimistic for this check, never optimistic.
def rtl_models(args, sources):
    plain = [CELL_MODELS, CELL_PRIMITIVES] + SRAM_MODELS
    binary = os.path.join(args.work, "rtl.vvp")
    code, lines = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "pds_reset_tb", "-o", binary, args.testbench] + sources + plain,
                      os.path.join(args.work, "rtl_compile.log"), args.timeout)
    if code == 0:
        return binary, "rtl"
    errors = [line for line in lines if ("error" in line.lower() or "sorry" in line)
              and "ifnone with an edge-sensitive path" not in line]
    blocking = [line for line in errors if UNPACKED_PARAMETER not in line]
    places = [line.split(": sorry")[0] for line in errors if UNPACKED_PARAMETER in line]
    if blocking or not places:
        raise CheckError(f"iverilog cannot read the RTL: {(blocking or errors or ['no message'])[0]}")
    print(f"iverilog: '{UNPACKED_PARAMETER}' at {', '.join(places)}")

    named = views()
    liberty = named["cell_lib_slow"]
    macro = named["macro_lib_slow"]
    elaborated = os.path.join(args.work, "rtl_elaborated.v")
    script = (f"read_liberty -lib {liberty}; read_liberty -lib {macro}; "
              f"read_slang -top pds_top {' '.join(sources)}; "
              f"hierarchy -check -top pds_top; proc; opt_clean; write_verilog -noattr {elaborated}")
    code, lines = run(["yosys", "-q", "-p", script], os.path.join(args.work, "rtl_elaborate.log"), args.timeout)
    if code != 0:
        raise CheckError(f"yosys cannot elaborate the RTL: {lines[-1] if lines else ''}")
    code, lines = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "pds_reset_tb", "-o", binary,
                       args.testbench, elaborated] + plain,
                      os.path.join(args.work, "rtl_elaborated_compile.log"), args.timeout)
    if code != 0:
        raise CheckError(f"iverilog cannot read the elaborated RTL, see {args.work}/rtl_elaborated_compile.log")
    return binary, "rtl elaborated by read_slang"


def netlist_models(args, netlist):
    if not os.path.isfile(netlist):
        raise CheckError(f"no netlist {netlist}")
    binary = os.path.join(args.work, "netlist.vvp")
    models = cell_models(os.path.join(args.work, "cells"), args.clock_to_q)
    code, lines = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "pds_reset_tb", "-o", binary,
                       args.testbench, netlist] + models,
                      os.path.join(args.work, "netlist_compile.log"), args.timeout)
    if code != 0:
        errors = [line for line in lines if "error" in line.lower()]
        raise CheckError(f"iverilog cannot read {netlist}: {errors[0] if errors else 'see log'}")
    return binary, os.path.basename(netlist)


# SIMULATION
def simulate(args, binary, label, settings):
    log_path = os.path.join(args.work, f"{label.split()[0].replace('.', '_')}_simulation.log")
    code, lines = run(["vvp", "-n", binary] + settings, log_path, args.timeout)
    if code != 0:
        raise CheckError(f"vvp exited with {code} on {label}, see {log_path}")
    if "reset fourstate done" not in lines:
        raise CheckError(f"simulation of {label} ended without its summary, see {log_path}")
    faults = []
    seen = set()
    for line in lines:
        match = re.match(r"control (\w+) unknown (\d+) first (-?[\d.]+)", line)
        if match:
            seen.add(match.group(1))
            if int(match.group(2)):
                faults.append(f"{match.group(1)} unknown from {float(match.group(3)):.3f} ns "
                              f"({match.group(2)} samples, {label})")
        match = re.match(r"read (\w+) pready (\S) slverr (\S) data (\S+)", line)
        if match:
            print(f"  {label}: {line}")
            if match.group(2) != "1":
                faults.append(f"read of 0x{match.group(1)} got no pready ({label})")
        if line.startswith("samples"):
            print(f"  {label}: {line}")
    missing = [name for name in CONTROLS if name not in seen]
    if missing:
        faults.append(f"no result for {', '.join(missing)} ({label})")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl", action="store_true")
    parser.add_argument("--patch")
    parser.add_argument("--netlist")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--spec", default="doc/interface.rst")
    parser.add_argument("--testbench", default="tb/pds_reset_tb.sv")
    parser.add_argument("--clock-to-q", type=float, default=0.1)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    start = time.time()

    try:
        if not args.rtl and not args.netlist:
            raise CheckError("nothing to simulate, give --rtl or --netlist")
        os.makedirs(args.work, exist_ok=True)
        with open(args.design) as file:
            design = json.load(file)
        pix_reset, apb_reset = reset_lengths(args.spec)
        pix_period, apb_period = clock_periods(design)
        settings = [f"+pix_period={pix_period}", f"+apb_period={apb_period}",
                    f"+pix_reset={pix_reset}", f"+apb_reset={apb_reset}"]
        print(f"resets low for {pix_reset} ns (pix_rst_n) and {apb_reset} ns (apb_presetn), "
              f"clocks {pix_period} ns and {apb_period} ns")

        faults = []
        runs = []
        if args.rtl:
            binary, label = rtl_models(args, rtl_sources(args, design))
            faults += simulate(args, binary, label, settings)
            runs.append(label)
        if args.netlist:
            binary, label = netlist_models(args, args.netlist)
            faults += simulate(args, binary, label, settings)
            runs.append(label)
        for fault in faults:
            print(f"fault: {fault}")
        if faults:
            finish(False, f"{faults[0]} ({len(faults)} faults)")
        finish(True, f"{len(CONTROLS)} control outputs known from reset on, {' and '.join(runs)}, "
                     f"{time.time() - start:.0f} s")
    except CheckError as error:
        finish(False, str(error))
    except (OSError, ValueError, KeyError) as error:
        finish(False, f"cannot run: {type(error).__name__} {error}")


if __name__ == "__main__":
    main()
