# Link tile, for the flow

# Clocks, with the scan clock on the same ports
#
# The scan clock is two synchronous clocks, one on each port, so that the timing
# views written from this file relate each pin to its own clock port.
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
create_clock -name scan_core_clk -period 10000 -add [get_ports core_clk]
create_clock -name scan_ring_clk -period 10000 -add [get_ports ring_clk]
# The scan clock replaces both functional clocks on their ports, so it is never timed against them.
set_clock_groups -physically_exclusive -group {scan_core_clk scan_ring_clk} -group {core_clk ring_clk}

source [file join [file dirname [info script]] .. common.tcl]

source /opt/signoff/sdc.tcl

source [file join [file dirname [info script]] functional.tcl]

# Scan pins, with the enable left free so that shift paths get hold repair
set outside [at_mean_arrival scan_core_clk]
set_input_delay {*}$outside -max 3000 [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Scan mode is set before the clocks start and never changes while they run.
set_false_path -from [get_ports scan_mode]
