#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402

KEY = "eco_scan_order"


def finish(passed, message):
    print(f"{'PASS' if passed else 'FAIL'} {KEY} {message}")
    sys.exit(0 if passed else 1)


# CHAINS
# The chains are traced by the scan-shift check's own reader, through
# buffers, inverters and delay cells, so hold cells on a link do not count
# as a change of order.
def chains(path, config, pins):
    if not os.path.isfile(path):
        raise scan_shift.CheckError(f"no netlist {path}")
    netlist = scan_shift.Netlist(path, "pds_top", pins)
    kinds = {cell: scan_shift.cell_kind(master, pins) for cell, master in netlist.cells.items()}
    traced, faults, scan_flops = scan_shift.trace(netlist, kinds, scan_shift.expected_domains(config))
    if faults:
        raise scan_shift.CheckError(f"{path}: {faults[0]} ({len(faults)} faults)")
    if not scan_flops:
        raise scan_shift.CheckError(f"{path}: no scan flip-flop")
    return traced


def edited(path, edit, work):
    os.makedirs(work, exist_ok=True)
    target = os.path.join(work, "pds_eco_case.v")
    with open(target, "w") as file:
        subprocess.run(["sed", "-f", edit, path], stdout=file, check=True)
    result = subprocess.run(["diff", path, target], capture_output=True, text=True)
    changed = sum(1 for line in result.stdout.splitlines() if line.startswith(">"))
    print(f"case: {edit} changed {changed} lines of {path}")
    if changed == 0:
        raise scan_shift.CheckError(f"{edit} changed nothing")
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--case")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    try:
        eco_path = edited(args.eco, args.case, args.work) if args.case else args.eco
        pins = scan_shift.cell_pins()
        base = chains(args.base, args.config, pins)
        eco = chains(eco_path, args.config, pins)
        print(f"{'chain':>5} {'base':>6} {'ECO':>6} {'buffers':>7} {'ECO':>5}  first difference")
        faults = []
        for before, after in zip(base, eco):
            first = next((index for index, (old, new) in enumerate(zip(before["flops"], after["flops"]))
                          if old != new), None)
            if first is None and len(before["flops"]) != len(after["flops"]):
                first = min(len(before["flops"]), len(after["flops"]))
            if first is None and before["inverted"] != after["inverted"]:
                faults.append(f"chain {before['index']} polarity changed")
            note = "-"
            if first is not None:
                old = before["flops"][first] if first < len(before["flops"]) else "end"
                new = after["flops"][first] if first < len(after["flops"]) else "end"
                note = f"position {first}: {old} in the base, {new} in the ECO"
                faults.append(f"chain {before['index']} order differs at {note}")
            print(f"{before['index']:>5} {len(before['flops']):>6} {len(after['flops']):>6} "
                  f"{before['buffers']:>7} {after['buffers']:>5}  {note}")
        if len(base) != len(eco):
            faults.append(f"{len(base)} chains in the base, {len(eco)} in the ECO")
        if faults:
            for fault in faults:
                print(f"fault: {fault}")
            finish(False, f"{faults[0]} ({len(faults)} faults)")
        flops = sum(len(chain["flops"]) for chain in eco)
        finish(True, f"{len(eco)} chains, {flops} flip-flops in the base's order")
    except scan_shift.CheckError as error:
        finish(False, str(error))
    except (OSError, ValueError, IndexError, KeyError, subprocess.CalledProcessError) as error:
        finish(False, f"cannot run: {type(error).__name__} {error}")


if __name__ == "__main__":
    main()
