# Link tile in scan test, shared by shift and capture

# Both clock ports carry the top's scan clock
create_clock -name scan_clk -period 10000 [get_ports {core_clk ring_clk}]

source [file join [file dirname [info script]] .. common.tcl]

# Bypass the reset synchronisers and hold the enable for shift or capture
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis $scan_enable [get_ports scan_en]

source /opt/signoff/sdc.tcl

# Every data port
#
# In test the tester and the top have 30% of the scan period at every port.
# Their longest path, the ring's return wire, takes about 1 ns.
set outside [at_mean_arrival scan_clk]
set data_inputs [get_ports {seam_rx_track* frm_tx_* frm_rx_ready frm_rx_run frm_rx_restart ring_in* scan_in*}]
set data_outputs [get_ports {seam_tx_track* frm_rx_body* frm_rx_data frm_rx_seq* frm_rx_ctrl frm_rx_bad frm_rx_nak frm_rx_nak_seq* ring_out* scan_out*}]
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
