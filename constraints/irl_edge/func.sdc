# Link edge, functional mode

# Clocks
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
create_clock -name tck -period 40000 [get_ports tck]

source [file join [file dirname [info script]] .. common.tcl]

# Hold scan off, and the scan inputs low, as in every functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]

source /opt/signoff/sdc.tcl

source [file join [file dirname [info script]] functional.tcl]

# Chain ends
#
# Nothing samples them outside scan mode, so the outside share is a nominal
# 100 ps.
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 100 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
