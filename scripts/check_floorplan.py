# Floorplan check of a placed level
#
# Run in OpenROAD's Python: openroad -python -exit scripts/check_floorplan.py ARGS

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan"))

import common  # noqa: E402
import odb  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=["irl_tile", "irl_edge"])
parser.add_argument("--odb", required=True, help="placed database")
parser.add_argument("--synth", required=True, help="synthesized database of the same level")
parser.add_argument("--config", required=True, help="the level's flow settings")
args = parser.parse_args()

ASPECT = 1.5
UTILIZATION = 0.52
SCAN_GROWTH = 0.12
SLVT_LIMIT_PCT = 25.0
CHANNEL_MAX = 10.0
# Tiles may stand a few rows off the seam edge, so that every seam net has a wire
SEAM_GAP_MAX = 2.0
SEAM_FLOP_REACH = 6.0
TILE_LAYERS = ("M2", "M6")
EDGE_LAYERS = ("M2", "M7")

failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def settings(path):
    """Plain assignments of the level's config.mk."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def um(value):
    return common.to_um(block, value)


def box_um(box):
    return (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))


def pin_of(bterm):
    """Centre, layer and side of a placed port."""
    boxes = [shape for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
    if not boxes:
        return None
    shape = boxes[0]
    x = um((shape.xMin() + shape.xMax()) // 2)
    y = um((shape.yMin() + shape.yMax()) // 2)
    sides = {"west": um(shape.xMin()) - die[0], "east": die[2] - um(shape.xMax()),
             "south": um(shape.yMin()) - die[1], "north": die[3] - um(shape.yMax())}
    side = min(sides, key=sides.get)
    return {"x": x, "y": y, "layer": shape.getTechLayer().getName(), "side": side,
            "on_edge": sides[side] < 1e-3}


def signal_ports():
    ports = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        ports[bterm.getName()] = pin_of(bterm)
    return ports


def expect_side(ports, pattern, side, label):
    names = [name for name in ports if re.match(pattern, name)]
    wrong = [name for name in names
             if ports[name] is None or ports[name]["side"] != side or not ports[name]["on_edge"]]
    check(f"pins:{label}", bool(names) and not wrong,
          f"{len(names)} on the {side} edge" if not wrong and names
          else f"{len(wrong)} of {len(names)} off the {side} edge, e.g. {wrong[:3]}")


def check_layers(limits):
    config = settings(args.config)
    low, high = limits
    check("layers:flow", config.get("MIN_ROUTING_LAYER") == low and config.get("MAX_ROUTING_LAYER") == high,
          f"MIN_ROUTING_LAYER {config.get('MIN_ROUTING_LAYER')}, "
          f"MAX_ROUTING_LAYER {config.get('MAX_ROUTING_LAYER')}, expected {low} to {high}")
    top = tech.findLayer(high).getRoutingLevel()
    above = [name for name, pin in signal_ports().items()
             if pin is None or tech.findLayer(pin["layer"]).getRoutingLevel() > top]
    check("layers:pins", not above, f"every signal pin on {high} or below" if not above
          else f"{len(above)} pins above {high}, e.g. {above[:3]}")


def supply_layers(net_name):
    net = block.findNet(net_name)
    layers = set()
    if net is None:
        return layers
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia():
                layers.add(wire.getTechLayer().getName())
    return layers


def check_supplies():
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                net = iterm.getNet()
                if net is None or net.getSigType() != iterm.getSigType():
                    loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check("supplies", not loose, "every supply pin on VDD or VSS" if not loose
          else f"{len(loose)} supply pins unconnected, e.g. {loose[:3]}")


def check_vt():
    stats = common.cell_statistics(block)
    slvt = stats["slvt_pct"]
    check("slvt", slvt <= SLVT_LIMIT_PCT, f"{stats['by_vt'].get('SLVT', 0)} of {stats['cells']} "
          f"cells SLVT ({slvt:.1f}%, at most {SLVT_LIMIT_PCT:.0f}%)")


def check_utilization():
    _, synth_block = common.load_block(args.synth)
    synth_area = common.cell_statistics(synth_block)["area_um2"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    planned = synth_area * (1 + SCAN_GROWTH) / core_area
    check("utilization:outline", abs(planned - UTILIZATION) <= 0.01,
          f"synthesis area {synth_area:.0f} um2 with {100 * SCAN_GROWTH:.0f}% for scan fills "
          f"{100 * planned:.1f}% of the core (target {100 * UTILIZATION:.0f}%)")
    placed = common.cell_statistics(block)
    occupied = placed["area_um2"] + placed["macro_area_um2"]
    check("utilization:placed", occupied / core_area <= 0.80,
          f"cells and macros fill {100 * occupied / core_area:.1f}% of the core")


def chain_sink(net):
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster()
        pin = iterm.getMTerm().getName()
        if pin == "SI" or (re.match(r"^D[HL]Lx", master.getName()) and pin == "D"):
            return True
        if master.isBlock() and re.match(r"^scan_in(\[\d+\])?$", pin):
            return True
    return False


def buffer_to_chain(net, depth=3):
    """The buffer on a net through which the chain goes on, found within a few buffers."""
    if depth == 0:
        return None
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal() or not re.match(r"^(BUF|HB)", inst.getMaster().getName()):
            continue
        out = [pin for pin in inst.getITerms() if pin.isOutputSignal()]
        if not out or out[0].getNet() is None:
            continue
        if chain_sink(out[0].getNet()) or buffer_to_chain(out[0].getNet(), depth - 1) is not None:
            return inst
    return None


def check_chains():
    scan = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    if not scan:
        print("NOTE chains: no scan flops in this database yet, chains not checked", flush=True)
        return
    lengths = []
    for bterm in block.getBTerms():
        if not re.match(r"^scan_in(\[\d+\])?$", bterm.getName()):
            continue
        length = 0
        net = bterm.getNet()
        seen = set()
        while net is not None and net.getId() not in seen:
            seen.add(net.getId())
            # Step to the next scan input, through a buffer or lockup latch, or through a tile's chain
            step = None
            for iterm in net.getITerms():
                master = iterm.getInst().getMaster().getName()
                pin = iterm.getMTerm().getName()
                if pin == "SI" or (re.match(r"^D[HL]Lx", master) and pin == "D"):
                    step = iterm.getInst()
                elif iterm.getInst().getMaster().isBlock() and re.match(r"^scan_in(\[\d+\])?$", pin):
                    step = iterm.getInst().findITerm(pin.replace("scan_in", "scan_out"))
            if step is None:
                step = buffer_to_chain(net)
            if step is None:
                break
            if isinstance(step, odb.dbITerm):
                net = step.getNet()
                continue
            if step.getMaster().getName().startswith("SDF"):
                length += 1
            out = [iterm for iterm in step.getITerms() if iterm.isOutputSignal()]
            net = out[0].getNet() if out else None
        lengths.append(length)
    stitched = sum(lengths)
    check("chains:stitched", stitched == len(scan),
          f"{stitched} of {len(scan)} scan flops on {len(lengths)} chains")
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / min(lengths)
        check("chains:balance", spread <= 0.02, f"lengths {min(lengths)} to {max(lengths)}, "
              f"spread {100 * spread:.1f}%")


def check_tile():
    width = die[2] - die[0]
    height = die[3] - die[1]
    check("outline:aspect", abs(width / height - ASPECT) <= 0.005 * ASPECT,
          f"{width:.3f} x {height:.3f} um, ratio {width / height:.4f}")
    check_utilization()

    ports = signal_ports()
    expect_side(ports, r"^seam_(tx|rx)_track", "south", "seam")
    expect_side(ports, r"^frm_", "north", "frame")
    expect_side(ports, r"^ring_in", "west", "ring_in")
    expect_side(ports, r"^ring_out", "east", "ring_out")
    middle = width / 2
    tx = {int(re.search(r"\[(\d+)\]", n).group(1)): p for n, p in ports.items() if n.startswith("seam_tx_track")}
    rx = {int(re.search(r"\[(\d+)\]", n).group(1)): p for n, p in ports.items() if n.startswith("seam_rx_track")}
    halves = all(p["x"] < middle for p in tx.values()) and all(p["x"] > middle for p in rx.values())
    check("pins:seam_halves", halves and len(tx) == len(rx),
          f"{len(tx)} transmit west of {middle:.3f} um, {len(rx)} receive east")
    mirror = [i for i in tx if i not in rx or abs(rx[i]["x"] - (width - tx[i]["x"])) > 0.0015]
    check("pins:seam_mirror", not mirror, "every receive pin at the width less its transmit pin"
          if not mirror else f"{len(mirror)} pairs off, e.g. track {mirror[:3]}")

    # Seam flops near their pins
    far = []
    for name, pin in ports.items():
        if not name.startswith("seam_"):
            continue
        flop = seam_flop(block.findBTerm(name))
        if flop is None:
            far.append(f"{name} (no flop)")
            continue
        fx, fy, fx1, fy1 = box_um(flop.getBBox())
        distance = max(abs((fx + fx1) / 2 - pin["x"]), fy1 - die[1])
        if distance > SEAM_FLOP_REACH:
            far.append(f"{name} {distance:.1f} um")
    check("keepout:seam_flops", not far, f"every seam flop within {SEAM_FLOP_REACH} um of its pin"
          if not far else f"{len(far)} seam flops away from their pins, e.g. {far[:3]}")

    # Pins clear of the M5 straps
    straps = []
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        for swire in net.getSWires() if net else []:
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer().getName() == "M5":
                    straps.append(box_um(wire))
    blocked = [name for name, pin in ports.items() if pin["layer"] == "M5" and
               any(s[0] - 0.03 <= pin["x"] <= s[2] + 0.03 for s in straps)]
    check("keepout:pin_straps", straps and not blocked, f"{len(straps)} M5 straps, no M5 pin under one"
          if straps and not blocked else f"{len(blocked)} pins under M5 straps, e.g. {blocked[:3]}")

    check_layers(TILE_LAYERS)
    power_pins = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            power_pins |= {shape.getTechLayer().getName() for bpin in bterm.getBPins() for shape in bpin.getBoxes()}
    check("layers:power_pins", power_pins == {"M6"}, f"supply pins on {sorted(power_pins)}")
    check("layers:straps", {"M5", "M6"} <= supply_layers("VDD") and {"M5", "M6"} <= supply_layers("VSS"),
          f"VDD on {sorted(supply_layers('VDD'))}, VSS on {sorted(supply_layers('VSS'))}")


def seam_flop(bterm):
    """Flop behind a seam port, through buffers and inverters."""
    output = bterm.getIoType() == "OUTPUT"
    net = bterm.getNet()
    for _ in range(4):
        if net is None:
            return None
        following = None
        for iterm in net.getITerms():
            if output != iterm.isOutputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if re.match(r"^(DFF|SDF)", master):
                return iterm.getInst()
            if re.match(r"^(BUF|INV|HB)", master):
                for other in iterm.getInst().getITerms():
                    if (output and other.isInputSignal()) or (not output and other.isOutputSignal()):
                        following = other.getNet()
        net = following
    return None


def check_edge():
    tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "irl_tile"),
                   key=lambda inst: inst.getBBox().xMin())
    memories = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_64x64"]
    check("macros:count", len(tiles) == 8 and len(memories) == 32,
          f"{len(tiles)} tiles and {len(memories)} memories")
    if len(tiles) != 8:
        return

    # Macros placed, on the grid, inside the die and apart
    macros = tiles + memories
    grid = tech.getManufacturingGrid()
    bad = []
    for inst in macros:
        box = inst.getBBox()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            bad.append(f"{inst.getName()} not fixed")
        if box.xMin() % grid or box.yMin() % grid:
            bad.append(f"{inst.getName()} off grid")
        x0, y0, x1, y1 = box_um(box)
        if x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3]:
            bad.append(f"{inst.getName()} outside the die")
    boxes = [(inst.getName(), box_um(inst.getBBox())) for inst in macros]
    for i, (name, a) in enumerate(boxes):
        for other, b in boxes[i + 1:]:
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                bad.append(f"{name} overlaps {other}")
    check("macros:legal", not bad, "fixed, on grid, inside the die, no overlap" if not bad
          else f"{len(bad)} faults, e.g. {bad[:3]}")

    # Tiles in a row on the seam edge, close and symmetric
    spots = [box_um(tile.getBBox()) for tile in tiles]
    orient = {tile.getOrient() for tile in tiles}
    gaps = [spot[1] - die[1] for spot in spots]
    south = all(0.0 < gap <= SEAM_GAP_MAX for gap in gaps) and max(gaps) - min(gaps) < 1e-3
    channels = [spots[i + 1][0] - spots[i][2] for i in range(7)]
    centre = (die[0] + die[2]) / 2
    symmetric = all(abs((spots[t][0] + spots[7 - t][2]) / 2 - centre) < 1e-3 for t in range(8))
    check("tiles:row", south and orient == {"R0"} and max(channels) <= CHANNEL_MAX and symmetric,
          f"on the south edge {south} ({min(gaps):.2f} um off it), orientation {sorted(orient)}, channels "
          f"{min(channels):.2f} to {max(channels):.2f} um, symmetric {symmetric}")

    # Each seam port over its tile pin
    ports = signal_ports()
    off = []
    for name, pin in ports.items():
        if not name.startswith("seam_"):
            continue
        bterm = block.findBTerm(name)
        target = None
        for iterm in bterm.getNet().getITerms():
            if iterm.getInst().getMaster().getName() == "irl_tile":
                target = iterm
        if target is None:
            off.append(f"{name} (no tile pin)")
            continue
        found, x, y = target.getAvgXY()
        if not found or abs(um(x) - pin["x"]) > 1e-3 or pin["side"] != "south" or not pin["on_edge"]:
            off.append(name)
    check("pins:seam_over_tiles", not off, f"{len(ports)} ports, every seam port over its tile pin"
          if not off else f"{len(off)} seam ports off their tile pins, e.g. {off[:3]}")

    # Fabric rows over their tiles, none over the last
    misplaced = []
    for name, pin in ports.items():
        match = re.match(r"^fab_(tx|rx)_(flit|valid|credit)\[(\d+)\]$", name)
        if not match:
            continue
        width = {"flit": 256, "valid": 1, "credit": 4}[match.group(2)]
        row = int(match.group(3)) // width
        x0, _, x1, _ = spots[row]
        if pin["side"] != "north" or not (x0 <= pin["x"] <= x1):
            misplaced.append(name)
    check("pins:fabric", not misplaced, "every fabric row on the north edge over its tile"
          if not misplaced else f"{len(misplaced)} fabric pins off their column, e.g. {misplaced[:3]}")
    expect_side(ports, r"^(ring_req|ring_rsp|tck|tms|tdi|tdo|trst_n)", "west", "ring_tap")

    # Memories unrotated, pin edges on channels
    faces = []
    for inst in memories:
        x0, y0, x1, y1 = box_um(inst.getBBox())
        if inst.getOrient() not in ("R0", "MY"):
            faces.append(f"{inst.getName()} {inst.getOrient()}")
            continue
        pin_x = x0 if inst.getOrient() == "R0" else x1
        gap = min((abs(pin_x - (b[2] if inst.getOrient() == "R0" else b[0])) for _, b in boxes
                   if b[1] < y1 and y0 < b[3] and b != (x0, y0, x1, y1)
                   and ((inst.getOrient() == "R0" and b[2] <= x0) or (inst.getOrient() == "MY" and b[0] >= x1))),
                  default=None)
        if gap is not None and gap < 0.8 * CHANNEL_MAX:
            faces.append(f"{inst.getName()} channel {gap:.1f} um")
    check("macros:memory_faces", not faces, "unrotated, every pin edge on a channel of logic"
          if not faces else f"{len(faces)} faults, e.g. {faces[:3]}")

    # Keep cells off the macros
    crowded = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        a = box_um(inst.getBBox())
        for name, b in boxes:
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                crowded.append(f"{inst.getName()} on {name}")
                break
    check("keepout:macros", not crowded, "no cell on a macro" if not crowded
          else f"{len(crowded)} cells on macros, e.g. {crowded[:3]}")

    check_layers(EDGE_LAYERS)
    for net_name in ("VDD", "VSS"):
        layers = supply_layers(net_name)
        check(f"layers:mesh_{net_name}", {"M7", "M8", "M9"} <= layers, f"{net_name} on {sorted(layers)}")


print(f"Checking {args.level} in {args.odb}", flush=True)
db, block = common.load_block(args.odb)
tech = db.getTech()
die = box_um(block.getDieArea())
core = box_um(block.getCoreArea())
if args.level == "irl_tile":
    check_tile()
else:
    check_edge()
check_supplies()
check_vt()
check_chains()

# Hold each failure against the project's pending rows, keyed LEVEL_floorplan_ITEM
def pending_keys():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending")
    keys = set()
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def pending_key(name):
    return f"{args.level}_floorplan_{name.replace(':', '_')}"


listed = pending_keys()
open_items = [name for name in failures if pending_key(name) in listed]
unlisted = [name for name in failures if pending_key(name) not in listed]
stale = sorted(key for key in listed if key.startswith(f"{args.level}_floorplan_")
               and key not in {pending_key(name) for name in failures})
for name in open_items:
    print(f"OPEN {name}: failed, listed in signoff/pending as {pending_key(name)}", flush=True)
for key in stale:
    print(f"FAIL pending:{key}: nothing fails under this row, so it must be removed", flush=True)
verdict = "FAIL" if unlisted or stale else "OPEN" if open_items else "PASS"
print(f"{verdict} {args.level}: {len(failures)} of the checks failed, {len(open_items)} of them pending", flush=True)
sys.exit(1 if unlisted or stale else 0)
