# Scan chain check

import argparse
import os
import re
import sys

# The odb module exists only in OpenROAD's Python, so run this file with openroad -python -exit -no_splash
import odb

CHAINS = {"irl_tile": 4, "irl_edge": 32}
TILES = 8
BALANCE = 0.02

# Strips of the die's width allowed in one hop, beyond its height
HOP_STRIPS = 2

SYNC_FIRST = re.compile(r"(^|[./])stage1([$\[]|_reg|$)")
TEST_PORTS = {"scan_clk", "scan_mode", "scan_en"}

# Port that opens an AND gate on a chain
GATE_PORT = "scan_mode"

failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def load_block(path):
    if not os.path.isfile(path):
        return None
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        return None
    return db.getChip().getBlock()


def kind(master):
    if master.isBlock():
        return "block"
    name = master.getName()
    for pattern, label in ((r"^SDF[HL]x", "flop"), (r"^D[HL]Lx", "latch"), (r"^(BUF|HB)", "buffer"),
                           (r"^(INV|CKINV)", "inverter"), (r"^ICG", "gate"), (r"^AND2x", "and")):
        if re.match(pattern, name):
            return label
    return "other"


def pin(inst, name):
    iterm = inst.findITerm(name)
    if iterm is None:
        raise ValueError(f"{inst.getName()} has no pin {name}")
    return iterm


def bterm_xy(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    return None


def inst_xy(inst):
    if not inst.isPlaced():
        return None
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def iterm_xy(iterm):
    found, x, y = iterm.getAvgXY()
    return (x, y) if found and iterm.getInst().isPlaced() else inst_xy(iterm.getInst())


class Tracer:
    """Follow chains and clock trees of one block."""

    def __init__(self, block):
        self.block = block
        self.clock_memo = {}
        self.gate_memo = {}
        self.gates = {}

    def driver(self, net):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    def source(self, net):
        """Port or cell that drives a net through buffers and inverters, and whether the path inverts."""
        inverted = False
        for _ in range(64):
            driver = self.driver(net) if net is not None else None
            if driver is None:
                return None, "an undriven net", inverted
            if isinstance(driver, odb.dbBTerm):
                return driver.getName(), f"port {driver.getName()}", inverted
            inst = driver.getInst()
            if kind(inst.getMaster()) not in ("buffer", "inverter"):
                return None, f"{inst.getName()} ({inst.getMaster().getName()})", inverted
            inverted ^= kind(inst.getMaster()) == "inverter"
            net = pin(inst, "A").getNet()
        return None, "a loop of buffers", inverted

    def gate_loads(self, inst, entry):
        """Chain inputs beyond an AND gate. A gate with any is on a chain, and scan_mode must open it."""
        key = inst.getId()
        if key not in self.gate_memo:
            # Mark the gate before the search, so that a loop back to it ends
            self.gate_memo[key] = []
            self.gate_memo[key] = self.loads(pin(inst, "Y").getNet())
        beyond = self.gate_memo[key]
        if beyond:
            others = [iterm for iterm in inst.getITerms()
                      if iterm.isInputSignal() and iterm.getMTerm().getName() != entry]
            port, where, inverted = self.source(others[0].getNet()) if len(others) == 1 else (None, "no pin", False)
            opened = port == GATE_PORT and not inverted
            self.gates[inst.getName()] = opened
            if not opened:
                raise ValueError(f"{inst.getName()} gates the chain with {'inverted ' if inverted else ''}{where}, "
                                 f"not {GATE_PORT}")
        return beyond

    def clock_ports(self, net, depth):
        """Ports that reach a net backwards through the clock network."""
        if net is None or depth > 64:
            return set()
        key = net.getId()
        if key in self.clock_memo:
            return self.clock_memo[key]
        self.clock_memo[key] = set()
        driver = self.driver(net)
        found = set()
        if isinstance(driver, odb.dbBTerm):
            found = {driver.getName()}
        elif driver is not None:
            inst = driver.getInst()
            role = kind(inst.getMaster())
            if role in ("buffer", "inverter"):
                found = self.clock_ports(pin(inst, "A").getNet(), depth + 1)
            elif role == "gate":
                found = self.clock_ports(pin(inst, "CLK").getNet(), depth + 1)
            else:
                for iterm in inst.getITerms():
                    if iterm.isInputSignal():
                        found |= self.clock_ports(iterm.getNet(), depth + 1)
        self.clock_memo[key] = found
        return found

    def domain(self, inst):
        ports = self.clock_ports(pin(inst, "CLK").getNet(), 0) - TEST_PORTS
        if len(ports) != 1:
            raise ValueError(f"clock of {inst.getName()} traces to {sorted(ports) or 'no port'}")
        return ports.pop()

    def loads(self, net):
        """Chain inputs reached forwards from a net through buffers, inverters and AND gates."""
        found = []
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net.getId() in seen:
                continue
            seen.add(net.getId())
            for bterm in net.getBTerms():
                if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                    found.append(bterm)
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                role = kind(inst.getMaster())
                name = iterm.getMTerm().getName()
                if role in ("buffer", "inverter"):
                    stack.append(pin(inst, "Y").getNet())
                elif role == "and":
                    found.extend(self.gate_loads(inst, name))
                elif (role, name) in (("flop", "SI"), ("latch", "D")):
                    found.append(iterm)
                elif role == "block" and name.startswith("scan_in"):
                    found.append(iterm)
        return found

    def trace(self, scan_in):
        """Elements of the chain from one scan input, and its output port."""
        elements = []
        net = scan_in.getNet()
        visited = set()
        while True:
            loads = self.loads(net) if net is not None else []
            if len(loads) != 1:
                names = [load.getName() if isinstance(load, odb.dbBTerm)
                         else f"{load.getInst().getName()}/{load.getMTerm().getName()}" for load in loads]
                raise ValueError(f"{scan_in.getName()} reaches {len(loads)} chain inputs after "
                                 f"{len(elements)} elements: {names[:4]}")
            load = loads[0]
            if isinstance(load, odb.dbBTerm):
                return elements, load
            inst = load.getInst()
            if inst.getId() in visited:
                raise ValueError(f"{scan_in.getName()} meets {inst.getName()} twice")
            visited.add(inst.getId())
            role = kind(inst.getMaster())
            if role == "block":
                chain = int(re.search(r"\[(\d+)\]", load.getMTerm().getName()).group(1))
                exit_pin = pin(inst, f"scan_out[{chain}]")
                elements.append({"type": "tile", "inst": inst, "name": inst.getName(), "chain": chain,
                                 "entry": iterm_xy(load), "exit": iterm_xy(exit_pin)})
                net = exit_pin.getNet()
            else:
                xy = inst_xy(inst)
                elements.append({"type": role, "name": inst.getName(), "domain": self.domain(inst),
                                 "entry": xy, "exit": xy})
                net = pin(inst, "QN" if role == "flop" else "Q").getNet()


def scan_ports(block, base):
    ports = []
    while block.findBTerm(f"{base}[{len(ports)}]") is not None:
        ports.append(block.findBTerm(f"{base}[{len(ports)}]"))
    return ports


def trace_all(block, label):
    """Chains of a block in scan_in order, with any fault found on the way, and the gates passed."""
    tracer = Tracer(block)
    chains = []
    for index, scan_in in enumerate(scan_ports(block, "scan_in")):
        try:
            elements, scan_out = tracer.trace(scan_in)
        except ValueError as error:
            check(f"chains:trace_{label}_{index}", False, str(error))
            continue
        chains.append({"index": index, "scan_in": scan_in, "scan_out": scan_out, "elements": elements})
    return chains, list(tracer.gates.items())


def flops(chain, tile_chains):
    count = sum(1 for element in chain["elements"] if element["type"] == "flop")
    for element in chain["elements"]:
        if element["type"] == "tile":
            count += tile_chains.get(element["chain"], {}).get("flops", 0)
    return count


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--level", required=True, choices=sorted(CHAINS))
parser.add_argument("--tile-odb", help="the tile's database, whose chains the top runs through")
args = parser.parse_args()

# Load the level and, at the top, the tile
print(f"Checking scan chains of {args.level} in {args.odb}", flush=True)
block = load_block(args.odb)
if block is None:
    check("chains:read", False, f"{args.odb} is missing or holds no design")
    sys.exit(1)
check("chains:level", block.getName() == args.level, f"design {block.getName()}")
dbu = block.getDbUnitsPerMicron()

tile_chains = {}
if args.level == "irl_edge":
    tile_block = load_block(args.tile_odb) if args.tile_odb else None
    if tile_block is None:
        check("chains:tile", False, f"the tile's database is needed and {args.tile_odb or 'none'} was read")
        sys.exit(1)
    tile_traced, _ = trace_all(tile_block, "tile")
    for chain in tile_traced:
        elements = chain["elements"]
        tile_chains[chain["index"]] = {
            "flops": flops(chain, {}),
            "first": elements[0]["type"] if elements else None,
            "last": elements[-1]["type"] if elements else None}
    check("chains:tile", len(tile_chains) == CHAINS["irl_tile"],
          f"{len(tile_chains)} chains traced in {args.tile_odb}, "
          f"{sorted(chain['flops'] for chain in tile_chains.values())} flops")

# Trace every chain
scan_in_count = len(scan_ports(block, "scan_in"))
scan_out_count = len(scan_ports(block, "scan_out"))
chains, gates = trace_all(block, args.level)
expected = CHAINS[args.level]
check("chains:count", scan_in_count == scan_out_count == len(chains) == expected,
      f"{len(chains)} chains traced from {scan_in_count} scan_in to {scan_out_count} scan_out ports, "
      f"{expected} expected")
ends = [chain for chain in chains if chain["scan_out"].getName() != f"scan_out[{chain['index']}]"]
check("chains:ends", not ends, "every scan_in[i] reaches scan_out[i]" if not ends else
      f"{len(ends)} chains leave elsewhere, e.g. scan_in[{ends[0]['index']}] on {ends[0]['scan_out'].getName()}")
closed = [name for name, opened in gates if not opened]
check("chains:gates", not closed, f"{len(gates)} AND gates on the chains, each opened by {GATE_PORT}" if not closed
      else f"{len(closed)} AND gates opened by another signal, e.g. {closed[:3]}")
if not chains:
    print(f"FAIL {args.level}: no chain could be traced", flush=True)
    sys.exit(1)

# Match every top chain to its tile chain
if args.level == "irl_edge":
    tile_insts = sorted({element["inst"].getId(): element["inst"] for chain in chains
                         for element in chain["elements"] if element["type"] == "tile"}.values(),
                        key=lambda inst: inst.getBBox().xMin())
    order = {inst.getId(): position for position, inst in enumerate(tile_insts)}
    wrong = []
    for chain in chains:
        crossings = [element for element in chain["elements"] if element["type"] == "tile"]
        if len(crossings) != 1:
            wrong.append(f"chain {chain['index']} passes {len(crossings)} tiles")
            continue
        tile = crossings[0]
        if tile["chain"] not in tile_chains:
            wrong.append(f"chain {chain['index']} enters untraced tile chain {tile['chain']}")
        elif (order[tile["inst"].getId()], tile["chain"]) != (chain["index"] // 4, chain["index"] % 4):
            wrong.append(f"chain {chain['index']} runs through chain {tile['chain']} of tile "
                         f"{order[tile['inst'].getId()]}")
    check("chains:tiles", len(tile_insts) == TILES and not wrong,
          f"{len(tile_insts)} tiles, chain k through chain k mod 4 of tile k / 4" if not wrong
          else f"{len(wrong)} chains off, e.g. {wrong[:3]}")

# Put every scan flop of the level on a chain, and some on each top chain
on_chains = sum(1 for chain in chains for element in chain["elements"] if element["type"] == "flop")
scan_flops = sum(1 for inst in block.getInsts() if kind(inst.getMaster()) == "flop")
check("chains:stitched", on_chains == scan_flops and scan_flops > 0,
      f"{on_chains} of {scan_flops} scan flops of this level on the chains")
# Drive every scan flop's enable from scan_en, through buffers only
#
# The functional, capture and BIST modes hold scan_en at 0 and cut the scan
# flops' SI checks (constraints/irl_edge/func.sdc, test.tcl), since a scan
# flop takes SI only while SE is high. That holds only if each SE pin follows
# the port.
enable_tracer = Tracer(block)
off = []
for inst in block.getInsts():
    if kind(inst.getMaster()) != "flop":
        continue
    port, where, inverted = enable_tracer.source(pin(inst, "SE").getNet())
    if port != "scan_en" or inverted:
        off.append(f"{inst.getName()} SE from {'inverted ' if inverted else ''}{where}")
check("chains:enables", scan_flops > 0 and not off,
      f"the SE pins of all {scan_flops} scan flops follow scan_en through buffers" if not off
      else f"{len(off)} scan flops' SE pins do not follow scan_en, e.g. {off[:3]}")

if args.level == "irl_edge":
    bare = [chain["index"] for chain in chains
            if not any(element["type"] == "flop" for element in chain["elements"])]
    check("chains:segments", not bare, "every chain has a top segment" if not bare
          else f"no top flop on {len(bare)} of the chains, e.g. chain {bare[0]}")

# Compare lengths
lengths = {chain["index"]: flops(chain, tile_chains) for chain in chains}
shortest = min(lengths.values())
longest = max(lengths.values())
spread = (longest - shortest) / shortest if shortest else float("inf")
check("chains:balance", shortest > 0 and spread <= BALANCE,
      f"{shortest} to {longest} flops a chain, spread {100 * spread:.2f}% (at most {100 * BALANCE:.0f}%)")

# Require a lockup at every change of domain and at every tile crossing
missing = []
for chain in chains:
    elements = chain["elements"]
    launch = None
    latched = False
    for position, element in enumerate(elements):
        if element["type"] == "latch":
            if launch is not None and element["domain"] != launch["domain"]:
                missing.append(f"chain {chain['index']}: lockup {element['name']} not on the launching "
                               f"clock {launch['domain']}")
            latched = True
        elif element["type"] == "flop":
            if launch is not None and launch["domain"] != element["domain"] and not latched:
                missing.append(f"chain {chain['index']}: {launch['domain']} to {element['domain']} "
                               f"at {element['name']}")
            launch = element
            latched = False
        else:
            tile = tile_chains.get(element["chain"], {})
            if launch is not None and not latched and tile.get("first") != "latch":
                missing.append(f"chain {chain['index']}: top to {element['name']} unlatched")
            following = elements[position + 1] if position + 1 < len(elements) else None
            if following is not None and tile.get("last") != "latch" and following["type"] != "latch":
                missing.append(f"chain {chain['index']}: {element['name']} to top unlatched")
            launch = None
            latched = False
    if args.level == "irl_tile" and (not elements or elements[-1]["type"] != "latch"):
        missing.append(f"chain {chain['index']}: no lockup before {chain['scan_out'].getName()}")
lockups = sum(1 for chain in chains for element in chain["elements"] if element["type"] == "latch")
check("chains:lockups", not missing, f"a lockup at every crossing, {lockups} at this level" if not missing
      else f"{len(missing)} crossings without a lockup, e.g. {missing[:3]}")

# Keep synchroniser first stages off the chain ends
last_flops = {}
for chain in chains:
    on_chain = [element for element in chain["elements"] if element["type"] == "flop"]
    if on_chain:
        last_flops[chain["index"]] = on_chain[-1]["name"]
bad_ends = [f"chain {index} on {name}" for index, name in last_flops.items() if SYNC_FIRST.search(name)]
check("chains:sync_ends", not bad_ends, f"{len(last_flops)} chains end clear of synchroniser first stages"
      if not bad_ends else f"{bad_ends[:3]}")

# Measure hops along each chain
# The stitcher gives each chain one of as many strips of the die, side by side, each as tall
# as the die. A hop inside a strip is at most the die's height and the strip's width. Allow two
# mean strip widths, since strips of equal flop counts are wider where flops are sparse and a
# chain's ports may lie beside its strip. An unordered chain crosses the die and exceeds this.
die = block.getDieArea()
bound = (die.dy() + HOP_STRIPS * die.dx() / expected) / dbu
hops = []
unmeasured = []
for chain in chains:
    here = bterm_xy(chain["scan_in"])
    previous = chain["scan_in"].getName()
    stops = [(element["entry"], element["exit"], element["name"]) for element in chain["elements"]]
    end = bterm_xy(chain["scan_out"])
    for entry, leave, name in stops + [(end, end, chain["scan_out"].getName())]:
        if here is None or entry is None:
            unmeasured.append(f"{previous} to {name}")
        else:
            hops.append(((abs(entry[0] - here[0]) + abs(entry[1] - here[1])) / dbu, f"{previous} to {name}"))
        here = leave
        previous = name
check("chains:placed", not unmeasured, f"{len(hops)} hops between placed objects" if not unmeasured
      else f"{len(unmeasured)} hops from or to an unplaced object, e.g. {unmeasured[:3]}")
if hops:
    total = sum(hop for hop, _ in hops)
    longest, where = max(hops)
    median = sorted(hop for hop, _ in hops)[len(hops) // 2]
    check("chains:hops", longest <= bound,
          f"chain wire {total:.0f} um, median hop {median:.2f} um, longest {longest:.1f} um ({where}), "
          f"bound {bound:.1f} um")

print(f"{'FAIL' if failures else 'PASS'} scan_chains {args.level}: {len(chains)} chains, "
      f"{len(failures)} checks failed", flush=True)
sys.exit(1 if failures else 0)
