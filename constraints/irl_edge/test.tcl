# Link edge in scan test, shared by shift and capture

# The scan clock reaches every domain through the clock muxes
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

source [file join [file dirname [info script]] .. common.tcl]

# Select the scan clock, bypass the reset synchronisers and hold the enable for shift or capture
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis $scan_enable [get_ports scan_en]

source /opt/signoff/sdc.tcl

# Every data port
#
# In test the tester has 30% of the scan period at every port.
set outside [at_mean_arrival scan_clk]
set data_inputs [get_ports {seam_rx_track* fab_tx_flit* fab_tx_valid* fab_rx_credit* ring_req_valid ring_req_write ring_req_addr* ring_req_wdata* tms tdi scan_in*}]
set data_outputs [get_ports {seam_tx_track* fab_tx_credit* fab_rx_flit* fab_rx_valid* ring_req_ready ring_rsp_* tdo scan_out*}]
set_input_delay {*}$outside -max 3000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 3000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Resets
# The core reset pin stays asynchronous in test; bound it to two core periods as in functional mode.
set_max_delay 1818 -ignore_clock_latency -from [get_ports core_rst_n]
# The core reset pin is asynchronous, so nothing it reaches has a hold to meet.
set_false_path -hold -from [get_ports core_rst_n]
# The ring reset pin stays asynchronous in test; bound it to one ring period as in functional mode.
set_max_delay 8000 -ignore_clock_latency -from [get_ports ring_rst_n]
# The ring reset pin is asynchronous, so nothing it reaches has a hold to meet.
set_false_path -hold -from [get_ports ring_rst_n]
# TRST stays asynchronous in test; bound it to half a TCK period as in functional mode.
set_max_delay 20000 -ignore_clock_latency -from [get_ports trst_n]
# TRST is asynchronous, so the TAP flops have no removal to meet.
set_false_path -hold -from [get_ports trst_n]
