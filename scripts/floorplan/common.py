# Floorplan helpers shared by both levels

import json
import math
import re
import sys

import odb

# ASAP7 routing grid (platform make_tracks.tcl)
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
M4_PITCH = 0.048
M4_OFFSET = 0.012
M5_PITCH = 0.048
M5_OFFSET = 0.012
M6_PITCH = 0.064
M6_OFFSET = 0.016

VT_SUFFIX = {"_R": "RVT", "_L": "LVT", "_SL": "SLVT", "_SRAM": "SRAM"}
FLOP_PATTERN = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LATCH_PATTERN = re.compile(r"^(DHL|DLL)")
GATE_PATTERN = re.compile(r"^ICG")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")


def report(message):
    print(f"[floorplan] {message}", flush=True)


def fail(message):
    print(f"[floorplan] error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def load_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None:
        fail(f"{path} holds no design")
    return db, chip.getBlock()


def to_um(block, value):
    return value / block.getDbUnitsPerMicron()


def snap(value, pitch, offset=0.0):
    return offset + round((value - offset) / pitch) * pitch


def bus_bit(name):
    match = BUS_BIT.match(name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def vt_of(master_name):
    for suffix, vt in sorted(VT_SUFFIX.items(), key=lambda item: -len(item[0])):
        if master_name.endswith("_ASAP7_75t" + suffix):
            return vt
    return None


def cell_statistics(block):
    """Count standard cells, flops and Vt flavours, and sum their area."""
    stats = {"cells": 0, "area_um2": 0.0, "flops": 0, "latches": 0,
             "clock_gates": 0, "macros": 0, "macro_area_um2": 0.0,
             "by_vt": {}, "by_macro": {}}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        area = to_um(block, master.getWidth()) * to_um(block, master.getHeight())
        if master.isBlock():
            stats["macros"] += 1
            stats["macro_area_um2"] += area
            stats["by_macro"][name] = stats["by_macro"].get(name, 0) + 1
            continue
        if name.startswith("TAPCELL") or name.startswith("FILLER") or name.startswith("DECAP"):
            continue
        stats["cells"] += 1
        stats["area_um2"] += area
        if FLOP_PATTERN.match(name):
            stats["flops"] += 1
        elif LATCH_PATTERN.match(name):
            stats["latches"] += 1
        elif GATE_PATTERN.match(name):
            stats["clock_gates"] += 1
        vt = vt_of(name) or "other"
        stats["by_vt"][vt] = stats["by_vt"].get(vt, 0) + 1
    cells = max(stats["cells"], 1)
    stats["slvt_pct"] = 100.0 * stats["by_vt"].get("SLVT", 0) / cells
    return stats


def print_statistics(title, stats):
    report(f"{title}: {stats['cells']} cells, {stats['area_um2']:.1f} um2")
    report(f"  flops {stats['flops']}, latches {stats['latches']}, "
           f"clock gates {stats['clock_gates']}")
    for vt, count in sorted(stats["by_vt"].items()):
        report(f"  {vt:5s} {count:7d}  {100.0 * count / max(stats['cells'], 1):5.1f}%")
    for name, count in sorted(stats["by_macro"].items()):
        report(f"  macro {name} x{count}")


def write_text(path, text):
    """Write a file only when its text changes, so make keeps later stages."""
    try:
        with open(path) as handle:
            if handle.read() == text:
                return
    except FileNotFoundError:
        pass
    with open(path, "w") as handle:
        handle.write(text)


def write_json(path, data):
    write_text(path, json.dumps(data, indent=2, sort_keys=True) + "\n")


def ports_by_bus(block):
    """Map each bus (or scalar) name to its bits, ordered by index."""
    buses = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        base, index = bus_bit(name)
        buses.setdefault(base, []).append((index if index is not None else 0, name,
                                           bterm.getIoType()))
    return {base: sorted(bits) for base, bits in buses.items()}


def tracks(lo, hi, pitch, offset):
    """Track centres within [lo, hi]."""
    first = math.ceil((lo - offset) / pitch - 1e-9)
    last = math.floor((hi - offset) / pitch + 1e-9)
    return [round(offset + k * pitch, 4) for k in range(first, last + 1)]


def spread(count, candidates):
    """Pick count positions evenly from the sorted candidate tracks."""
    if count > len(candidates):
        fail(f"{count} pins need more than the {len(candidates)} free tracks")
    if count == 1:
        return [candidates[len(candidates) // 2]]
    step = (len(candidates) - 1) / (count - 1)
    return [candidates[round(i * step)] for i in range(count)]


def blocked(x, keepouts):
    return any(lo <= x <= hi for lo, hi in keepouts)


def strap_keepouts(core_lo, span, offset, pitch, width, spacing, clearance):
    """Intervals covered by a strap pair repeated at pitch.

    The offset places the centre of the pair's first strap, as pdngen does.
    """
    keepouts = []
    start = core_lo + offset - width / 2
    while start < core_lo + span:
        keepouts.append((start - clearance, start + 2 * width + spacing + clearance))
        start += pitch
    return keepouts


def pin_command(name, layer, x, y, size):
    return (f"place_pin -pin_name {{{name}}} -layer {layer} "
            f"-location {{{x:.3f} {y:.3f}}} -pin_size {{{size[0]:.3f} {size[1]:.3f}}} "
            f"-force_to_die_boundary")
