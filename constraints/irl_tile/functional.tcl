# Link tile, functional budgets and crossings shared with the flow

# Seam tracks
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 590 [get_ports seam_rx_track*]
set_input_delay {*}$outside -min 0 [get_ports seam_rx_track*]
set_output_delay {*}$outside -max 590 [get_ports seam_tx_track*]
set_output_delay {*}$outside -min 0 [get_ports seam_tx_track*]

# Frame interface to the top
#
# Each budget is the top's share of the core period, set from its logic at
# the slow corner (RVT: flop 80 ps, mux 45 to 65 ps, buffered M5 wire about
# 1 ps a micron). Transmit frames leave a fabric flop at the north edge and
# pass the row steering mux, the retry bypass mux and up to 175 um of wire to
# the tile, about 400 ps. Received frames take the same wire back to the
# steering mux, the credit gating and a fabric flop, about 300 ps. Ready, run
# and restart come from top registers just above the tile, about 140 ps.
# The tile keeps 279 ps for its pin flops and 579 ps for the frame judgement
# that reads ready.
set_input_delay {*}$outside -max 600 [get_ports frm_tx_*]
set_input_delay {*}$outside -min 0 [get_ports frm_tx_*]
set_input_delay {*}$outside -max 300 [get_ports {frm_rx_ready frm_rx_run frm_rx_restart}]
set_input_delay {*}$outside -min 0 [get_ports {frm_rx_ready frm_rx_run frm_rx_restart}]
set frame_outputs [get_ports {frm_rx_body* frm_rx_data frm_rx_seq* frm_rx_ctrl frm_rx_bad frm_rx_nak frm_rx_nak_seq*}]
set_output_delay {*}$outside -max 600 $frame_outputs
set_output_delay {*}$outside -min 0 $frame_outputs

# Register ring
#
# Half the ring period each way, as at the host port. A hop between
# neighbouring tiles crosses a channel of 10 um at most, and the return from
# the last tile to the ring master, about 1 mm, takes about 1 ns.
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 4000 [get_ports ring_in*]
set_input_delay {*}$outside -min 0 [get_ports ring_in*]
set_output_delay {*}$outside -max 4000 [get_ports ring_out*]
set_output_delay {*}$outside -min 0 [get_ports ring_out*]

# Resets
# The core reset pin is asynchronous; bound it to two core periods so all synchronisers release within two cycles.
set_max_delay 1818 -ignore_clock_latency -from [get_ports core_rst_n]
# The core reset pin is asynchronous, so nothing it reaches has a hold to meet.
set_false_path -hold -from [get_ports core_rst_n]
# The ring reset pin is asynchronous; bound it to one ring period so all synchronisers release within a cycle.
set_max_delay 8000 -ignore_clock_latency -from [get_ports ring_rst_n]
# The ring reset pin is asynchronous, so nothing it reaches has a hold to meet.
set_false_path -hold -from [get_ports ring_rst_n]

# Ring and core crossings
# Maps and deskew settings are held while the apply request is synchronised; bound them to one core period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The ring and core clocks are asynchronous, so the configuration crossing has no hold to meet.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Fault bits and status are stable when the ring reads them; bound them to one core period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The ring and core clocks are asynchronous, so the status crossing has no hold to meet.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
