# Top-level scan case

import os
import sys

# The odb module exists only in OpenROAD's Python: openroad -python -exit -no_splash edge_case.py OUT.odb [CASE]
import odb

out = sys.argv[1]
fault = sys.argv[2] if len(sys.argv) > 2 else "good"
if fault not in ("good", "unbalanced", "swapped", "bare", "gated", "gate_scan_en", "gate_tied", "gate_inverted",
                 "enable_mode", "enable_inverted"):
    sys.exit(f"unknown case {fault}")
root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
if "FLOW_HOME" not in os.environ:
    sys.exit("FLOW_HOME is not set, so the kit's LEF files cannot be found")
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# Read the kit's cells and the tile's abstract
db = odb.dbDatabase.create()
for lef in (os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
            os.path.join(lef_dir, "asap7sc7p5t_28_R_1x_220121a.lef"),
            os.path.join(root, "tests", "cases", "checks_irl_tile.lef")):
    odb.read_lef(db, lef)
tech = db.getTech()
m5 = tech.findLayer("M5")

# Make a die for eight tiles in a row
chip = odb.dbChip.create(db, tech)
block = odb.dbBlock.create(chip, "irl_edge")
um = block.getDbUnitsPerMicron()
width, height = 360 * um, 60 * um
block.setDieArea(odb.Rect(0, 0, width, height))


def master(name):
    found = db.findMaster(name)
    if found is None:
        sys.exit(f"no master {name}")
    return found


def port(name, direction, x):
    net = odb.dbNet.create(block, name)
    bterm = odb.dbBTerm.create(net, name)
    bterm.setIoType(direction)
    bpin = odb.dbBPin.create(bterm)
    odb.dbBox.create(bpin, m5, x - 12, height - 100, x + 12, height)
    bpin.setPlacementStatus("PLACED")
    return net


def cell(master_name, name, x, y):
    inst = odb.dbInst.create(block, master(master_name), name)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    return inst


def link(net, inst, pin_name):
    inst.findITerm(pin_name).connect(net)


def wire(name, driver, driver_pin, *loads):
    net = odb.dbNet.create(block, name)
    link(net, driver, driver_pin)
    for inst, pin_name in loads:
        link(net, inst, pin_name)
    return net


# Place the tiles along the south edge
tiles = []
for index in range(8):
    tile = cell("irl_tile", f"g_link[{index}].u_tile", (2 + 45 * index) * um, 0)
    tile.setPlacementStatus("FIRM")
    tiles.append(tile)

# Mux the core clock with the scan clock as the RTL's wrapper does
core_clk = port("core_clk", "INPUT", 180 * um)
scan_clk = port("scan_clk", "INPUT", 181 * um)
scan_mode = port("scan_mode", "INPUT", 182 * um)
scan_en = port("scan_en", "INPUT", 183 * um)
select = cell("INVx2_ASAP7_75t_R", "u_core_mux.u_select_inv", 180 * um, 50 * um)
mux = cell("AO22x2_ASAP7_75t_R", "u_core_mux.u_mux", 182 * um, 50 * um)
link(scan_mode, select, "A")
link(core_clk, mux, "A1")
link(scan_clk, mux, "B1")
link(scan_mode, mux, "B2")
wire("func_select", select, "Y", (mux, "A2"))
root_buffer = cell("BUFx4_ASAP7_75t_R", "clkbuf_0", 184 * um, 50 * um)
wire("core_clk_muxed", mux, "Y", (root_buffer, "A"))
clock = wire("clknet_0", root_buffer, "Y")

# Buffer scan_mode for the gates on the scan outputs
gated = fault.startswith("gate")
if gated:
    mode_buffer = cell("BUFx2_ASAP7_75t_R", "input_scan_mode", 182 * um, 55 * um)
    link(scan_mode, mode_buffer, "A")
    gate_open = wire("scan_mode_buffered", mode_buffer, "Y")


def gate_input(chain):
    """Net on the second input of a chain's output gate, the wrong one on chain 7 of a faulty case."""
    if chain != 7 or fault == "gated":
        return gate_open
    if fault == "gate_scan_en":
        return scan_en
    if fault == "gate_tied":
        return wire("gate_tied_high", cell("TIEHIx1_ASAP7_75t_R", "u_gate_tie", 100 * um, 55 * um), "H")
    inverter = cell("INVx1_ASAP7_75t_R", "u_gate_inv", 100 * um, 55 * um)
    link(gate_open, inverter, "A")
    return wire("scan_mode_inverted", inverter, "Y")


# Run chain k through chain k mod 4 of tile k / 4, then a top segment
for chain in range(32):
    tile_index, tile_chain = divmod(chain, 4)
    if fault == "swapped" and chain in (4, 5):
        tile_chain = 5 - chain
    tile = tiles[tile_index]
    tile_x = tile.getLocation()[0]
    entry = port(f"scan_in[{chain}]", "INPUT", tile_x + (14 + chain % 4) * um)
    link(entry, tile, f"scan_in[{tile_chain}]")
    net = odb.dbNet.create(block, f"scan_tile_out_{chain}")
    link(net, tile, f"scan_out[{tile_chain}]")
    exit_net = port(f"scan_out[{chain}]", "OUTPUT", tile_x + (18 + chain % 4) * um)
    segment = {("unbalanced", 9): 2, ("bare", 12): 0}.get((fault, chain), 1)
    if segment == 0:
        for iterm in list(net.getITerms()):
            iterm.connect(exit_net)
        odb.dbNet.destroy(net)
    for position in range(segment):
        flop = cell("SDFHx1_ASAP7_75t_R", f"u_top_{chain}_{position}", tile_x + (5 + 10 * (chain % 4)) * um,
                    (35 + 5 * position) * um)
        link(clock, flop, "CLK")
        if (fault, chain, position) == ("enable_mode", 3, 0):
            # An enable taken from scan_mode, which the functional modes do not hold at 0 through scan_en
            link(scan_mode, flop, "SE")
        elif (fault, chain, position) == ("enable_inverted", 3, 0):
            inverter = cell("INVx1_ASAP7_75t_R", "u_enable_inv", tile_x + 5 * um, 30 * um)
            link(scan_en, inverter, "A")
            wire("scan_en_inverted", inverter, "Y", (flop, "SE"))
        else:
            link(scan_en, flop, "SE")
        link(net, flop, "SI")
        if position < segment - 1 or gated:
            net = odb.dbNet.create(block, f"scan_chain_{chain}_{position}")
        else:
            net = exit_net
        link(net, flop, "QN")

    # End the chain on an AND gate and a port buffer
    if gated:
        gate = cell("AND2x2_ASAP7_75t_R", f"scan_out_gate_{chain}", tile_x + (18 + chain % 4) * um, 54 * um)
        link(net, gate, "A")
        link(gate_input(chain), gate, "B")
        buffer = cell("BUFx2_ASAP7_75t_R", f"scan_out_buffer_{chain}", tile_x + (18 + chain % 4) * um, 56 * um)
        wire(f"scan_out_gate_{chain}_y", gate, "Y", (buffer, "A"))
        link(exit_net, buffer, "Y")

odb.write_db(db, out)
print(f"wrote {out}, case {fault}: {len(block.getInsts())} instances", flush=True)
