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

# Test clock of the specification, and the share of its period that the test constraints give the tester
SCAN_PERIOD_NS = 10.0
TESTER_SHARE = 0.3

# Clock muxes that put the test clock on each domain of the top
CLOCK_MUXES = {"u_core_clock_mux": "core_clk", "u_ring_clock_mux": "ring_clk", "u_tap_clock_mux": "tck"}


# Record the clocks that the protocol names: each macro's clock pins and each clock mux's inputs
CLOCK_TRACE = r"""
set clocks [open {%s} w]
foreach inst [$block getInsts] {
  set name [scan::plain_name $inst]
  if { [[$inst getMaster] isBlock] } {
    foreach pin {core_clk ring_clk} {
      set iterm [$inst findITerm $pin]
      if { $iterm == "NULL" } {
        continue
      }
      if { [catch { scan::clock_domain $iterm } domain] } {
        puts $clocks [join [list error $domain] "\t"]
      } else {
        puts $clocks [join [list macro_clock $name $pin {*}$domain] "\t"]
      }
    }
  } elseif { [regexp {^(.*clock_mux)\.u_mux$} $name -> mux] } {
    set line [list clock_mux $mux]
    foreach pin {A1 B1 B2} {
      set ports {}
      foreach entry [lsort -unique [scan::clock_ports [[scan::pin $inst $pin] getNet] 0 0]] {
        lappend ports [join $entry :]
      }
      lappend line "$pin=[join $ports ,]"
    }
    puts $clocks [join $line "\t"]
  }
}
close $clocks
"""


def trace(database, openroad, work):
    trace_path = os.path.join(work, "scan_trace.tsv")
    clocks_path = os.path.join(work, "scan_clocks.tsv")
    script_path = os.path.join(work, "scan_trace.tcl")
    with open(script_path, "w") as script:
        script.write(f"read_db {{{database}}}\n")
        script.write(f"source {{{UTIL}}}\n")
        script.write("set block [ord::get_db_block]\n")
        script.write("puts \"design [$block getName]\"\n")
        script.write(f"scan::write_trace $block {{{trace_path}}}\n")
        script.write(CLOCK_TRACE % clocks_path)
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
    rows = []
    for path in (trace_path, clocks_path):
        with open(path) as handle:
            rows += [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    return design, rows


def build(rows, tile_chains):
    chains = []
    unscanned = []
    errors = []
    clocks = {"macro_clocks": [], "clock_muxes": []}
    for row in rows:
        tag = row[0]
        if tag == "macro_clock":
            _, name, pin, port, inverted = row
            clocks["macro_clocks"].append({"name": name, "pin": pin, "port": port, "inverted": inverted == "1"})
        elif tag == "clock_mux":
            mux = {"name": row[1]}
            for field in row[2:]:
                pin, _, ports = field.partition("=")
                mux[pin] = [{"port": port, "inverted": inverted == "1"}
                            for port, _, inverted in (item.partition(":") for item in ports.split(",") if item)]
            clocks["clock_muxes"].append(mux)
        elif tag == "chain":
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
    return chains, unscanned, errors, clocks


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


def check_clocks(clocks, has_tiles, errors):
    """Each clock mux of the top passes scan_clk while scan_mode is 1, and nothing else has one."""
    found = {mux["name"]: mux for mux in clocks["clock_muxes"]}
    expected = CLOCK_MUXES if has_tiles else {}
    for name in sorted(set(found) - set(expected)):
        errors.append(f"unexpected clock mux {name}")
    for name, port in expected.items():
        mux = found.get(name)
        if mux is None:
            errors.append(f"no clock mux {name}")
            continue
        wanted = {"A1": port, "B1": "scan_clk", "B2": "scan_mode"}
        for pin, source in wanted.items():
            if mux.get(pin) != [{"port": source, "inverted": False}]:
                errors.append(f"{name} pin {pin} is driven from {mux.get(pin)}, not {source}")
    for clock in clocks["macro_clocks"]:
        if clock["inverted"]:
            errors.append(f"{clock['name']}/{clock['pin']} takes an inverted {clock['port']}")


def element_rows(chain, tile_chains, macro_clocks):
    """Cells of a chain in shift order: kind, scan input pin, domain clock, edge or open phase, inverting path."""
    for element in chain["elements"]:
        if element["type"] == "tile":
            for inner in tile_chains["chains"][element["chain"]]["elements"]:
                domain = macro_clocks.get((element["name"], inner["clock"]), f"{element['name']}/{inner['clock']}")
                yield (f"{element['name']}/{inner['name']}", inner, domain)
        else:
            yield (element["name"], element, element["clock"])


def write_list(path, definition, tile_chains, level_clock):
    """Plain chain list: one line a cell, in the order that shift moves data from scan_in to scan_out."""
    macro_clocks = {(clock["name"], clock["pin"]): clock["port"] for clock in definition["clocks"]["macro_clocks"]}
    summary = definition["summary"]
    lines = [
        f"# Scan chains of {definition['design']}",
        f"# Traced from {definition['database']} by scripts/scan/write_chains.py.",
        "# Columns: position from scan_in, kind, scan input pin, domain clock, active edge (a lockup latch:",
        "# the clock level it is open at), and 'invert' where the path into the pin inverts. Scan flops drive",
        "# the chain from QN and lockup latches from Q.",
        f"# In shift and capture every domain clock carries {level_clock}.",
        f"design {definition['design']}",
        f"chains {summary['chains']} flops {summary['flops']} lockups {summary['lockups']}",
        "",
    ]
    for chain in definition["chains"]:
        lines.append(f"chain {chain['index']} scan_in {chain['scan_in']} scan_out {chain['scan_out']} "
                     f"flops {chain['flops']} lockups {chain['lockups']}")
        position = 0
        for name, element, domain in element_rows(chain, tile_chains, macro_clocks):
            position += 1
            kind = "flop" if element["type"] == "flop" else "lockup"
            pin = "SI" if kind == "flop" else "D"
            polarity = "invert" if element["inverted_input"] else "-"
            lines.append(f"  {position} {kind} {name}/{pin} {domain} {element['edge']} {polarity}")
        polarity = "invert" if chain.get("output_inverted") else "-"
        lines.append(f"end chain {chain['index']} output {polarity}")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def count_edges(definition, tile_chains):
    counts = {}
    for chain in definition["chains"]:
        for _, element, _ in element_rows(chain, tile_chains, {}):
            key = (element["type"], element["edge"])
            counts[key] = counts.get(key, 0) + 1
    return counts


def write_protocol(path, definition, tile_chains, list_name):
    """Test protocol: what is held, how the clocks are selected and how shift and capture run."""
    summary = definition["summary"]
    design = definition["design"]
    top = any(mux for mux in definition["clocks"]["clock_muxes"])
    counts = count_edges(definition, tile_chains)
    period = SCAN_PERIOD_NS
    window = TESTER_SHARE * period
    text = [f"Scan test protocol of {design}", "",
            "Written by scripts/scan/write_chains.py from",
            f"{definition['database']}. The chains, cell by cell, are in {list_name}.", "", "Chains", ""]
    lengths = (f"{summary['longest']}" if summary["shortest"] == summary["longest"]
               else f"{summary['shortest']} to {summary['longest']}")
    text.append(f"  {summary['chains']} chains from scan_in[k] to scan_out[k], {lengths} flops each, "
                f"{summary['flops']} flops and")
    text.append(f"  {summary['lockups']} lockup latches in all.")
    if top:
        text.append("  Chain k runs through chain (k mod 4) of tile k/4 (g_link[k/4].u_tile) and then through a")
        text.append("  segment of the top.")
    else:
        text.append("  Each chain ends on a lockup latch, so the next cell may sit on another clock tree.")
    text.append(f"  {counts.get(('flop', 'rise'), 0)} flops capture on the rising edge and "
                f"{counts.get(('flop', 'fall'), 0)} on the falling edge; lockup latches are open while the clock")
    text.append("  is low before a rising-edge cell and high before a falling-edge one.")
    text += ["", "Test clock", ""]
    if top:
        text.append(f"  scan_clk, {period:g} ns period, rising edge at 0 and falling edge at {period / 2:g} ns.")
        text.append("  While scan_mode is 1 these clock muxes pass scan_clk instead of the functional clock:")
        for mux in sorted(definition["clocks"]["clock_muxes"], key=lambda item: item["name"]):
            functional = ", ".join(item["port"] for item in mux["A1"])
            text.append(f"    {mux['name']:<18} {functional} replaced by scan_clk, select scan_mode")
        tile_pins = sorted({f"{clock['pin']} from {clock['port']}" for clock in definition["clocks"]["macro_clocks"]})
        text.append(f"  Each tile takes its clock pins from the top's trees ({', '.join(tile_pins)}),")
        text.append("  so scan_clk reaches every tile as well. Hold core_clk, ring_clk and tck at 0.")
    else:
        text.append(f"  The scan clock, {period:g} ns period, on both core_clk and ring_clk with the same waveform,")
        text.append(f"  rising edge at 0 and falling edge at {period / 2:g} ns. At the top it comes from scan_clk")
        text.append("  through the top's core and ring clock muxes.")
    text += ["", "Held for the whole test", ""]
    if top:
        text.append("  scan_mode = 1   selects scan_clk in the clock muxes and lets the reset pins drive the logic")
        text.append("                  directly, bypassing the reset synchronisers")
    else:
        text.append("  scan_mode = 1   lets the reset pins drive the logic directly, bypassing the reset")
        text.append("                  synchronisers")
    if top:
        text.append("  trst_n = 0      keeps the TAP in Test-Logic-Reset with IDCODE loaded and the BIST select off,")
        text.append("                  so the retry memories stay on their functional inputs; the TAP controller")
        text.append("                  is not on the chains, nor are the BIST select and start registers, which")
        text.append("                  trst_n clears; its falling-edge instruction register is, with its output")
        text.append("                  held at IDCODE while trst_n is 0")
    text += ["", "Shift", ""]
    text.append("  scan_en = 1, core_rst_n = 1 and ring_rst_n = 1. Each scan clock cycle moves every chain by one")
    text.append(f"  cell, so {summary['longest']} cycles load or unload the longest chain. The clock gates")
    text.append("  (ICGx1_ASAP7_75t_R) take scan_en as their test enable and pass the clock.")
    text.append(f"  Drive scan_in[k] and the other inputs at most {window:g} ns after a rising edge and strobe")
    text.append(f"  scan_out[k] in the last {window:g} ns before the next one. The test constraints count these")
    text.append("  edges at the registers, from the one nearest the mean clock arrival, which the SDC files name.")
    text += ["", "Capture", ""]
    text.append("  scan_en = 0 for the capture cycle. core_rst_n and ring_rst_n are then ordinary inputs, acting as")
    text.append("  synchronous resets through the bypass; hold them at 1 unless a pattern tests the reset.")
    text += ["", "Not scanned", ""]
    text.append(f"  {summary['unscanned']} registers, the synchronisers' stages" +
                (" and the TAP's reset flops," if top else ",") + ' are listed as "unscanned" in the JSON')
    text.append("  definitions beside this file. ATPG sees their outputs as unknown.")
    if top:
        text.append("  The 32 retry memories (fakeregfile_64x64) are not scanned either: their outputs are unknown")
        text.append("  to ATPG, and memory BIST through the TAP tests them.")
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="database to trace (.odb)")
    parser.add_argument("--out", required=True, help="chain definitions to write (.json)")
    parser.add_argument("--tile-chains", help="the tile's chain definitions, for the top")
    parser.add_argument("--list", help="plain chain list to write, for ATPG")
    parser.add_argument("--protocol", help="test protocol text to write")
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

    chains, unscanned, errors, clocks = build(rows, tile_chains)
    has_tiles = any(element["type"] == "tile" for chain in chains for element in chain["elements"])
    check(chains, tile_chains, has_tiles, errors)
    check_clocks(clocks, has_tiles, errors)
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
        "clocks": clocks,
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
    if errors:
        return 1

    # Write the ATPG views only from a clean trace
    level_clock = "scan_clk" if has_tiles else "the scan clock"
    if args.list:
        write_list(args.list, definition, tile_chains, level_clock)
        print(f"write_chains: wrote {args.list}")
    if args.protocol:
        write_protocol(args.protocol, definition, tile_chains, os.path.basename(args.list or args.out))
        print(f"write_chains: wrote {args.protocol}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
