#!/usr/bin/env python3
# Small flat timing case

import argparse
from pathlib import Path

LINKS = 8
FLOP = "DFFHQNx1_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"
MODES = ["func", "shift", "capture", "mbist"]
TILE_HEADER = """module {name} (core_clk, seam_rx_track, seam_tx_track, frm_tx_data, frm_rx_data);
  input core_clk;
  input seam_rx_track;
  output seam_tx_track;
  input frm_tx_data;
  output frm_rx_data;
"""


def tile_netlist(flop=FLOP, name="irl_tile"):
    return TILE_HEADER.format(name=name) + f"""  wire rx_q;
  wire tx_q;
  {flop} rx_reg (.CLK(core_clk), .D(seam_rx_track), .QN(rx_q));
  {INVERTER} rx_inv (.A(rx_q), .Y(frm_rx_data));
  {FLOP} tx_reg (.CLK(core_clk), .D(frm_tx_data), .QN(tx_q));
  {INVERTER} tx_inv (.A(tx_q), .Y(seam_tx_track));
endmodule
"""


def top_netlist(links):
    lines = [
        "module irl_edge (core_clk, fab_in, fab_out, seam_rx_track, seam_tx_track);",
        "  input core_clk;",
        "  input fab_in;",
        f"  output [{LINKS - 1}:0] fab_out;",
        f"  input [{LINKS - 1}:0] seam_rx_track;",
        f"  output [{LINKS - 1}:0] seam_tx_track;",
        "  wire tx_q;",
        "  wire tx_data;",
        f"  wire [{LINKS - 1}:0] rx_data;",
        f"  wire [{LINKS - 1}:0] rx_q;",
        f"  {FLOP} tx_reg (.CLK(core_clk), .D(fab_in), .QN(tx_q));",
        f"  {BUFFER} tx_buf (.A(tx_q), .Y(tx_data));",
    ]
    for link in range(links):
        lines += [
            f"  irl_tile \\g_link[{link}].u_tile  (.core_clk(core_clk), .seam_rx_track(seam_rx_track[{link}]),"
            f" .seam_tx_track(seam_tx_track[{link}]), .frm_tx_data(tx_data), .frm_rx_data(rx_data[{link}]));",
            f"  {FLOP} \\rx_reg[{link}]  (.CLK(core_clk), .D(rx_data[{link}]), .QN(rx_q[{link}]));",
            f"  {INVERTER} \\out_inv[{link}]  (.A(rx_q[{link}]), .Y(fab_out[{link}]));",
        ]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def spef_net(name, driver, loads):
    # Each node is (name, direction, cell), with no cell for a port
    nodes = [driver] + loads
    lines = [f"*D_NET {name} {0.5 * len(nodes):.2f}", "*CONN"]
    for node, direction, cell in nodes:
        lines.append(f"*P {node} {direction}" if cell is None else f"*I {node} {direction} *D {cell}")
    lines.append("*CAP")
    for index, (node, _, _) in enumerate(nodes, start=1):
        lines.append(f"{index} {node} 0.5")
    lines.append("*RES")
    for index, (node, _, _) in enumerate(loads, start=1):
        lines.append(f"{index} {driver[0]} {node} 0.02")
    lines.append("*END")
    return "\n".join(lines) + "\n"


def spef(design, ports, nets):
    header = f"""*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE "0"
*VENDOR "none"
*PROGRAM "make_case.py"
*VERSION "1"
*DESIGN_FLOW "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*PORTS
""" + "".join(f"{port} {direction}\n" for port, direction in ports) + "\n"
    return header + "\n".join(nets)


def tile_spef(nets_kept=None):
    nets = {
        "core_clk": (("core_clk", "I", None), [("rx_reg:CLK", "I", FLOP), ("tx_reg:CLK", "I", FLOP)]),
        "seam_rx_track": (("seam_rx_track", "I", None), [("rx_reg:D", "I", FLOP)]),
        "rx_q": (("rx_reg:QN", "O", FLOP), [("rx_inv:A", "I", INVERTER)]),
        "frm_rx_data": (("rx_inv:Y", "O", INVERTER), [("frm_rx_data", "O", None)]),
        "frm_tx_data": (("frm_tx_data", "I", None), [("tx_reg:D", "I", FLOP)]),
        "tx_q": (("tx_reg:QN", "O", FLOP), [("tx_inv:A", "I", INVERTER)]),
        "seam_tx_track": (("tx_inv:Y", "O", INVERTER), [("seam_tx_track", "O", None)]),
    }
    kept = [name for name in nets if nets_kept is None or name in nets_kept]
    ports = [("core_clk", "I"), ("seam_rx_track", "I"), ("seam_tx_track", "O"), ("frm_tx_data", "I"),
             ("frm_rx_data", "O")]
    return spef("irl_tile", ports, [spef_net(name, *nets[name]) for name in kept])


def top_spef():
    def tile(link, pin, direction):
        return (f"g_link\\[{link}\\].u_tile:{pin}", direction, "irl_tile")

    nets = [
        spef_net("core_clk", ("core_clk", "I", None),
                 [("tx_reg:CLK", "I", FLOP)] + [tile(link, "core_clk", "I") for link in range(LINKS)]
                 + [(f"rx_reg\\[{link}\\]:CLK", "I", FLOP) for link in range(LINKS)]),
        spef_net("fab_in", ("fab_in", "I", None), [("tx_reg:D", "I", FLOP)]),
        spef_net("tx_q", ("tx_reg:QN", "O", FLOP), [("tx_buf:A", "I", BUFFER)]),
        spef_net("tx_data", ("tx_buf:Y", "O", BUFFER), [tile(link, "frm_tx_data", "I") for link in range(LINKS)]),
    ]
    ports = [("core_clk", "I"), ("fab_in", "I")]
    for link in range(LINKS):
        ports += [(f"seam_rx_track[{link}]", "I"), (f"seam_tx_track[{link}]", "O"), (f"fab_out[{link}]", "O")]
        nets += [
            spef_net(f"seam_rx_track[{link}]", (f"seam_rx_track[{link}]", "I", None),
                     [tile(link, "seam_rx_track", "I")]),
            spef_net(f"seam_tx_track[{link}]", tile(link, "seam_tx_track", "O"),
                     [(f"seam_tx_track[{link}]", "O", None)]),
            spef_net(f"rx_data[{link}]", tile(link, "frm_rx_data", "O"), [(f"rx_reg\\[{link}\\]:D", "I", FLOP)]),
            spef_net(f"rx_q[{link}]", (f"rx_reg\\[{link}\\]:QN", "O", FLOP),
                     [(f"out_inv\\[{link}\\]:A", "I", INVERTER)]),
            spef_net(f"fab_out[{link}]", (f"out_inv\\[{link}\\]:Y", "O", INVERTER),
                     [(f"fab_out[{link}]", "O", None)]),
        ]
    return spef("irl_edge", ports, nets)


def sdc(period, extra=""):
    return f"""create_clock -name core_clk -period {period} [get_ports core_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_input_delay -clock core_clk -max 200 [get_ports {{fab_in seam_rx_track*}}]
set_input_delay -clock core_clk -min 200 [get_ports {{fab_in seam_rx_track*}}]
set_output_delay -clock core_clk -max 100 [get_ports {{fab_out* seam_tx_track*}}]
set_output_delay -clock core_clk -min 0 [get_ports {{fab_out* seam_tx_track*}}]
{extra}"""


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    out = Path(parser.parse_args().out)
    print(f"writing the small flat case into {out}", flush=True)

    # Write good sign-off runs of both levels
    write(out / "edge" / "layout" / "final.v", top_netlist(LINKS))
    write(out / "tile" / "layout" / "final.v", tile_netlist())
    for corner in ("SS", "FF"):
        write(out / "edge" / "parasitics" / f"{corner}.spef", top_spef())
        write(out / "tile" / "parasitics" / f"{corner}.spef", tile_spef())
    for mode in MODES:
        write(out / "constraints" / f"{mode}.sdc", sdc(909))

    # Write the faulty variants
    empty_tile = TILE_HEADER.format(name="irl_tile") + "endmodule\n"
    write(out / "edge_with_empty_tile.v", top_netlist(LINKS) + empty_tile)
    write(out / "tile_empty.v", empty_tile)
    write(out / "tile_renamed.v", tile_netlist(name="irl_tile_old"))
    write(out / "tile_unknown_cell.v", tile_netlist(flop="DFFHQNx9_ASAP7_75t_R"))
    write(out / "edge_seven_tiles.v", top_netlist(LINKS - 1))
    write(out / "tile_sparse" / "layout" / "final.v", tile_netlist())
    for corner in ("SS", "FF"):
        write(out / "tile_sparse" / "parasitics" / f"{corner}.spef", tile_spef({"core_clk", "rx_q"}))
    write(out / "tile_unextracted" / "layout" / "final.v", tile_netlist())
    write(out / "constraints_tight" / "func.sdc", sdc(150))
    write(out / "constraints_virtual_clock" / "func.sdc", sdc(909).replace(" [get_ports core_clk]", "", 1))
    write(out / "constraints_unknown_port" / "func.sdc",
          sdc(909, "set_false_path -from [get_ports no_such_port]\n"))


if __name__ == "__main__":
    main()
