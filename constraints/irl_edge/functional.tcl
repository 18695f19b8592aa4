# Link edge, functional budgets and crossings shared with the flow

# Seam tracks
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 590 [get_ports seam_rx_track*]
set_input_delay {*}$outside -min 0 [get_ports seam_rx_track*]
set_output_delay {*}$outside -max 590 [get_ports seam_tx_track*]
set_output_delay {*}$outside -min 0 [get_ports seam_tx_track*]

# Fabric rows
set fabric_inputs [get_ports {fab_tx_flit* fab_tx_valid* fab_rx_credit*}]
set fabric_outputs [get_ports {fab_tx_credit* fab_rx_flit* fab_rx_valid*}]
set_input_delay {*}$outside -max 360 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max 360 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# Ring host port
set outside [at_mean_arrival ring_clk]
set host_inputs [get_ports {ring_req_valid ring_req_write ring_req_addr* ring_req_wdata*}]
set host_outputs [get_ports {ring_req_ready ring_rsp_*}]
set_input_delay {*}$outside -max 4000 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 4000 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# TAP
#
# The host drives TMS and TDI from the falling edge of TCK and samples TDO on
# the rising edge. TDO leaves on the falling edge, so the TAP has a quarter
# period for it and the host the rest.
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 20000 [get_ports {tms tdi}]
set_input_delay {*}$outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$outside -max 10000 [get_ports tdo]
set_output_delay {*}$outside -min 0 [get_ports tdo]

# Resets
# The core reset pin is asynchronous; bound it to two core periods so all synchronisers release within two cycles.
set_max_delay 1818 -ignore_clock_latency -from [get_ports core_rst_n]
# The core reset pin is asynchronous, so nothing it reaches has a hold to meet.
set_false_path -hold -from [get_ports core_rst_n]
# The ring reset pin is asynchronous; bound it to one ring period so all synchronisers release within a cycle.
set_max_delay 8000 -ignore_clock_latency -from [get_ports ring_rst_n]
# The ring reset pin is asynchronous, so nothing it reaches has a hold to meet.
set_false_path -hold -from [get_ports ring_rst_n]
# TRST clears the TAP without TCK and rises while TMS holds Test-Logic-Reset; bound it to half a TCK period.
set_max_delay 20000 -ignore_clock_latency -from [get_ports trst_n]
# TRST is asynchronous to TCK, so the TAP flops have no removal to meet.
set_false_path -hold -from [get_ports trst_n]

# Ring and core crossings
# SKIP, DEAD and LINK_UP writes are held while their handshake is synchronised; bound them to one core period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The ring and core clocks are asynchronous, so the configuration crossing has no hold to meet.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Link states and counters are held while the ring reads them; bound them to one core period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The ring and core clocks are asynchronous, so the status crossing has no hold to meet.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# TAP and core crossings
# The BIST select and start toggle enter two-stage synchronisers; bound them to one core period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
# TCK and the core clock are asynchronous, so the BIST controls have no hold to meet.
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
# BIST status is synchronised and its fail bits are held while done is 1; bound them to one core period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
# TCK and the core clock are asynchronous, so the BIST status has no hold to meet.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
