#!/usr/bin/env python3
"""TAP registers on the scan chains and timed on their own clock edge in every mode."""

import argparse
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
TIMING = os.path.join(HERE, "tap_timing.tcl")

failures = []


def log(message):
    print(f"tap_check: {message}", flush=True)


def check(passed, message):
    log(f"{'ok  ' if passed else 'FAIL'} {message}")
    if not passed:
        failures.append(message)


def plain(name):
    return name.replace("\\", "")


def run_timing(args, mode, sdc, corner):
    """One openroad session: the mode's SDC at one corner. Returns the parsed report."""
    os.makedirs(args.work, exist_ok=True)
    log_path = os.path.join(args.work, f"{mode}.{corner}.log")
    environment = dict(os.environ, TAP_DB=os.path.abspath(args.db), TAP_SDC=os.path.abspath(sdc),
                       TAP_CORNER=corner, TAP_TILE_VIEWS=os.path.abspath(args.tile_views),
                       TAP_SPEF=os.path.abspath(args.spef) if args.spef else "")
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    log(f"{mode} at the {corner} corner: {os.path.relpath(sdc)}")
    with open(log_path, "w") as handle:
        result = subprocess.run([args.openroad, "-exit", "-no_splash", "-threads", "1", TIMING],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment)
    with open(log_path) as handle:
        text = handle.read()
    if result.returncode != 0 or "tap_timing: done" not in text:
        check(False, f"{mode} {corner}: the timing session stopped, see {log_path}")
        return None
    report = {"registers": {}, "paths": {}}
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "register":
            report["registers"][plain(fields[1])] = {"edges": fields[2], "cell": fields[3]}
        elif fields[0] in ("into", "from"):
            report["paths"][(fields[0], plain(fields[1]), fields[2])] = fields[3:]
        elif fields[0] in ("rise_to_fall", "fall_to_rise"):
            report["paths"][(fields[0], "", fields[1])] = fields[2:]
    return report


def clock_edge(clock, edge):
    """OpenSTA names a clock that reaches the pin inverted with a prime, and its rise is the clock's fall."""
    if clock.endswith("'"):
        return clock[:-1], "fall" if edge == "rise" else "rise"
    return clock, edge


def parse_path(result):
    """Slack, launching and capturing register edges and clock edge times of one path, or None if untimed."""
    if not result or result[0] == "untimed":
        return None
    path = {"slack": float(result[0]), "Startpoint": None, "Endpoint": None, "times": []}
    for item in result[1:]:
        point = re.fullmatch(r"(Startpoint|Endpoint)=(.+)/(rise|fall)", item)
        time = re.fullmatch(r"(.+)/(rise|fall)@([-0-9.]+)", item)
        if point:
            path[point.group(1)] = clock_edge(point.group(2), point.group(3))
        elif time:
            path["times"].append((*clock_edge(time.group(1), time.group(2)), float(time.group(3))))
    return path


def check_timing(mode, corner, report, falling_names):
    label = f"{mode} {corner}"
    registers = report["registers"]
    untimed = sorted(name for name, entry in registers.items() if entry["edges"] == "none")
    check(not untimed, f"{label}: {len(registers)} TAP registers, every one on a clock edge"
          + (f"; no clock at {untimed[:4]}" if untimed else ""))
    falling = sorted(name for name, entry in registers.items() if "fall" in entry["edges"])
    check(falling == falling_names, f"{label}: {len(falling)} TAP registers on the falling edge"
          + ("" if falling == falling_names else f", not the {len(falling_names)} of the functional mode: "
             f"{sorted(set(falling) ^ set(falling_names))[:4]}"))

    # Every falling-edge register captures and launches on the falling edge
    worst = {"setup": None, "hold": None}
    for (kind, name, check_type), result in sorted(report["paths"].items()):
        if kind not in ("into", "from"):
            continue
        path = parse_path(result)
        if path is None and kind == "into" and name.endswith("/SI") and check_type == "hold" \
                and mode in ("func", "mbist"):
            # The functional modes cut hold between the core clock and TCK, which are asynchronous there, so a
            # scan input behind the core clock's lockup latch has no hold check; the test modes time it
            log(f"     {label}: {kind} {name} {check_type} untimed here; the scan input is timed in shift")
            continue
        if path is None:
            check(False, f"{label}: {kind} {name} {check_type} is untimed")
            continue
        register = path["Endpoint"] if kind == "into" else path["Startpoint"]
        if register is None or register[1] != "fall":
            check(False, f"{label}: {kind} {name} {check_type} is timed as {register or 'no register'}")
        if worst[check_type] is None or path["slack"] < worst[check_type][0]:
            worst[check_type] = (path["slack"], f"{kind} {name}")
    for check_type, entry in worst.items():
        if entry is None:
            check(False, f"{label}: no {check_type} path at any falling-edge TAP register")
            continue
        check(entry[0] >= 0, f"{label}: worst {check_type} slack at the falling-edge TAP registers "
              f"{entry[0]:.1f} ps ({entry[1]})")

    # Paths between the rising-edge and falling-edge registers get half a period
    for direction in ("rise_to_fall", "fall_to_rise"):
        for check_type in ("setup", "hold"):
            path = parse_path(report["paths"].get((direction, "", check_type)))
            if path is None:
                check(False, f"{label}: {direction} {check_type} is untimed")
                continue
            launch, capture = path["Startpoint"], path["Endpoint"]
            wanted = tuple(direction.split("_to_"))
            right_edges = (launch is not None and capture is not None and launch[0] == capture[0]
                           and (launch[1], capture[1]) == wanted)
            span = ""
            if len(path["times"]) >= 2:
                span = f", clock edges at {path['times'][0][2]:.0f} and {path['times'][-1][2]:.0f} ps"
            check(right_edges and path["slack"] >= 0,
                  f"{label}: {direction.replace('_to_', ' to ')} {check_type} from {'/'.join(launch or ('-',))} "
                  f"to {'/'.join(capture or ('-',))}{span}, slack {path['slack']:.1f} ps")


def check_chains(chains_path, falling_names, rising_names):
    with open(chains_path) as handle:
        definition = json.load(handle)
    positions = {}
    for chain in definition["chains"]:
        for position, element in enumerate(chain["elements"]):
            if element["type"] in ("flop", "latch"):
                positions[plain(element["name"])] = (chain["index"], position)
    unscanned = {plain(entry["name"]): entry["cell"] for entry in definition["unscanned"]}

    on = [name for name in rising_names if name in positions]
    log(f"     {len(on)} of {len(rising_names)} rising-edge TAP registers on the chains")
    for name in falling_names:
        if name not in positions:
            # The BIST select and start registers take trst_n as an asynchronous clear, and the kit
            # has no scan flop with one, so they alone may stand off the chains, as such a flop
            cell = unscanned.get(name, "")
            if cell.startswith("DFFASR"):
                check(True, f"falling-edge TAP register {name} is off the chains as {cell}, "
                      "a flop with an asynchronous clear")
                continue
            reason = f"off the chains as {cell}" if cell else "on no chain"
            check(False, f"falling-edge TAP register {name} is {reason}")
            continue
        index, position = positions[name]
        elements = definition["chains"][index]["elements"]
        element = elements[position]
        behind = "no rising-edge flop of its clock ahead of it"
        for earlier in range(position - 1, -1, -1):
            other = elements[earlier]
            if other["type"] == "latch":
                behind = f"behind lockup {other['name']}"
                break
            if other["type"] == "flop" and other["clock"] == element["clock"] and other["edge"] == "rise":
                behind = f"behind rising-edge {other['name']} without a lockup"
                break
        check("without" not in behind and element["edge"] == "fall",
              f"falling-edge TAP register {name}: chain {index} element {position}, {element['edge']} edge of "
              f"{element['clock']}, {behind}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="placed or routed database of the top")
    parser.add_argument("--chains", help="the top's chain definitions (write_chains.py); without them the chains "
                        "are not checked and the run fails")
    parser.add_argument("--constraints", required=True, help="folder of the mode SDC files")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture", "mbist"])
    parser.add_argument("--sdc", action="append", default=[], help="MODE=PATH, an SDC in place of a mode's own")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--tile-views", required=True, help="folder of the tile's Liberty views")
    parser.add_argument("--spef", help="parasitics of a routed database")
    parser.add_argument("--work", required=True)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    sdcs = {mode: os.path.join(args.constraints, f"{mode}.sdc") for mode in args.modes}
    for item in args.sdc:
        mode, path = item.split("=", 1)
        sdcs[mode] = path

    # Time the modes, the functional one first: its falling-edge registers are the reference
    reports = {}
    for mode in args.modes:
        for corner in args.corners:
            reports[(mode, corner)] = run_timing(args, mode, sdcs[mode], corner)
    reference = reports.get((args.modes[0], args.corners[0]))
    if reference is None:
        log("FAIL: no timing of the reference mode")
        return 1
    registers = reference["registers"]
    falling_names = sorted(name for name, entry in registers.items() if entry["edges"] == "fall")
    rising_names = sorted(name for name, entry in registers.items() if entry["edges"] == "rise")
    log(f"{args.modes[0]}: {len(registers)} TAP registers, {len(falling_names)} on the falling edge: "
        f"{', '.join(falling_names)}")
    check(len(falling_names) > 0, f"{args.modes[0]} times falling-edge TAP registers")

    for (mode, corner), report in reports.items():
        if report is not None:
            check_timing(mode, corner, report, falling_names)

    if args.chains:
        check_chains(args.chains, falling_names, rising_names)
    else:
        check(False, "no chain definitions given, so the chains were not checked")

    if failures:
        log(f"FAIL: {len(failures)} checks")
        return 1
    log("PASS: the falling-edge TAP registers are on the chains and timed on the falling edge in every mode")
    return 0


if __name__ == "__main__":
    sys.exit(main())
