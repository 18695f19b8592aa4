# Top floorplan from the synthesized netlist and the placed tile
#
# Run in OpenROAD's Python: openroad -python -exit scripts/floorplan/edge.py ARGS

import argparse
import math
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import common  # noqa: E402
import power  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="synthesized database of the top")
parser.add_argument("--out", required=True, help="folder for the generated files")
parser.add_argument("--utilization", type=float, default=0.50)
# Routing, not cell area, sets the band. The row steering crosses a tile
# pitch on the horizontal layers at every column boundary, and the memories
# block M1 to M4 over 28 um of the band. A band of 37 um overflowed global
# routing and 55 um still gave a placer congestion of 1.19, so the band
# leaves about 40 um of free M2 and M4 above the memories.
parser.add_argument("--min-band", type=float, default=75.0,
                    help="least height of the band above the tiles, um")
parser.add_argument("--scan-growth", type=float, default=0.12)
parser.add_argument("--tile-mw", type=float, default=20.0)
parser.add_argument("--memory-mw", type=float, default=3.0)
parser.add_argument("--vdd", type=float, default=0.70)
parser.add_argument("--ir-budget-pct", type=float, default=2.0)
args = parser.parse_args()

LINKS = 8
MEMORIES_PER_LINK = 4
TILE_CHANNEL = 4.0
TILE_MARGIN = 2.0
MEMORY_GAP = 5.0
MEMORY_CHANNEL = 10.0
TOP_MARGIN = 1.08
# The tiles stand four rows off the seam edge. A port drawn on its tile pin
# leaves the net without a wire, which extraction cannot annotate.
SEAM_GAP = 4 * common.ROW_HEIGHT
# M5 straps twice as dense as M6. The first routed top dropped up to 31.7 mV
# at cells beside the memories and 10 to 14 mV in its quietest rows.
M5_STRAP_PITCH = 2.7
M6_STRAP_PITCH = 5.4
PIN_DEPTH = 0.192
# Logic power per cell, from the tile's 20 mW at its planned 25,000 cells
CELL_UW = 0.8

os.makedirs(args.out, exist_ok=True)
db, block = common.load_block(args.odb)

# Count the first synthesis
stats = common.cell_statistics(block)
common.print_statistics("irl_edge synthesis", stats)
common.write_json(os.path.join(args.out, "cells.json"), stats)

# Macros and their links
tile_master = db.findMaster("irl_tile")
memory_master = db.findMaster("fakeregfile_64x64")
if tile_master is None or memory_master is None:
    common.fail("the netlist lacks the tile or the memory master")
tile_width = common.to_um(block, tile_master.getWidth())
tile_height = common.to_um(block, tile_master.getHeight())
memory_width = common.to_um(block, memory_master.getWidth())
memory_height = common.to_um(block, memory_master.getHeight())
tracks = sum(1 for mterm in tile_master.getMTerms() if mterm.getName().startswith("seam_tx_track["))


def tile_link(inst):
    """Link of a tile, from the top seam port on its first transmit track."""
    net = inst.findITerm("seam_tx_track[0]").getNet()
    for bterm in net.getBTerms():
        _, bit = common.bus_bit(bterm.getName())
        return bit // tracks
    common.fail(f"{inst.getName()} drives no seam port")


tiles = {}
memories = {}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master == "irl_tile":
        tiles[tile_link(inst)] = inst
    elif master == "fakeregfile_64x64":
        match = re.search(r"g_link\\?\[(\d+)\\?\].*g_ram\\?\[(\d+)\\?\]", inst.getName())
        if not match:
            common.fail(f"cannot tell the link of memory {inst.getName()}")
        memories[(int(match.group(1)), int(match.group(2)))] = inst
if sorted(tiles) != list(range(LINKS)) or len(memories) != LINKS * MEMORIES_PER_LINK:
    common.fail(f"found tiles {sorted(tiles)} and {len(memories)} memories")


def master_pins(master):
    """Centre of each signal pin of a master, in its own frame."""
    pins = {}
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                pins[mterm.getName()] = (
                    common.to_um(block, (shape.xMin() + shape.xMax()) // 2),
                    common.to_um(block, (shape.yMin() + shape.yMax()) // 2),
                    shape.getTechLayer().getName(),
                    common.to_um(block, shape.xMax() - shape.xMin()),
                    common.to_um(block, shape.yMax() - shape.yMin()))
                break
            break
    return pins


tile_pins = master_pins(tile_master)

# Row of tiles on the seam edge, every tile on the M5 grid
grid = common.M5_PITCH
channel = round(grid * round((TILE_CHANNEL - 0.024) / grid) + 0.024, 3)
margin = round(grid * math.ceil(TILE_MARGIN / grid), 3)
tile_pitch = tile_width + channel
if abs(tile_pitch / grid - round(tile_pitch / grid)) > 1e-6:
    common.fail(f"tile pitch {tile_pitch:.3f} um is off the M5 grid")
tile_x = [round(margin + link * tile_pitch, 3) for link in range(LINKS)]
die_width = round(2 * margin + LINKS * tile_width + (LINKS - 1) * channel, 3)

# Band above the tiles: memories, then logic up to the north edge
logic_area = stats["area_um2"] * (1.0 + args.scan_growth)
memory_area = len(memories) * memory_width * memory_height
band = (logic_area + memory_area) / args.utilization / die_width
band = max(band, MEMORY_GAP + memory_height + 4.0, args.min_band)
tile_top = SEAM_GAP + tile_height
core_top = math.ceil((tile_top + band) / common.ROW_HEIGHT) * common.ROW_HEIGHT
die_height = round(core_top + TOP_MARGIN, 3)
core_x0 = round(math.ceil(margin / 2 / common.SITE_WIDTH) * common.SITE_WIDTH, 3)
core_sites = math.floor((die_width - 2 * core_x0) / common.SITE_WIDTH)
core = (core_x0, SEAM_GAP, round(core_x0 + core_sites * common.SITE_WIDTH, 3), round(core_top, 3))
core_area = (core[2] - core[0]) * (core[3] - core[1])
occupied = stats["area_um2"] + stats["macro_area_um2"]
common.report(f"outline {die_width:.3f} x {die_height:.3f} um, tiles {tile_width:.3f} x "
              f"{tile_height:.3f} um at a pitch of {tile_pitch:.3f} um (channel {channel:.3f} um)")
common.report(f"band above the tiles {band:.2f} um, synthesis utilization of the core "
              f"{100 * occupied / core_area:.1f}%")

common.write_text(os.path.join(args.out, "outline.mk"), (
    "# Generated by scripts/floorplan/edge.py from the synthesized netlist\n"
    f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
    f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n"))

# Memories above their tile in two mirrored pairs, pin edges facing a channel
memory_y = common.snap(tile_top + MEMORY_GAP, grid)
memory_pins = master_pins(memory_master)
pin_offset = memory_pins["wen_in"][0]
placements = []
for (link, ram), inst in sorted(memories.items()):
    pair = ram // 2
    bits = [f"frm_tx_body[{b}]" for b in range(128 * pair, 128 * pair + 128)]
    centre = tile_x[link] + sum(tile_pins[b][0] for b in bits) / len(bits)
    if ram % 2 == 0:
        # Mirrored: pins on the east edge, at the channel's west side
        left = centre - MEMORY_CHANNEL / 2 - memory_width
        pin_x = left + memory_width - pin_offset
        left += common.snap(pin_x, grid, common.M5_OFFSET) - pin_x
        orientation = "MY"
    else:
        left = centre + MEMORY_CHANNEL / 2
        pin_x = left + pin_offset
        left += common.snap(pin_x, grid, common.M5_OFFSET) - pin_x
        orientation = "R0"
    placements.append((inst.getName(), round(left, 3), memory_y, orientation, link, ram))

macro_lines = ["# Generated by scripts/floorplan/edge.py from the synthesized netlist"]
for link, inst in sorted(tiles.items()):
    macro_lines.append(f"place_macro -macro_name {{{inst.getName()}}} "
                       f"-location {{{tile_x[link]:.3f} {SEAM_GAP:.3f}}} -orientation R0")
for name, left, bottom, orientation, link, ram in placements:
    macro_lines.append(f"place_macro -macro_name {{{name}}} "
                       f"-location {{{left:.3f} {bottom:.3f}}} -orientation {orientation}")

common.write_text(os.path.join(args.out, "macros.tcl"), "\n".join(macro_lines) + "\n")

# Size the power grid from the power estimate
tile_density = args.tile_mw * 1e-3 / (tile_width * tile_height)
logic_mw = CELL_UW * 1e-3 * stats["cells"]
band_area = die_width * (die_height - tile_top) - memory_area
memory_boxes = [(left, bottom, left + memory_width, bottom + memory_height)
                for _, left, bottom, _, _, _ in placements]


def density(x, y):
    """Power density in W per um2 over the die."""
    value = numpy.where(y >= tile_top, logic_mw * 1e-3 / band_area, 0.0)
    for left in tile_x:
        inside = (x >= left) & (x < left + tile_width) & (y >= SEAM_GAP) & (y < tile_top)
        value = numpy.where(inside, tile_density, value)
    for x0, y0, x1, y1 in memory_boxes:
        inside = (x >= x0) & (x < x1) & (y >= y0) & (y < y1)
        value = numpy.where(inside, args.memory_mw * 1e-3 / (memory_width * memory_height), value)
    return value


total_mw = LINKS * args.tile_mw + len(memories) * args.memory_mw + logic_mw
common.report(f"power estimate {total_mw:.0f} mW: tiles {LINKS * args.tile_mw:.0f}, memories "
              f"{len(memories) * args.memory_mw:.0f}, top logic {logic_mw:.0f}")
pdn = power.size_edge_grid(die_width, die_height, density, tile_density, args.vdd, args.ir_budget_pct)
for trial in pdn["trials"]:
    common.report(f"  M8/M9 {trial['width']:.1f} um every {trial['pitch']:.1f} um: mesh "
                  f"{trial['mesh_mv']:.1f} mV, M7 {trial['m7_mv']:.2f} mV")
common.report(f"power grid: M8 and M9 {pdn['m8_m9_width']} um every {pdn['m8_m9_pitch']} um, "
              f"M7 {pdn['m7_width']} um every {pdn['m7_pitch']} um, estimate "
              f"{pdn['mesh_mv'] + pdn['m7_mv']:.1f} of {pdn['budget_mv']:.1f} mV")
upper_pitch = pdn["m8_m9_pitch"]
upper_width = pdn["m8_m9_width"]
common.write_text(os.path.join(args.out, "pdn.tcl"), (
    "# Generated by scripts/floorplan/edge.py from the power estimate\n"
    f"set ::pdn_m5_pitch {M5_STRAP_PITCH}\n"
    f"set ::pdn_m6_pitch {M6_STRAP_PITCH}\n"
    "set ::pdn_m5_width 0.12\n"
    "set ::pdn_m5_spacing 0.072\n"
    "set ::pdn_m5_offset 1.0\n"
    "set ::pdn_m6_width 0.288\n"
    "set ::pdn_m6_spacing 0.096\n"
    "set ::pdn_m6_offset 1.0\n"
    f"set ::pdn_m7_width {pdn['m7_width']}\n"
    f"set ::pdn_m7_pitch {pdn['m7_pitch']}\n"
    f"set ::pdn_upper_width {upper_width}\n"
    f"set ::pdn_upper_spacing {upper_pitch / 2 - upper_width:.3f}\n"
    f"set ::pdn_upper_pitch {upper_pitch}\n"))
common.write_text(os.path.join(args.out, "bumps.csv"),
                  "net,x_um,y_um\n" + "".join(f"{net},{x},{y}\n" for net, x, y in pdn["bumps"]))

# Free M5 tracks on the north edge, clear of the top's straps
keepouts = common.strap_keepouts(core[0], core[2] - core[0], 1.0, M5_STRAP_PITCH, 0.12, 0.072, 0.06)
north_tracks = [x for x in common.tracks(core[0] + 0.2, core[2] - 0.2, grid, common.M5_OFFSET)
                if not common.blocked(x, keepouts)]
buses = common.ports_by_bus(block)
placed = {}


def take(base):
    if base not in buses:
        common.fail(f"port {base} is missing")
    return [name for _, name, _ in buses.pop(base)]


def put(name, edge, layer, x, y, size):
    placed[name] = {"edge": edge, "layer": layer, "x": round(x, 3), "y": round(y, 3),
                    "size": size}


def nearest_free(names, wanted, free):
    """Give each pin, in order, the free track nearest its wanted position."""
    chosen = []
    for name, x in sorted(zip(names, wanted), key=lambda item: item[1]):
        index = min(range(len(free)), key=lambda i: abs(free[i] - x))
        chosen.append((name, free.pop(index)))
    return chosen


# Seam ports exactly over their tile pins
for direction in ("tx", "rx"):
    for name in take(f"seam_{direction}_track"):
        _, bit = common.bus_bit(name)
        link, track = divmod(bit, tracks)
        x, _, layer, width, height = tile_pins[f"seam_{direction}_track[{track}]"]
        put(name, "south", layer, tile_x[link] + x, 0.0, (width, height))

# Fabric rows over their tiles, each bit over the tile pin of the same bit
north = die_height
column = {}
for bus, tile_bus, width in (("fab_tx_flit", "frm_tx_body", 256), ("fab_rx_flit", "frm_rx_body", 256)):
    for name in take(bus):
        _, bit = common.bus_bit(name)
        row, offset = divmod(bit, width)
        column[name] = tile_x[row] + tile_pins[f"{tile_bus}[{offset}]"][0]
for bus, anchor, width in (("fab_tx_valid", "frm_tx_data", 1), ("fab_tx_credit", "frm_tx_seq[0]", 4),
                           ("fab_rx_valid", "frm_rx_data", 1), ("fab_rx_credit", "frm_rx_seq[0]", 4)):
    for name in take(bus):
        _, bit = common.bus_bit(name)
        row, offset = divmod(bit, width)
        column[name] = tile_x[row] + tile_pins[anchor][0] + offset * grid

# Scan chains over their tiles, clocks and core reset over the centre line
for bus in ("scan_in", "scan_out"):
    for name in take(bus):
        _, bit = common.bus_bit(name)
        link, chain = divmod(bit, 4)
        column[name] = tile_x[link] + tile_pins[f"{bus}[{chain}]"][0]
middle = take("core_clk") + take("scan_clk") + take("core_rst_n") + take("scan_mode") + take("scan_en")
for index, name in enumerate(middle):
    column[name] = die_width / 2 + (index - len(middle) / 2) * 4 * grid
for name, x in nearest_free(list(column), list(column.values()), list(north_tracks)):
    put(name, "north", "M5", x, north, (0.024, PIN_DEPTH))

# Ring host, ring clock and TAP on the west edge, above the tiles
west = (take("ring_clk") + take("ring_rst_n") + take("tck") + take("trst_n") + take("tms")
        + take("tdi") + take("tdo") + take("ring_req_valid") + take("ring_req_ready")
        + take("ring_req_write") + take("ring_req_addr") + take("ring_req_wdata")
        + take("ring_rsp_valid") + take("ring_rsp_rdata") + take("ring_rsp_error"))
west_tracks = common.tracks(tile_top + 3.0, core[3] - 1.0, common.M4_PITCH, common.M4_OFFSET)
for name, y in zip(west, common.spread(len(west), west_tracks)):
    put(name, "west", "M4", 0.0, y, (PIN_DEPTH, 0.024))

if buses:
    common.fail(f"ports without a side: {', '.join(sorted(buses))}")

lines = ["# Generated by scripts/floorplan/edge.py from the synthesized netlist and the tile"]
for name, pin in sorted(placed.items()):
    lines.append(common.pin_command(name, pin["layer"], pin["x"], pin["y"], pin["size"]))
common.write_text(os.path.join(args.out, "pins.tcl"), "\n".join(lines) + "\n")

common.write_json(os.path.join(args.out, "floorplan.json"), {
    "die": [0.0, 0.0, die_width, die_height],
    "core": list(core),
    "tiles": {str(link): tile_x[link] for link in range(LINKS)},
    "memories": [{"name": name, "x": left, "y": bottom, "orientation": orientation,
                  "link": link, "memory": ram}
                 for name, left, bottom, orientation, link, ram in placements],
    "power_grid": {key: value for key, value in pdn.items() if key != "bumps"},
    "pins": placed,
})
common.report(f"wrote {len(placed)} pins, {len(tiles)} tiles and {len(placements)} memories")
