#!/usr/bin/env python3
"""Scan simulation on a good netlist, a cut chain and a reordered chain."""

import argparse
import json
import os
import re
import subprocess
import sys

# Runs of four to look at when no name is given
RUNS = 16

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
    """Shift one netlist: pass, fail (the simulation found a wrong bit) or error (it could not run)."""
    command = [sys.executable, SCAN_SIM, "--netlist", netlist, "--top", args.top, "--chains", args.chains,
               "--work", work, "--simulator", args.simulator]
    if args.tile_chains:
        command += ["--tile-chains", args.tile_chains]
    for path in args.tile_netlist:
        command += ["--netlist", path]
    for path in args.model:
        command += ["--model", path]
    log(f"{label}: {' '.join(os.path.relpath(part) if os.path.exists(part) else part for part in command[1:])}")
    result = subprocess.run(command, capture_output=True, text=True)
    for line in result.stdout.splitlines():
        if "FAIL" in line or "PASS" in line or "ERROR" in line:
            log(f"  {line}")
    if result.returncode == 0 and "scan_sim: PASS" in result.stdout:
        return "pass"
    if result.returncode == 1 and "scan_sim: FAIL" in result.stdout:
        return "fail"
    sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
    log(f"  {label}: the simulation did not run to a verdict")
    return "error"


def swap_pair(runs, definition, tile_chains, response):
    """First run whose middle two flops held different bits after the good netlist's load."""
    if not os.path.exists(response):
        return None
    tile_definition = None
    if tile_chains:
        with open(tile_chains) as handle:
            tile_definition = json.load(handle)
    positions = {}
    for chain in scan_sim.flatten(definition, tile_definition):
        for position, (path, _) in enumerate(chain["elements"]):
            if len(path) == 1:
                positions[path[0]] = (chain["index"], position)
    loaded = {}
    with open(response) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "S":
                loaded[(int(fields[1]), int(fields[2]))] = fields[3]
    for _, index, names, inputs in runs:
        bits = [loaded.get(positions.get(name)) for name in names[1:3]]
        if None not in bits and bits[0] != bits[1]:
            return index, names, inputs
    return None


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
    parser.add_argument("--near", help="pick the four flops around one whose name starts with this")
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

    # Find runs of four flops of the level itself, each feeding the next directly.
    # Near a given name, runs whose middle two hold a falling-edge flop come first.
    runs = []
    for chain in definition["chains"]:
        elements = chain["elements"]
        first = 0 if args.near else len(elements) // 2
        for position in range(first, len(elements) - 3):
            run_of_four = elements[position:position + 4]
            if any(element["type"] != "flop" for element in run_of_four):
                continue
            names = [element["name"] for element in run_of_four]
            if args.near and not any(name.startswith(args.near) for name in names[1:3]):
                continue
            outputs = [pin_net(text, name, "QN") for name in names]
            inputs = [pin_net(text, name, "SI") for name in names]
            if outputs[0] == inputs[1] and outputs[1] == inputs[2] and outputs[2] == inputs[3]:
                falling = any(element["edge"] == "fall" for element in run_of_four[1:3])
                runs.append((not falling, chain["index"], names, inputs))
            if not args.near and len(runs) == RUNS:
                break
        if runs and not args.near:
            break
    if not runs:
        raise SystemExit("cut_chain: no four directly stitched flops in a row"
                         + (f" around {args.near}" if args.near else ""))
    runs.sort(key=lambda run_of_four: run_of_four[0])
    _, index, names, inputs = runs[0]
    log(f"chain {index}: {' '.join(names)}")

    failures = 0
    good_work = os.path.join(args.work, "good")
    if run("good netlist", netlist, args, good_work) != "pass":
        log("FAIL: the good netlist does not shift")
        failures += 1

    # Tie one scan input low in a copy of the netlist
    cut_path = os.path.join(args.work, "cut.v")
    with open(cut_path, "w") as handle:
        handle.write(set_pin(text, names[1], "SI", "1'b0"))
    if run(f"cut at {names[1]}/SI", cut_path, args, os.path.join(args.work, "cut")) != "fail":
        log("FAIL: the cut chain was not found")
        failures += 1

    # Swap the middle two flops of a run whose loaded bits differ, so the shift
    # out is unchanged and only their contents differ
    pair = swap_pair(runs, definition, args.tile_chains, os.path.join(good_work, "response.txt"))
    if pair is None:
        log("FAIL: no run of four with two different bits in the middle after the load")
        return 1
    index, names, inputs = pair
    swapped = set_pin(text, names[2], "SI", inputs[1])
    swapped = set_pin(swapped, names[1], "SI", inputs[3])
    swapped = set_pin(swapped, names[3], "SI", inputs[2])
    swap_path = os.path.join(args.work, "reordered.v")
    with open(swap_path, "w") as handle:
        handle.write(swapped)
    if run(f"chain {index}: {names[1]} swapped with {names[2]}", swap_path, args,
           os.path.join(args.work, "reordered")) != "fail":
        log("FAIL: the reordered chain was not found")
        failures += 1

    if failures:
        log(f"FAIL: {failures} of 3 cases")
        return 1
    log("PASS: the good netlist shifts, the cut and the reordered chains fail")
    return 0


if __name__ == "__main__":
    sys.exit(main())
