#!/usr/bin/env python3
"""Scan chain definitions traced from a placed or routed database."""

import argparse
import json
import os
import subprocess
import sys
import tempfile

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
UTIL = os.path.join(REPO, "flow", "scan", "scan_util.tcl")

# Lengths may differ by this fraction of the shortest chain
BALANCE = 0.02

# Latch phase that holds data across each capturing edge
LOCKUP_PHASE = {"rise": "low", "fall": "high"}


def trace(database, openroad, work):
    trace_path = os.path.join(work, "scan_trace.tsv")
    script_path = os.path.join(work, "scan_trace.tcl")
    with open(script_path, "w") as script:
        script.write(f"read_db {{{database}}}\n")
        script.write(f"source {{{UTIL}}}\n")
        script.write("set block [ord::get_db_block]\n")
        script.write("puts \"design [$block getName]\"\n")
        script.write(f"scan::write_trace $block {{{trace_path}}}\n")
    result = subprocess.run(
        [openroad, "-exit", "-no_splash", "-threads", "2", script_path],
        capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(trace_path):
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit(f"write_chains: tracing {database} failed")
    design = None
    for line in result.stdout.splitlines():
        if line.startswith("design "):
            design = line.split(" ", 1)[1]
    with open(trace_path) as handle:
        return design, [line.rstrip("\n").split("\t") for line in handle if line.strip()]


def build(rows, tile_chains):
    chains = []
    unscanned = []
    errors = []
    for row in rows:
        tag = row[0]
        if tag == "chain":
            chains.append({"index": int(row[1]), "scan_in": row[2], "scan_out": None,
                           "flops": 0, "lockups": 0, "elements": []})
        elif tag in ("flop", "latch"):
            _, name, cell, clock, edge, inverted = row
            chains[-1]["elements"].append({"type": tag, "name": name, "cell": cell, "clock": clock,
                                           "edge": edge, "inverted_input": inverted == "1"})
        elif tag == "tile":
            _, name, cell, tile_chain, inverted = row
            chains[-1]["elements"].append({"type": "tile", "name": name, "cell": cell,
                                           "chain": int(tile_chain), "inverted_input": inverted == "1"})
        elif tag == "end":
            chains[-1]["scan_out"] = row[1]
            chains[-1]["output_inverted"] = row[2] == "1"
        elif tag == "unscanned":
            unscanned.append({"name": row[1], "cell": row[2]})
        elif tag == "error":
            errors.append(row[1])
        else:
            errors.append(f"unparsed trace line: {row}")

    for chain in chains:
        expected_out = f"scan_out[{chain['index']}]"
        if chain["scan_out"] is None:
            continue
        if chain["scan_out"] != expected_out:
            errors.append(f"chain {chain['index']} leaves on {chain['scan_out']}, not {expected_out}")
        for element in chain["elements"]:
            if element["type"] == "flop":
                chain["flops"] += 1
            elif element["type"] == "latch":
                chain["lockups"] += 1
            elif element["type"] == "tile":
                if tile_chains is None:
                    errors.append(f"chain {chain['index']} runs through {element['name']}: give --tile-chains")
                    continue
                inner = tile_chains["chains"][element["chain"]]
                element["flops"] = inner["flops"]
                chain["flops"] += inner["flops"]
                chain["lockups"] += inner["lockups"]
    return chains, unscanned, errors


def expand(chain, tile_chains):
    """Sequential elements in shift order, each with the clock tree it hangs on."""
    for element in chain["elements"]:
        if element["type"] == "tile":
            for inner in tile_chains["chains"][element["chain"]]["elements"]:
                yield dict(inner, tree=f"{element['name']}/{inner['clock']}",
                           name=f"{element['name']}/{inner['name']}")
        else:
            yield dict(element, tree=element["clock"])


def check(chains, tile_chains, has_tiles, errors):
    for chain in chains:
        if chain["scan_out"] is None:
            continue
        label = f"chain {chain['index']}"
        if chain["flops"] == 0:
            errors.append(f"{label} holds no flop")
        elements = list(expand(chain, tile_chains)) if (tile_chains or not has_tiles) else []

        # Need a lockup at every change of clock tree, open in the phase that suits the capture
        launch = None
        latch = None
        for element in elements:
            if element["type"] == "latch":
                if latch is not None:
                    errors.append(f"{label}: two lockups in a row at {element['name']}")
                latch = element
                continue
            if launch is not None:
                crossing = launch["tree"] != element["tree"]
                if crossing and latch is None:
                    errors.append(f"{label}: {launch['name']} ({launch['tree']}) feeds "
                                  f"{element['name']} ({element['tree']}) without a lockup")
                if latch is not None:
                    if latch["tree"] != launch["tree"]:
                        errors.append(f"{label}: lockup {latch['name']} is not on the clock of {launch['name']}")
                    if latch["edge"] != LOCKUP_PHASE[element["edge"]]:
                        errors.append(f"{label}: lockup {latch['name']} is open {latch['edge']} "
                                      f"ahead of a {element['edge']} edge at {element['name']}")
            launch = element
            latch = None

        # Close a tile's chain with a lockup, since the top clocks the next flop on its own tree
        if not has_tiles and elements and elements[-1]["type"] != "latch":
            errors.append(f"{label} does not end on a lockup latch")

    lengths = [chain["flops"] for chain in chains if chain["flops"]]
    if lengths and max(lengths) > (1 + BALANCE) * min(lengths):
        errors.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {BALANCE:.0%}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="database to trace (.odb)")
    parser.add_argument("--out", required=True, help="chain definitions to write (.json)")
    parser.add_argument("--tile-chains", help="the tile's chain definitions, for the top")
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    if not os.path.exists(args.db):
        raise SystemExit(f"write_chains: no database {args.db}")
    tile_chains = None
    if args.tile_chains:
        with open(args.tile_chains) as handle:
            tile_chains = json.load(handle)

    print(f"write_chains: tracing {args.db}", flush=True)
    out_dir = os.path.dirname(os.path.abspath(args.out))
    os.makedirs(out_dir, exist_ok=True)
    with tempfile.TemporaryDirectory(dir=out_dir) as work:
        design, rows = trace(os.path.abspath(args.db), args.openroad, work)

    chains, unscanned, errors = build(rows, tile_chains)
    has_tiles = any(element["type"] == "tile" for chain in chains for element in chain["elements"])
    check(chains, tile_chains, has_tiles, errors)
    if not chains:
        errors.append("no scan_in ports")

    lengths = [chain["flops"] for chain in chains]
    summary = {
        "chains": len(chains),
        "flops": sum(lengths),
        "shortest": min(lengths, default=0),
        "longest": max(lengths, default=0),
        "lockups": sum(chain["lockups"] for chain in chains),
        "unscanned": len(unscanned),
    }
    definition = {
        "generator": "scripts/scan/write_chains.py",
        "design": design,
        "database": os.path.relpath(os.path.abspath(args.db), REPO),
        "tile_chains": os.path.relpath(os.path.abspath(args.tile_chains), REPO) if args.tile_chains else None,
        "summary": summary,
        "errors": errors,
        "chains": chains,
        "unscanned": unscanned,
    }
    with open(args.out, "w") as handle:
        json.dump(definition, handle, indent=1)
        handle.write("\n")

    for chain in chains:
        print(f"write_chains: chain {chain['index']:2d} {chain['flops']:6d} flops "
              f"{chain['lockups']:3d} lockups", flush=True)
    print(f"write_chains: {summary['chains']} chains, {summary['flops']} flops, "
          f"{summary['shortest']} to {summary['longest']} a chain, {summary['lockups']} lockups, "
          f"{summary['unscanned']} registers off the chains")
    for error in errors:
        print(f"write_chains: ERROR {error}")
    print(f"write_chains: wrote {args.out}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
