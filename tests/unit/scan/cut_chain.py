#!/usr/bin/env python3
"""Scan simulation on a good netlist, a cut chain and a reordered chain."""

import argparse
import json
import os
import re
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
SCAN_SIM = os.path.join(REPO, "scripts", "scan", "scan_sim.py")
sys.path.insert(0, os.path.dirname(SCAN_SIM))
import scan_sim  # noqa: E402


def log(message):
    print(f"cut_chain: {message}", flush=True)


def instance_span(text, name):
    """Start and end of an instance statement in the netlist."""
    match = re.search(r"\s" + re.escape(scan_sim.escape(name)) + r"\s*\(", text)
    if not match:
        raise SystemExit(f"cut_chain: no instance {name} in the netlist")
    end = text.index(");", match.end())
    return match.start(), end


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        raise SystemExit(f"cut_chain: {name} has no pin {pin}")
    return match.group(1).strip()


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    statement = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", text[start:end], count=1)
    return text[:start] + statement + text[end:]


def run(label, netlist, args, work):
    command = [sys.executable, SCAN_SIM, "--netlist", netlist, "--top", args.top, "--chains", args.chains,
               "--work", work, "--simulator", args.simulator]
    if args.tile_chains:
        command += ["--tile-chains", args.tile_chains]
    for path in args.tile_netlist + args.model:
        command += ["--model", path]
    log(f"{label}: {' '.join(os.path.relpath(part) if os.path.exists(part) else part for part in command[1:])}")
    result = subprocess.run(command, capture_output=True, text=True)
    for line in result.stdout.splitlines():
        if "FAIL" in line or "PASS" in line or "ERROR" in line:
            log(f"  {line}")
    if result.returncode not in (0, 1):
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="gate-level Verilog of the level under test")
    parser.add_argument("--db", help="database to write that netlist from")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--tile-chains")
    parser.add_argument("--tile-netlist", action="append", default=[])
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    netlist = args.netlist
    if args.db:
        netlist = scan_sim.netlist_from_db(os.path.abspath(args.db), os.path.abspath(args.work), "openroad")
    if not netlist or not os.path.exists(netlist):
        raise SystemExit("cut_chain: give --netlist or --db")
    with open(netlist) as handle:
        text = handle.read()
    with open(args.chains) as handle:
        definition = json.load(handle)

    # Pick four flops in a row of the level itself, each feeding the next directly
    picked = None
    for chain in definition["chains"]:
        elements = chain["elements"]
        for position in range(len(elements) // 2, len(elements) - 3):
            run_of_four = elements[position:position + 4]
            if any(element["type"] != "flop" for element in run_of_four):
                continue
            names = [element["name"] for element in run_of_four]
            outputs = [pin_net(text, name, "QN") for name in names]
            inputs = [pin_net(text, name, "SI") for name in names]
            if outputs[0] == inputs[1] and outputs[1] == inputs[2] and outputs[2] == inputs[3]:
                picked = (chain["index"], names, inputs)
                break
        if picked:
            break
    if not picked:
        raise SystemExit("cut_chain: no four directly stitched flops in a row")
    index, names, inputs = picked
    log(f"chain {index}: {' '.join(names)}")

    failures = 0
    if run("good netlist", netlist, args, os.path.join(args.work, "good")) != 0:
        log("FAIL: the good netlist does not shift")
        failures += 1

    # Tie one scan input low in a copy of the netlist
    cut_path = os.path.join(args.work, "cut.v")
    with open(cut_path, "w") as handle:
        handle.write(set_pin(text, names[1], "SI", "1'b0"))
    if run(f"cut at {names[1]}/SI", cut_path, args, os.path.join(args.work, "cut")) != 1:
        log("FAIL: the cut chain was not found")
        failures += 1

    # Swap the middle two flops, so the shift out is unchanged and only their contents differ
    swapped = set_pin(text, names[2], "SI", inputs[1])
    swapped = set_pin(swapped, names[1], "SI", inputs[3])
    swapped = set_pin(swapped, names[3], "SI", inputs[2])
    swap_path = os.path.join(args.work, "reordered.v")
    with open(swap_path, "w") as handle:
        handle.write(swapped)
    if run(f"{names[1]} swapped with {names[2]}", swap_path, args, os.path.join(args.work, "reordered")) != 1:
        log("FAIL: the reordered chain was not found")
        failures += 1

    if failures:
        log(f"FAIL: {failures} of 3 cases")
        return 1
    log("PASS: the good netlist shifts, the cut and the reordered chains fail")
    return 0


if __name__ == "__main__":
    sys.exit(main())
