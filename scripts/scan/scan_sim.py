#!/usr/bin/env python3
"""Scan shift simulation of a netlist against its chain definitions."""

import argparse
import glob
import json
import os
import random
import re
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")

# Half a period of the 100 MHz shift clock, in ns
HALF_PERIOD = 5

# Clock gates are a statetable in Liberty, which Yosys cannot model
ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""
ICG_SIZES = ["x1", "x2", "x2p67DC", "x3", "x4DC", "x4", "x5", "x5p33DC", "x6p67DC", "x8DC"]
VT_SUFFIXES = ["R", "L", "SL"]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def log(message):
    print(f"scan_sim: {message}", flush=True)


def cell_models(work):
    """Behavioural models of every ASAP7 cell, made from the slow-corner Liberty."""
    path = os.path.join(work, "asap7_cells.v")
    if os.path.exists(path):
        return path
    libraries = []
    for group in ["AO", "OA", "SIMPLE", "INVBUF", "SEQ"]:
        for vt in ["RVT", "LVT", "SLVT"]:
            found = sorted(glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*")))
            if not found:
                raise SystemExit(f"scan_sim: no {group} {vt} Liberty in {LIB_DIR}")
            libraries.append(found[-1])
    commands = "; ".join(f"read_liberty -ignore_miss_func {lib}" for lib in libraries)
    log("writing cell models from Liberty")
    result = subprocess.run(["yosys", "-q", "-p", f"{commands}; write_verilog -noattr {path}.tmp"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit("scan_sim: yosys could not read the Liberty files")
    with open(f"{path}.tmp", "a") as handle:
        for size in ICG_SIZES:
            for vt in VT_SUFFIXES:
                handle.write(ICG_MODEL.format(name=f"ICG{size}_ASAP7_75t_{vt}"))
    os.replace(f"{path}.tmp", path)
    return path


def netlist_from_db(database, work, openroad):
    path = os.path.join(work, os.path.splitext(os.path.basename(database))[0] + ".v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{database}}}\nwrite_verilog {{{path}}}\n")
    log(f"writing the netlist of {database}")
    result = subprocess.run([openroad, "-exit", "-no_splash", "-threads", "2", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(path):
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit(f"scan_sim: could not write the netlist of {database}")
    return path


def module_ports(netlists, top):
    """Direction and width of each port of the top module."""
    for path in netlists:
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            continue
        ports = {}
        for direction, width, names in re.findall(
                r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                match.group(1), re.M):
            size = 1
            if width:
                high, low = re.findall(r"\d+", width)
                size = abs(int(high) - int(low)) + 1
            for name in names.split(","):
                ports[name.strip()] = (direction, size)
        return ports
    raise SystemExit(f"scan_sim: no module {top} in {netlists}")


def used_cells(netlists):
    cells = set()
    for path in netlists:
        with open(path) as handle:
            cells.update(re.findall(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[RLS]+)\s", handle.read(), re.M))
    return cells


def escape(name):
    """One level of a hierarchical reference in Verilog."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def flatten(definition, tile_definition):
    """Each chain as a list of (path, element) in shift order, path being the instance levels."""
    chains = []
    for chain in definition["chains"]:
        elements = []
        carried = False
        for element in chain["elements"]:
            if element["type"] != "tile":
                element = dict(element, inverted_input=element["inverted_input"] != carried)
                elements.append(((element["name"],), element))
                carried = False
                continue
            if tile_definition is None:
                raise SystemExit(f"scan_sim: chain {chain['index']} runs through {element['name']}: "
                                 "give --tile-chains")

            # Fold the inversions at the tile's pins into its neighbours
            inner_chain = tile_definition["chains"][element["chain"]]
            carried = carried != element["inverted_input"]
            for inner in inner_chain["elements"]:
                inner = dict(inner, inverted_input=inner["inverted_input"] != carried)
                elements.append(((element["name"], inner["name"]), inner))
                carried = False
            carried = inner_chain["output_inverted"]
        chains.append({"index": chain["index"], "scan_in": chain["scan_in"], "scan_out": chain["scan_out"],
                       "output_inverted": chain["output_inverted"] != carried, "elements": elements})
    return chains


class ChainModel:
    """Zero-delay shift of one chain, half a cycle at a time. None stands for an unknown bit."""

    def __init__(self, elements, output_inverted):
        self.stages = []
        for _, element in elements:
            if element["type"] == "flop":
                # SDFH and SDFL give QN, the complement of SI
                self.stages.append(("flop", element["edge"], element["inverted_input"], True))
            elif element["type"] == "latch":
                self.stages.append(("latch", element["edge"], element["inverted_input"], False))
            else:
                raise SystemExit(f"scan_sim: unknown element {element}")
        self.output_inverted = output_inverted
        self.values = [None] * len(self.stages)
        self.scan_in = None
        self.phase = "low"

    @staticmethod
    def flip(value, invert):
        if value is None or not invert:
            return value
        return 1 - value

    def stage_input(self, index):
        source = self.scan_in if index == 0 else self.values[index - 1]
        return self.flip(source, self.stages[index][2])

    def settle(self):
        for index, (kind, edge, _, invert_out) in enumerate(self.stages):
            if kind == "latch" and edge == self.phase:
                self.values[index] = self.flip(self.stage_input(index), invert_out)

    def edge(self, edge):
        captured = {}
        for index, (kind, stage_edge, _, invert_out) in enumerate(self.stages):
            if kind == "flop" and stage_edge == edge:
                captured[index] = self.flip(self.stage_input(index), invert_out)
        for index, value in captured.items():
            self.values[index] = value
        self.phase = "high" if edge == "rise" else "low"
        self.settle()

    def drive(self, value):
        self.scan_in = value
        self.settle()

    def output(self):
        last = self.values[-1] if self.values else self.scan_in
        return self.flip(last, self.output_inverted)


def bus_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if not match:
        return name, None
    return match.group(1), int(match.group(2))


def write_bench(work, top, ports, chains, shift_clocks, holds, cycles, check_cycle):
    in_bus = bus_bit(chains[0]["scan_in"])[0]
    out_bus = bus_bit(chains[0]["scan_out"])[0]
    in_width = ports[in_bus][1]
    out_width = ports[out_bus][1]
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    connections = []
    for name, (direction, size) in sorted(ports.items()):
        vector = f"[{size - 1}:0] " if size > 1 else ""
        if direction == "input":
            value = holds.get(name, 0)
            lines.append(f"  reg {vector}{name} = {size}'d{value};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append(f"  reg [{in_width - 1}:0] stimulus [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("  integer response;")
    lines.append("  initial begin")
    lines.append('    $readmemb("stimulus.txt", stimulus);')
    lines.append('    response = $fopen("response.txt", "w");')
    lines.append(f"    #{2 * HALF_PERIOD};")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.extend(f"      {clock} = 1'b1;" for clock in shift_clocks)
    lines.append(f"      #1 {in_bus} = stimulus[cycle];")
    lines.append(f"      #{HALF_PERIOD - 1};")
    lines.extend(f"      {clock} = 1'b0;" for clock in shift_clocks)
    lines.append(f"      #{HALF_PERIOD - 1};")
    lines.append(f'      $fwrite(response, "O %b\\n", {out_bus});')
    lines.append(f"      if (cycle == {check_cycle}) check_states;")
    lines.append("      #1;")
    lines.append("    end")
    lines.append("    $fclose(response);")
    lines.append("    $finish;")
    lines.append("  end")

    # Read back every chain element by name after the load
    lines.append("  task check_states;")
    lines.append("    begin")
    for chain in chains:
        for position, (path, element) in enumerate(chain["elements"]):
            pin = "QN" if element["type"] == "flop" else "Q"
            reference = "dut." + ".".join(escape(level) for level in path) + "." + pin
            lines.append(f'      $fwrite(response, "S {chain["index"]} {position} %b\\n", {reference});')
    lines.append("    end")
    lines.append("  endtask")
    lines.append("endmodule")
    path = os.path.join(work, "scan_tb.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path, in_width, out_width


def simulate(work, simulator, sources, threads):
    if simulator == "icarus":
        binary = os.path.join(work, "scan_tb.vvp")
        command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_tb"] + sources
        log("compiling with Icarus")
        result = subprocess.run(command, capture_output=True, text=True, cwd=work)
        if result.returncode != 0:
            sys.stderr.write(result.stdout[-5000:] + result.stderr[-5000:])
            raise SystemExit("scan_sim: Icarus could not compile the bench")
        run = ["vvp", "-n", binary]
    else:
        build = os.path.join(work, "obj_dir")
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", "scan_tb", "--Mdir", build, "-j", str(threads),
                   "-O1", "--x-initial", "unique", "--x-assign", "unique"] + sources
        log("compiling with Verilator")
        result = subprocess.run(command, capture_output=True, text=True, cwd=work)
        if result.returncode != 0:
            sys.stderr.write(result.stdout[-5000:] + result.stderr[-5000:])
            raise SystemExit("scan_sim: Verilator could not compile the bench")
        run = [os.path.join(build, "Vscan_tb")]
    log("shifting")
    result = subprocess.run(run, capture_output=True, text=True, cwd=work)
    response = os.path.join(work, "response.txt")
    if result.returncode != 0 or not os.path.exists(response):
        sys.stderr.write(result.stdout[-5000:] + result.stderr[-5000:])
        raise SystemExit("scan_sim: the simulation did not finish")
    with open(response) as handle:
        return handle.read().splitlines()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", default=[], help="gate-level Verilog (repeatable)")
    parser.add_argument("--db", action="append", default=[], help="database to write a netlist from (repeatable)")
    parser.add_argument("--top", required=True, help="top module of the netlist")
    parser.add_argument("--chains", required=True, help="chain definitions of the top")
    parser.add_argument("--tile-chains", help="chain definitions of the tile, for the top")
    parser.add_argument("--model", action="append", default=[], help="model of a macro (repeatable)")
    parser.add_argument("--work", required=True, help="folder for the bench and its results")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--shift-clock", action="append", default=[],
                        help="port that carries the shift clock (default scan_clk, else every chain clock)")
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE for an input port")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)
    netlists = [os.path.abspath(path) for path in args.netlist]
    for database in args.db:
        netlists.append(netlist_from_db(os.path.abspath(database), work, args.openroad))
    if not netlists:
        raise SystemExit("scan_sim: give --netlist or --db")
    for path in netlists + args.model:
        if not os.path.exists(path):
            raise SystemExit(f"scan_sim: no file {path}")

    with open(args.chains) as handle:
        definition = json.load(handle)
    tile_definition = None
    if args.tile_chains:
        with open(args.tile_chains) as handle:
            tile_definition = json.load(handle)
    for source in [definition, tile_definition]:
        if source and source["errors"]:
            raise SystemExit(f"scan_sim: the chain definitions hold errors: {source['errors'][:3]}")
    chains = flatten(definition, tile_definition)
    ports = module_ports(netlists, args.top)

    # Hold test mode, shift and every reset off
    holds = {"scan_mode": 1, "scan_en": 1}
    for name in ports:
        if name.endswith("rst_n") or name == "trst_n":
            holds[name] = 1
    for item in args.hold:
        name, value = item.split("=")
        holds[name] = int(value, 0)
    shift_clocks = args.shift_clock
    if not shift_clocks:
        if "scan_clk" in ports:
            shift_clocks = ["scan_clk"]
        else:
            shift_clocks = sorted({element["clock"] for chain in chains for _, element in chain["elements"]})
    for name in list(holds) + shift_clocks:
        if name not in ports:
            raise SystemExit(f"scan_sim: {args.top} has no port {name}")

    # Shift a pattern as long as the longest chain and 8 more, then unload it
    longest = max(len(chain["elements"]) for chain in chains)
    pattern_length = longest + 8
    cycles = pattern_length + longest + 2
    check_cycle = pattern_length - 1
    generator = random.Random(args.seed)
    patterns = {}
    for chain in chains:
        bits = [0, 0, 1, 1] + [generator.randint(0, 1) for _ in range(pattern_length - 4)]
        patterns[chain["index"]] = bits + [0] * (cycles - pattern_length)

    # Predict what each chain gives
    expected_out = {}
    expected_state = {}
    for chain in chains:
        model = ChainModel(chain["elements"], chain["output_inverted"])
        outputs = []
        for cycle in range(cycles):
            model.edge("rise")
            model.drive(patterns[chain["index"]][cycle])
            model.edge("fall")
            outputs.append(model.output())
            if cycle == check_cycle:
                states = list(model.values)
        expected_out[chain["index"]] = outputs
        expected_state[chain["index"]] = states

    # Build and run the bench
    cells = used_cells(netlists)
    sources = [cell_models(work)]
    stubs = sorted(cell for cell in cells if PHYSICAL_ONLY.match(cell))
    if stubs:
        stub_path = os.path.join(work, "physical_cells.v")
        with open(stub_path, "w") as handle:
            for cell in stubs:
                handle.write(f"module {cell};\nendmodule\n")
        sources.append(stub_path)
    sources += netlists + [os.path.abspath(path) for path in args.model]
    bench, in_width, out_width = write_bench(work, args.top, ports, chains, shift_clocks, holds,
                                             cycles, check_cycle)
    in_index = {chain["index"]: bus_bit(chain["scan_in"])[1] for chain in chains}
    out_index = {chain["index"]: bus_bit(chain["scan_out"])[1] for chain in chains}
    with open(os.path.join(work, "stimulus.txt"), "w") as handle:
        for cycle in range(cycles):
            word = ["0"] * in_width
            for index, bits in patterns.items():
                word[in_width - 1 - in_index[index]] = str(bits[cycle])
            handle.write("".join(word) + "\n")
    log(f"{len(chains)} chains, longest {longest} elements, {cycles} shift cycles, "
        f"shift clock on {' '.join(shift_clocks)}")
    lines = simulate(work, args.simulator, sources + [bench], args.threads)

    # Compare the unload and the loaded state with the prediction
    outputs = []
    states = {}
    for line in lines:
        fields = line.split()
        if fields[0] == "O":
            outputs.append(fields[1])
        elif fields[0] == "S":
            states[(int(fields[1]), int(fields[2]))] = fields[3]
        else:
            raise SystemExit(f"scan_sim: unparsed line in the response: {line}")
    if len(outputs) != cycles:
        raise SystemExit(f"scan_sim: {len(outputs)} of {cycles} cycles in the response")

    failures = 0
    for chain in chains:
        index = chain["index"]
        mismatches = []
        compared = 0
        for cycle, word in enumerate(outputs):
            want = expected_out[index][cycle]
            if want is None:
                continue
            got = word[out_width - 1 - out_index[index]]
            compared += 1
            if got != str(want):
                mismatches.append(f"cycle {cycle} gave {got} for {want}")
        if compared < pattern_length:
            mismatches.append(f"only {compared} of {pattern_length} pattern bits came out")
        state_errors = []
        for position, (path, element) in enumerate(chain["elements"]):
            want = expected_state[index][position]
            got = states.get((index, position))
            if want is None or got != str(want):
                state_errors.append(f"{'/'.join(path)} holds {got} for {want}")
        status = "ok" if not mismatches and not state_errors else "FAIL"
        log(f"chain {index:2d} {status}: {compared} bits out, {len(mismatches)} wrong, "
            f"{len(state_errors)} of {len(expected_state[index])} loaded cells wrong")
        for message in (mismatches[:3] + state_errors[:3]):
            log(f"  {message}")
        if status != "ok":
            failures += 1

    if failures:
        log(f"FAIL: {failures} of {len(chains)} chains")
        return 1
    log(f"PASS: {len(chains)} chains shifted {pattern_length} bits in and out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
