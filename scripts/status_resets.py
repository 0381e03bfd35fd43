#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import sys
import time

from reset_fourstate import clock_periods, reset_lengths, rtl_sources, run
from scan_shift import CELL_MODELS, CELL_PRIMITIVES, SRAM_MODELS, CheckError

KEY = "status_resets"
TOP = "status_resets_tb"
JOBS = 4


def finish(passed, message):
    print(f"{'PASS' if passed else 'FAIL'} {KEY} {message}")
    sys.exit(0 if passed else 1)


# STATUS ASSERTION
# The check exists to evaluate this assertion, so a source without it fails
# rather than passing on the bench's own checks alone.
def status_assertion(sources):
    regs = [path for path in sources if os.path.basename(path) == "pds_regs.sv"]
    if not regs:
        raise CheckError("no pds_regs.sv among the RTL files")
    with open(regs[0]) as file:
        text = file.read()
    for match in re.finditer(r"\bassert\s*\(", text):
        if "status_hold" in text[match.end():match.end() + 400].split(";")[0]:
            return regs[0], text[:match.start()].count("\n") + 1
    raise CheckError(f"{regs[0]} has no assertion on status_hold")


# BUILD
def build(args, sources):
    if not shutil.which("verilator"):
        raise CheckError("verilator not found on PATH")
    models = [CELL_MODELS, CELL_PRIMITIVES] + SRAM_MODELS
    missing = [path for path in models if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"kit model {missing[0]} is missing")
    objects = os.path.join(args.work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    # SPECIFYIGN is the kit's timing checks and ZERODLY the bench's delays
    # from real settings; any other warning stops the build.
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(JOBS),
               "-Wno-SPECIFYIGN", "-Wno-ZERODLY", "--top-module", TOP,
               "-Mdir", objects, "-o", TOP, args.testbench] + sources + models
    log_path = os.path.join(args.work, "build.log")
    code, lines = run(command, log_path, args.timeout)
    binary = os.path.join(objects, TOP)
    if code != 0 or not os.path.isfile(binary):
        errors = [line for line in lines if line.startswith("%Error")]
        raise CheckError(f"verilator build failed: {(errors or ['see ' + log_path])[0]}")
    return binary


# SIMULATION
def simulate(args, binary, settings, assertion):
    log_path = os.path.join(args.work, "simulation.log")
    code, lines = run([binary] + settings, log_path, args.timeout)
    when = "before the first round"
    for line in lines:
        match = re.match(r"round (\d+) ", line)
        if match:
            when = f"in round {match.group(1)} of {args.rounds}"
        match = re.search(r"%Error: (\S+?):(\d+): Assertion failed in ([\w.]+)", line)
        if match:
            where = f"{os.path.basename(match.group(1))}:{match.group(2)}"
            if os.path.basename(match.group(1)) == os.path.basename(assertion[0]) \
                    and int(match.group(2)) == assertion[1]:
                raise CheckError(f"status assertion fired {when} ({where}, {match.group(3)}, seed {args.seed})")
            raise CheckError(f"assertion at {where} fired {when} ({match.group(3)}, seed {args.seed})")
        match = re.match(r"status resets failure at ([\d.]+) ns: (.*)", line)
        if match:
            raise CheckError(f"{match.group(2)}, {when} at {match.group(1)} ns, seed {args.seed}")
    passed = f"STATUS RESETS PASS {args.rounds} rounds"
    if code != 0 or passed not in lines:
        raise CheckError(f"simulation ended with code {code} and without '{passed}', see {log_path}")
    summary = next((line for line in lines if line.startswith("reads ")), "")
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch")
    parser.add_argument("--rounds", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--spec", default="doc/interface.rst")
    parser.add_argument("--testbench", default="tests/status_resets_tb.sv")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()
    start = time.time()

    try:
        if args.rounds < 1 or not 0 < args.seed < 2 ** 31:
            raise CheckError("--rounds must be at least 1 and --seed from 1 to 2**31 - 1")
        os.makedirs(args.work, exist_ok=True)
        with open(args.design) as file:
            design = json.load(file)
        pix_reset, apb_reset = reset_lengths(args.spec)
        pix_period, apb_period = clock_periods(design)
        sources = rtl_sources(args, design)
        assertion = status_assertion(sources)
        binary = build(args, sources)
        built = time.time()

        # Every flop starts random, so that an unreset value reaching STATUS
        # cannot hide behind a zero.
        settings = [f"+pix_period={pix_period}", f"+apb_period={apb_period}",
                    f"+pix_reset={pix_reset}", f"+apb_reset={apb_reset}",
                    f"+rounds={args.rounds}", f"+seed={args.seed}",
                    "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
        summary = simulate(args, binary, settings, assertion)
        print(f"{summary}, build {built - start:.0f} s, run {time.time() - built:.1f} s")
        finish(True, f"{args.rounds} rounds, status assertion held, seed {args.seed}, "
                     f"{time.time() - start:.0f} s")
    except CheckError as error:
        finish(False, str(error))
    except (OSError, ValueError, KeyError) as error:
        finish(False, f"cannot run: {type(error).__name__} {error}")


if __name__ == "__main__":
    main()
